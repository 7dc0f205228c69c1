# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

set shift_period 40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.6  [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds both test controls high, so every flop loads its scan input,
# every clock gate is open and both resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts, so the reset
# bypass carries no transition in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_input    [get_ports {scan_in[7]}]
set apb_scan_output   [get_ports {scan_out[7]}]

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
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on pclk. The tester budget is a
# fifth of the shift period on each side.
set_input_delay  {*}$core_reference -max 8.0 $core_scan_inputs
set_input_delay  {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 8.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs

set_input_delay  {*}$apb_reference -max 8.0 $apb_scan_input
set_input_delay  {*}$apb_reference -min 0.0 $apb_scan_input
set_output_delay {*}$apb_reference -max 8.0 $apb_scan_output
set_output_delay {*}$apb_reference -min 0.0 $apb_scan_output

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# They keep their functional budgets, so that no port is left untimed.
set_input_delay  {*}$core_reference -max 3.0 $stream_inputs
set_input_delay  {*}$core_reference -min 0.0 $stream_inputs
set_output_delay {*}$core_reference -max 3.7 $stream_outputs
set_output_delay {*}$core_reference -min 0.0 $stream_outputs

set_input_delay  {*}$apb_reference -max 9.0 $apb_inputs
set_input_delay  {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 9.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# No chain crosses clocks, and the functional crossings pass synchronizers or
# held handshakes. Bound each crossing to one shift period and drop its hold
# check, which has no meaning between unrelated clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
