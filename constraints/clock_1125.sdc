# ==============================================================================
# clock_1125.sdc : core clock period of the 1.125 GHz grade
# ==============================================================================
# Read ahead of func.sdc or shift.sdc. Units are ps.

set ::core_period 888.8
