# ==============================================================================
# backend.mk : place-and-route tool options of the back-end stages
# ==============================================================================

# The tool's tree builder spends skew on data paths unless -max_skew bounds
# it, and takes its leaf slew aim from -max_slew. OpenROAD's builder has
# neither option.
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

export CTS_TOOL_OPTIONS

# The tool's hold repair also pads ends that already meet the margin. On the
# routed database that added 2,007 buffers for 5 ends under it, so the ECO
# pads only the ends that miss it, as OpenROAD's repair does.
ECO_HOLD_TOOL_OPTIONS = -hold_missed_only

export ECO_HOLD_TOOL_OPTIONS
