# ==============================================================================
# unmatched_port.sdc : functional constraints naming a missing port
# ==============================================================================
# Deliberate test input for the CI checks: s_axis_tkeep does not exist, so the
# checks must fail on the query that matches nothing.

source constraints/clock_1250.sdc
source constraints/func.sdc

set_input_delay -clock clk_core -max 310 [get_ports {s_axis_tkeep[*]}]
