// ============================================================================
// dnr_core_pkg.sv : window descriptor shared by scheduler and engine
// ============================================================================

package dnr_core_pkg;

  // Descriptor of one window on its way into the engine
  typedef struct packed {
    logic [1:0] level;
    logic       odd_column;
    logic [1:0] weights;
    logic       seed;
    logic       single;
    logic       produce;
    logic       top_border;
    logic       bottom_border;
  } window_tag_t;

  localparam int TAG_BITS = $bits(window_tag_t);

endpackage
