=====================================================================
r15: the metal-only trial with fewer rerouted nets
=====================================================================

Run r15 records the trial's metal-only ECO on the layout of run r14 after
a change of the ECO mapping alone (commit 167d32d). The base layout is the
one that commit b0a9fc5 builds: since then no RTL, constraint or layout
script has changed, and the clean checkout's final DEF equals the one of a
build of commit 7022221 in the project's own folder (md5 sums). A clean
checkout of commit 167d32d, beside the project's folder and with no build
folder, ran ``make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_RUNS="eco-1125 eco-1250"``: it built the layout, the trial's ECO and
the project's checks from the committed files, and ran both trial
configurations whole with ``--record``. The base configurations were not
run again; their verdicts and figures are run r14's, on the same layout.
Timing, power and static drop rest on the typical-only SRAM views and are
estimates.

Verdicts
========

.. code-block:: text

   ndola_dnr_eco_trial       SIGNOFF PASS: 29 passed
   ndola_dnr_1250_eco_trial  SIGNOFF PASS: 29 passed

Cause
=====

In run r14 the trial's ECO rerouted 82 nets as sign-off counts them,
against its goal of at most 76. The layout stage had destroyed the wires
of 81: 70 that the edits changed and 11 that lay over a joined pin on M1
or M2. Of the 11, seven lay over the pins of five spares (NOR2 2 of island
02, INV 0 and 1 and NOR2 3 and 4 of island 03), which the mapping had taken
by distance alone, one over the revision pair of bit 0 and three over the
dead gates' pins. Tying every input of the six dead gates to an island
TIELO changed seven more nets: five nets inside the dead cone, which lost
their only load, a live net and the TIELO net of revision bit 11. The
router moved four other nets beside the new wires.

Attempts
========

Each attempt was judged by ``signoff run --only frozen`` on the trial's
layout, built on the base of commit 7022221, which is r14's layout.

.. code-block:: text

   attempt                                                   changed  blocking  nets_rerouted
   r14's mapping, built again                                   70       11           82
   1  route only the changed nets, leave the blocked pins
      to the router (ECO stage changed, mapping not)             70        0           78
   2  mapping by rerouted nets, dead gates tied off by the
      fewest inputs (commit 167d32d)                            63        5           75
   3  as 2, and the new gate drives the sink's own net
      where the sink is its only load                           62        5           76

Attempt 1 left the nets over the joined pins in place. The router routed
to every pin without DRT-1231, but moved 9 other nets to clear its own
markers, and the plan's ECO stage routes the nets that block a spare pin
(design review, finding EB-5), so the stage was left as it was.

Attempt 2 is kept. A layout step lists, from the base's final database,
the routed nets over each spare's pins on M1 and M2, by the stage's own
rule (1,455 pin and net pairs over the 1,568 spares). Each gate takes the
spare that adds the fewest rerouted nets, counting the island's TIELO nets
and the nets over its pins, and of those the nearest; each gate then moves
to a free spare of its kind wherever that reroutes fewer. A dead gate is
tied off by the fewest inputs from live logic that hold its output
constant, with the dead cone's own nets at their constant values, so the
nets inside the cone stay as routed. The six dead gates take 9 ties in
place of 27, and the OA21 that drove ``ahb_hrdata[11]`` needs none, since
both of its OR inputs come from the dead cone at 0. The edits change 63
nets and 5 nets block a joined pin: the revision bit's neighbour
``scan_en_buffer_846_net``, two over spare INV 1 of island 03, which holds
the inverse of the new register's output next to it, one over INV 0 of
island 02 and one over a tied pin of the dead cone. The router moved 9
other nets, eight in the AHB-Lite read logic beside the dead cone and
island 03's gated clock, against 4 in run r14.

Attempt 3 removed one new net, but the router then moved 11 other nets,
since the INV that drives the register's D pin sits on island 09, and the
count rose to 76. It was not kept.

Trial
=====

.. code-block:: text

   Edits
     net_create     23
     disconnect     69
     connect        91
   Nets routed again
     changed by the edits                 63
     blocking a joined pin on M1 or M2     5
     after DRT-1231                        0
     total                                68
   14 of 63 changed nets are over 35 um
   worst setup 646.7 ps, worst hold 54.1 ps (a dash: no timed path)

The trial's whole runs at both grades, beside run r14's on the same base:

========================== ========= ================== ================== ================== ==================
Figure                     Limit     r14, 1.125 GHz     r14, 1.25 GHz      r15, 1.125 GHz     r15, 1.25 GHz
========================== ========= ================== ================== ================== ==================
verdict                              FAIL, 28 passed    FAIL, 28 passed    PASS, 29 checks    PASS, 29 checks
base_layers, pins, outline unchanged 0 changes          0 changes          0 changes          0 changes
cells_added                0         0                  0                  0                  0
cells_moved, resized                 0, 0               0, 0               0, 0               0, 0
cells_removed                        1                  1                  1                  1
nets_rerouted              76        82 (fails)         82 (fails)         75                 75
setup, slow corner         >= 0      +101.5 ps          +12.7 ps           +103.4 ps          +14.6 ps
hold, fast corner          >= 0      +10.3 ps           +10.3 ps           +10.3 ps           +10.3 ps
power, workload, typical   estimate  91.14 mW           101.05 mW          91.14 mW           101.05 mW
static drop VDD / VSS                                                      1.27%, 1.55%       1.41%, 1.72%
========================== ========= ================== ================== ================== ==================

The ECO stage rewired 26 spares of islands 02 (6), 03 (15) and 09 (5):
23 gates, the new register's flop and clock gate, and spare_03_dff_1,
which the splice joins to the tail after spare_03_dff_0 left it. The
mapping wrote 177 functional edits (r14: 213), and the splice added 6,
with spare_03_dff_0 in chain 7 ahead of
``u_ahb_slave.shadow_energy_table[8]``, as in run r14.
The trial's setup is now 0.1 ps above the base's at both grades (run r14:
1.8 ps below). The cost is in length: 14 of the 63 changed nets are over
35 um once routed (r14: 11 of 70), four of them new nets of 48 to 52 um
between spares of islands 02 and 09, with at least +646.7 ps of setup slack on
``clk_fab`` (``eco_trial.txt``). The removed cell is again the TIELO of
revision bit 0, which keeps its place with no connection left.

Project checks of the same make signoff
=======================================

.. code-block:: text

   signoff layout: pass in 211 s (wrote build/records/eco.txt)
   signoff router: pass in 0 s (router markers: none)
   signoff eco-trial: pass in 296 s (the freed spare left in place fails the trace, as it must)
   signoff runs: pass in 6125 s (run-eco-1125, run-eco-1250: SIGNOFF PASS, 29 passed)
   signoff equivalence: pass in 33 s (EQUIVALENT: the final netlist matches the RTL, scan_en held at 0)
   signoff clock-1125: pass in 7 s (clock_report: 0 failed)
   signoff clock-1250: pass in 7 s (clock_report: 0 failed)
   signoff cells: pass in 2 s (cell_report: 0 failed)
   signoff spares: pass in 15 s (SPARE REPORT PASS, picture written)
   signoff scan, scan-eco: pass (8 of 8 chains each)
   signoff reset: pass (30 checks)
   signoff views-1125: pass in 21 s (check_views: the views match the layout)
   signoff views-1250: pass in 19 s (check_views: the views match the layout)
   signoff records: pass (copied the excerpts and both pictures to runs/)
   make signoff rc=0 in 6,751 s

The base's excerpts and pictures that the records step wrote differ from
run r14's only in the commit that their first lines name, and in the PNG
files' bytes, so runs/ keeps r14's. ``eco_trial.txt`` and the trial's rows
of ``signoff.csv`` come from this run.

Not run
=======

- The base configurations, whose layout did not change (run r14).
- The release run with the release bars.
- ``make drc-draws`` on the trial's GDS; the sign-off deck ran on its own
  window sample in each run.
