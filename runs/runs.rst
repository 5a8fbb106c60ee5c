=================
Ndola-DNR runs
=================

Each row is one run of the flow that decided something. Timing is clk_core
at the slow corner with 5% OCV, and it rests on the typical-only SRAM views,
so every slack here is an estimate. Placement slacks use ideal clocks and
estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - r01
     - db59dd8
     - placement
     - 0 (worst +34.3)
     - 0
     - +35.4
     - not routed
     - not routed
     - 111,269 placed
     - 24,727 at synthesis
     - `r01_first_placement.rst`
   * - r02
     - 07e430d
     - placement
     - 0 (worst +22.1)
     - 0
     - +34.6
     - not routed
     - not routed
     - 85,138 placed
     - 22,596 at synthesis (with macros)
     - `r02_clock_gating.rst`
