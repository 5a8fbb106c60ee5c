# ==============================================================================
# ndola_dnr_eco_trial.toml : ECO trial judged at the 1.125 GHz grade
# ==============================================================================

include = ["signoff/ndola_dnr.limits.toml", "signoff/ndola_dnr.common.toml", "signoff/ndola_dnr.bumps.toml"]
design = "$flow/design.json"

# The trial's folder holds its patched synthesis netlist, its design
# description with the patched RTL and testbench, and its layout
[vars]
grade = "1125"
flow  = "build/eco_trial"
base  = "build/flow"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------
[frozen]
start = "$base/6_final.def"
keep  = ["base_layers", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

# The trial's rerouted nets as sign-off counted them: 76 on the trial whose
# new register takes spare_03_dff_0 (75 in run r10, whose mapping, then in
# string-hash order, took spare_03_dff_2). The stage destroyed the wires of
# 77: 65 that its edits change and 12 that covered a spare pin that it joins
# (design review EB-5).
[[goal]]
figure = "nets_rerouted"
max = 76
