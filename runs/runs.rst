=================
Ndola-DNR runs
=================

Each row is one run of the flow that decided something. Setup is clk_core
at the slow corner with 5% OCV, and hold is at the slow corner while placed
and at the fast corner once routed. Timing rests on the typical-only SRAM
views, so every slack here is an estimate. Placement slacks use ideal clocks
and estimated wires.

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
   * - r03
     - ff76eb2
     - GDS, whole sign-off run (FAIL: mutants)
     - 0 (worst +44.5)
     - 0
     - +8.6
     - 5 tracks on 5 edges (global route)
     - 0 router violations, deck clean on 107 of 532 windows
     - 83,203 placed
     - 14,777 placed
     - `r03_first_full_pass.rst`
   * - r04
     - 43c2bc9
     - GDS, whole sign-off run (FAIL: crossings)
     - 0 (worst +18.6)
     - 0
     - +9.2
     - 5 tracks on 5 edges (global route)
     - 0 router violations, deck clean on 107 of 532 windows
     - 82,355 placed
     - 14,675 placed
     - `r04_freeze.rst`
   * - r05
     - 96ec9a0
     - GDS, whole sign-off run (PASS)
     - 0 (worst +17.4)
     - 0
     - +8.3
     - 5 tracks on 5 edges (global route)
     - 0 router violations, deck clean on 107 of 532 windows
     - 84,013 placed
     - 14,834 placed
     - `r05_signoff_pass.rst`
   * - r06
     - 2e9c896
     - GDS, whole sign-off run (PASS, revised limits)
     - 0 (worst +11.9)
     - 0
     - +7.3
     - 0 on every layer (global route)
     - 0 router violations, deck clean on 107 of 532 windows, and in ten
       draws (`drc_draws.txt`)
     - 87,054 placed
     - 15,151 placed
     - `r06_closure.rst`
   * - r07
     - fcca79e
     - GDS from a clean checkout, whole sign-off run with the release bars (PASS), release 1.0
     - 0 (worst +11.9)
     - 0
     - +7.3
     - 0 on every layer (global route)
     - 0 router violations, deck clean on 107 of 532 windows
     - 87,054 placed
     - 15,151 placed
     - `r07_release.rst`
   * - r08
     - 9cb3e5a
     - GDS, whole sign-off run of each grade on one GDS (1.125 GHz: PASS, 28 checks; 1.25 GHz: PASS, 28 checks)
     - 0 (worst +100.8 ps at 888.8 ps, +12.0 ps at 800 ps)
     - 0
     - +9.8 ps
     - 1 track on 1 M4 edge (first global route)
     - 0 router violations, deck clean on 107 of 532 windows
     - 90,332 placed
     - 15,416 placed
     - `r08_grades.rst`
   * - r09
     - a7f6496
     - GDS from a clean checkout, whole sign-off run of each grade with the release bars (1.125 GHz: PASS, 29 checks; 1.25 GHz: PASS, 29 checks), release 1.1
     - 0 (worst +100.8 ps at 888.8 ps, +12.0 ps at 800 ps)
     - 0
     - +9.8 ps
     - as r08 (same layout)
     - 0 router violations, deck clean on 107 of 532 windows, and on 354
       in ten draws (`drc_draws_r09.txt`)
     - 90,332 placed
     - 15,416 placed
     - `r09_release.rst`
   * - r10
     - d8217f5
     - GDS with spare islands and the trial's metal-only ECO; whole run at 1.25 GHz (28 passed, equiv error on spare flops), 1.125 GHz on its grade's checks (16 passed), trial whole at 1.125 GHz and on its grade's checks at 1.25 GHz (frozen: 0 cells added)
     - 0 (worst +100.5 ps at 888.8 ps, +11.7 ps at 800 ps)
     - 0
     - +10.1 ps
     - not recorded
     - 0 router violations, deck clean on its drawn windows
     - 93,057 placed (1,568 spares)
     - 15,749 placed
     - `r10_spares.rst`
   * - r11
     - 40e3b5d
     - GDS and trial from a clean checkout (``make signoff``), then a whole run of each of the four configurations with ``--record``: base at both grades OPEN (28 passed, equiv open on spare flops), trial at both grades OPEN (28 passed, equiv open on 117 unused spare flops; frozen: 0 cells added, 76 nets rerouted)
     - 0 (worst +100.5 ps at 888.8 ps, +11.7 ps at 800 ps)
     - 0
     - +10.1 ps
     - not recorded
     - 0 router violations in sign-off, deck clean on its drawn windows; the route left 165 Min Step
       on M8 beside the fused level-0 store, and the deck's draw of seed 15 fails M8.L.1 on 11 of
       them (`drc_draws_r11.txt`)
     - 93,057 placed (1,568 spares)
     - 15,749 placed
     - `r11_record.rst`
   * - r12
     - 58d2982
     - GDS with the spare flops as chain tails and the trial's scan splice, from a clean checkout; whole runs with ``--record``: base at both grades PASS (29 checks), trial at 1.25 GHz PASS (29 checks; frozen: 0 cells added, 73 nets rerouted against 76); trial at 1.125 GHz stopped for lack of memory
     - 0 (worst +105.9 ps at 888.8 ps, +17.1 ps at 800 ps)
     - 0
     - +10.1 ps
     - 1 track on 1 edge (global route log)
     - 0 router violations and no router marker, deck clean on its drawn windows
     - 92,207 placed (1,568 spares)
     - 15,709 placed
     - `r12_record.rst`
   * - r13
     - bd7a892
     - The layout of r12 again from a clean checkout (DEF and netlist equal); trial at 1.125 GHz whole with ``--record`` (PASS, 29 checks; frozen: 0 cells added, 73 nets rerouted against 76); project's own checks; base ir, power and placement checks of both grades again
     - as r12 (same layout)
     - 0
     - +10.1 ps
     - as r12 (same layout)
     - as r12 (same layout)
     - 92,207 placed (1,568 spares)
     - 15,709 placed
     - `r13_record.rst`
   * - r14
     - b0a9fc5
     - GDS with status events that wait for their level's low time and the rst_core_n gate path timed, from a clean checkout; whole runs with ``--record``: base at both grades PASS (29 checks); trial at both grades FAIL on goals alone (82 nets rerouted against 76; frozen: 0 cells added)
     - 0 (worst +103.3 ps at 888.8 ps, +14.5 ps at 800 ps)
     - 0
     - +10.3 ps
     - 7 tracks on 7 edges over the adjusted capacity, each with free tracks (global route log)
     - 0 router violations and no router marker, deck clean on its drawn windows
     - 90,429 placed (1,568 spares)
     - 15,503 placed
     - `r14_record.rst`
   * - r15
     - 167d32d
     - The trial's ECO on r14's layout with the mapping by rerouted nets, from a clean checkout; whole runs of the trial at both grades with ``--record``: PASS (29 checks; frozen: 0 cells added, 75 nets rerouted against 76); base not run again
     - 0 (trial: worst +103.4 ps at 888.8 ps, +14.6 ps at 800 ps)
     - 0
     - +10.3 ps
     - as r14 (same layout)
     - 0 router violations and no router marker, deck clean on its drawn windows
     - 90,429 placed (1,568 spares)
     - 15,503 placed
     - `r15_record.rst`
