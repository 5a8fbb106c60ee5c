=======================================
r01: first placement of the full RTL
=======================================

The first synthesis of the whole RTL (four levels, 72 tensor multipliers,
eight macros) ran through floorplan, scan swap, global placement, scan
stitch and placement with repair. Synthesis gave 99,683 cells (21,719
registers, 24,727 um2), about twice the plan's estimate of 50,000 cells and
three times its 7,500 um2. The outline follows from the netlist at 46%
utilization: a core of 190.0 x 285.1 um in place of the plan's 161 x 242 um.

.. code-block:: text

   cells 99713
   registers 21714
   area 24727.279
   wns max 0.00
   tns max 0.00
   worst slack max 24.71
   worst slack min 34.98

The placed design met clk_core with +34.3 ps at the slow corner (ideal
clocks, estimated wires) and +35.4 ps of hold, so the bound of 5%
of the period (-44 ps) holds with margin. After placement there were
111,269 cells: 92,489 RVT, 18,780 LVT and no SLVT.

The size comes from the holding FIFOs of the ready-driven schedule (about
5,500 register bits in the coarse store and the window FIFOs) and from the
register enables, which synthesis built as 16,161 AO32 multiplexers because
clock gating was not yet inferred. The pyramid depth stays at 4: the engine
is shared by all levels and a level costs well under a tenth of the
registers, so depth 3 would not bring the count near 50,000 and would lose
the plan's level-3 band.

Not run here: clock tree, routing, parasitics, the read-cycle paths at the
fast corner. Next: clock gating in synthesis, then the clock tree.
