# ============================================================================
# howlite.toml  Sign-off configuration of the howlite block
# ============================================================================

include = "signoff/howlite.limits.toml"
design  = "design.json"

# The layout stage can be set for an early look (-D layout=place)
[vars]
layout = "final"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/$layout.odb"
gds   = "build/flow/$layout.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# SRAM macro of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan inserted by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Port budgets that the specification leaves to the block
# ----------------------------------------------------------------------------

# Scan ports carry no function in func; they keep the stream budgets there.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks, resets and test controls are driven like every other input.
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

# Shift mode keeps the functional budgets on stream and APB ports.
[[timing.port]]
name      = ["s_left_*", "s_right_*", "m_point_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pready", "prdata", "pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Tester budget of the scan ports at the 40 ns shift clock.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs of the interface
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_point_tdata[0]", "m_point_tdata[10]", "m_point_tdata[11]", "m_point_tdata[12]",
          "m_point_tdata[13]", "m_point_tdata[14]", "m_point_tdata[15]", "m_point_tdata[48]",
          "m_point_tdata[58]", "m_point_tdata[59]", "m_point_tdata[60]", "m_point_tdata[61]",
          "m_point_tdata[62]", "m_point_tdata[63]"]
reason = "column fields of a point beat: column 2k is even, column 2k+1 is odd, and both are below 1,024"

[[allow]]
what   = "constant_output"
names  = ["prdata[26]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "these bits are 0 in every register of the map, the ID value included"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "the register map is word-addressed and ignores paddr[1:0]"

[[allow]]
what   = "unread_input"
names  = ["pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable field lies above bit 25"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.has_set",
          "u_config_cdc.core_alive", "u_point_out.row_count_gray"]
reason = "request and acknowledge of the configuration handshake, core status levels and the Gray-coded row count, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.send_buffer"]
reason = "the configuration set is held while the request is raised and is captured by the clock gate that the synchronized request opens"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract and timing models are those that make views writes
[[rebuilt]]
committed = "views/howlite.lef"
built     = "build/flow/views/howlite.lef"

[[rebuilt]]
committed = "views/howlite_slow.lib"
built     = "build/flow/views/howlite_slow.lib"

[[rebuilt]]
committed = "views/howlite_fast.lib"
built     = "build/flow/views/howlite_fast.lib"

# ----------------------------------------------------------------------------
# Faults special to the project
# ----------------------------------------------------------------------------

# A row pair controller that takes the held set again at its second first
# beat must fail the config run, whose first beats come one stream at a
# time with another set sent between them.
[[fault]]
name  = "set_taken_never"
patch = "tests/faults/set_taken_never.patch"
fails = "bench:run/test=config"
