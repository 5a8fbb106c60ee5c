# ==============================================================================
# ndola_dnr.toml : sign-off configuration of the 1.125 GHz grade
# ==============================================================================

include = ["signoff/ndola_dnr.limits.toml", "signoff/ndola_dnr.common.toml", "signoff/ndola_dnr.bumps.toml"]
design = "design.json"

[vars]
grade = "1125"
