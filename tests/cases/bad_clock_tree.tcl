# ==============================================================================
# bad_clock_tree.tcl : a clock tree that breaks the skew target
# ==============================================================================
# Deliberate test input for clock_report.tcl: the fused level-0 store's clock
# pin is taken off its own buffer and hung on the clk_core port net, which
# then runs across the die to the north-east corner and slows every branch.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set port_net [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[string match *u_fused0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $port_net
  }
}

write_db $::env(STAGE_OUT)
