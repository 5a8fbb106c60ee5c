# ==============================================================================
# ndola_dnr.common.toml : sign-off entries that both speed grades share
# ==============================================================================
# Each grade's configuration includes this file with its own limits, design
# description and [vars]: grade picks the constraints' clock file, and flow
# the folder of the layout. An included file cannot set a var that the
# including file sets again, so flow stays out of this file.

[files]
synth = "$flow/1_synth.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------------------
# SRAM macros of the kit
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/clock_$grade.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clock_$grade.sdc", "constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports that the specification gives no budget
# ------------------------------------------------------------------------------
# These follow the constraints. The scan ports carry nothing in func and get a
# quarter of their clock's period, and the tester gets 40% of the shift
# period. Functional ports keep their functional budgets in shift.
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 25.0]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Register names carry the synthesized cell kind after the RTL name
# (config_request$_DFFE_PP_), hence the trailing wildcards.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_control.reset_first*", "u_clock_control.reset_second*"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_core.config_request*", "u_status_core.loaded_level*", "u_status_core.active_level*",
          "u_status_core.line_error_level*", "u_status_core.stripe_done_level*"]
to     = ["u_config_fabric.u_request_sync.first_stage*", "u_status_fabric.u_loaded_sync.first_stage*",
          "u_status_fabric.u_active_sync.first_stage*", "u_status_fabric.u_line_error_sync.first_stage*",
          "u_status_fabric.u_stripe_done_sync.first_stage*"]
reason = "copy request and status levels, each a single clk_core register, through two-flop synchronizers on clk_fab"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_fabric.config_grant*", "u_config_fabric.config_new*"]
to     = ["u_config_core.u_grant_sync.first_stage*", "u_config_core.u_new_sync.first_stage*"]
reason = "copy grant and new mark, each a single clk_fab register, through two-flop synchronizers on clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_config_fabric.committed_*"]
to     = ["u_config_core.height*", "u_config_core.fusion_enable*", "u_config_core.threshold*",
          "u_config_core.energy_table*"]
reason = "the committed set changes only on COMMIT, which is refused while the grant is high, and the core loads it only while it sees the synchronized grant (u_config_core.u_grant_sync)"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are handled alike, and IDLE and BUSY both have htrans[1] low"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
