# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

set clk_period 7.407

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation holds both test controls low, which closes the clock
# gates' test enables and routes the resets through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port groups, drivers and loads
# ----------------------------------------------------------------------------

set stream_inputs [get_ports {s_left_tdata[*] s_left_tvalid s_left_tlast s_left_tuser
                              s_right_tdata[*] s_right_tvalid s_right_tlast s_right_tuser
                              m_point_tready}]
set stream_outputs [get_ports {s_left_tready s_right_tready
                               m_point_tdata[*] m_point_tvalid m_point_tlast m_point_tuser}]
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*]}]
set apb_outputs [get_ports {pready prdata[*] pslverr}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Long wires on weak drivers are buffered to this transition, well inside
# the library's 2.5 ns, so that delays stay inside the characterized range.
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival clk]
set apb_reference  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Stream ports, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 3.0 $stream_inputs
set_input_delay  {*}$core_reference -min 0.0 $stream_inputs
set_output_delay {*}$core_reference -max 3.7 $stream_outputs
set_output_delay {*}$core_reference -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# APB ports, pclk
# ----------------------------------------------------------------------------

set_input_delay  {*}$apb_reference -max 9.0 $apb_inputs
set_input_delay  {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 9.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The clocks have no phase relation and every crossing passes a two-flop
# synchronizer or a held handshake. Bound each crossing to one core period so
# that the synchronizer sees a fresh value within a clk cycle, and drop its
# hold check, which has no meaning between unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through reset
# synchronizers, so they have no clocked budget. Bound them like a crossing
# and drop the hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports carry no function while scan_en is low. They keep the stream
# budgets of their chain's clock (chains 0 to 6 on clk, chain 7 on pclk) so
# that every port stays timed in this mode too.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_reference -max 3.0 $core_scan_inputs
set_input_delay  {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 3.7 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs

set_input_delay  {*}$apb_reference -max 3.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max 3.7 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {scan_out[7]}]
