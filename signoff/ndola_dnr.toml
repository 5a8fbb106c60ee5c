# ==============================================================================
# ndola_dnr.toml : sign-off configuration of the 1.125 GHz grade
# ==============================================================================

include = ["signoff/ndola_dnr.limits.toml", "signoff/ndola_dnr.common.toml", "signoff/ndola_dnr.bumps.toml"]
design = "design.json"

# A trial layout elsewhere is judged with -D flow=FOLDER
[vars]
grade = "1125"
flow  = "build/flow"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The release's abstract and timing models, against the ones just built
[[rebuilt]]
committed = "views/ndola_dnr.lef"
built     = "$flow/views/ndola_dnr.lef"

[[rebuilt]]
committed = "views/ndola_dnr_*.lib"
built     = "$flow/views/ndola_dnr_*.lib"
