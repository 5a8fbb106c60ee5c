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

# Set before the trial's recorded runs. The trial's functional edits alone,
# without the scan splice, gave 68 rerouted nets as sign-off counts them on
# the base of the tail stitch (the stage destroyed the wires of 71: 65
# changed, 6 over a joined pin). The splice adds, for its one new register,
# up to 8: the tail net that it rejoins and the functional link's net (2),
# a spare buffer's input and output nets where the link needs one (2), and
# up to 4 nets over its three new scan pins or moved by the router with
# them (the functional edits alone moved 3 more than they changed).
[[goal]]
figure = "nets_rerouted"
max = 76
