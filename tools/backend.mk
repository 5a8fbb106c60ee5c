# ==============================================================================
# backend.mk : tree builder bounds of the place-and-route tool
# ==============================================================================

# The tool's tree builder spends skew on data paths unless -max_skew bounds
# it, and takes its leaf slew aim from -max_slew. OpenROAD's builder has
# neither option.
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

export CTS_TOOL_OPTIONS
