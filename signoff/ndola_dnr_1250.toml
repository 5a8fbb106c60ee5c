# ==============================================================================
# ndola_dnr_1250.toml : sign-off configuration of the 1.25 GHz grade
# ==============================================================================

include = ["signoff/ndola_dnr_1250.limits.toml", "signoff/ndola_dnr.common.toml", "signoff/ndola_dnr.bumps.toml"]
design = "design_1250.json"

[vars]
grade = "1250"
