# ==============================================================================
# clock_1250.sdc : core clock period of the 1.25 GHz grade
# ==============================================================================
# Read ahead of func.sdc or shift.sdc. Units are ps.

set ::core_period 800.0
