=====================================================================
r14: status events after a W1C, and the timed rst_core_n gate path
=====================================================================

Run r14 records release 1.2 after two changes of the RTL and constraints.
A status event now waits for its level's low time, so that a framing
error taken after a W1C of LINE_ERROR sets it again (commit e3f5fe8), and
the path from ``rst_core_n`` through the second synchronizer flop's clear
to ``s_axis_tready`` and ``m_axis_tvalid`` is timed and met (commit
1377d63). A clean checkout of commit b0a9fc5, beside the project's folder
and with no build folder, ran ``make signoff SIGNOFF_RECORD=1 THREADS=8
SIGNOFF_JOBS=5``: it built the layout, the trial's ECO and the project's
checks from the committed files, and ran the four configurations whole
with ``--record``. Timing, power and static drop rest on the typical-only
SRAM views and are estimates.

Verdicts
========

.. code-block:: text

   ndola_dnr                 SIGNOFF PASS: 29 passed
   ndola_dnr_1250            SIGNOFF PASS: 29 passed
   ndola_dnr_eco_trial       SIGNOFF FAIL: 28 passed; failed: goals (nets_rerouted: 82, at most 76)
   ndola_dnr_1250_eco_trial  SIGNOFF FAIL: 28 passed; failed: goals (nets_rerouted: 82, at most 76)

The trial's 1.125 GHz run inside ``make signoff`` was stopped by the
kernel for lack of memory six minutes in, when a CI run of the project was
started beside the three sign-off runs. It was run again alone in the
same checkout with the same command (``make signoff-step-run-eco-1125
SIGNOFF_RECORD=1 SIGNOFF_JOBS=5``), and that run's lines are the ones
given here and in ``r14_signoff.txt``.

Causes and changes
==================

LINE_ERROR. The core sent each event as a level of 16 ``clk_core`` cycles,
and the fabric counted the level's rising edges behind its two-flop
synchronizer. A second error within the level's high time extended it, and
one just after it raised the level again after a low of one core cycle,
which the 2.5 ns ``clk_fab`` misses. If the W1C fell between the two
errors, the second was lost. The level now stays low for at least 8 core
cycles, and an event that comes before that waits and raises a new level.
The malformed run ends with ``error_after_clear``: errors 17 and 15 pixels
apart on row 11, the W1C between them, over up to three phases.

.. code-block:: text

   status logic      1.125 GHz                           1.25 GHz
   release 1.1       BENCH FAIL: 5 failed checks         BENCH FAIL: 4 failed checks
   commit e3f5fe8    BENCH PASS                          BENCH PASS

rst_core_n. The timer follows no clear arc unless told, so the bound of
one core period on ``rst_core_n`` covered no path to the two outputs. With
the clear arcs on, the old layout missed it by 314 ps at 1.25 GHz: the
synchronizer stood in the core's centre behind ten buffers from the
south-west pin (400 ps), and the gate took it behind the test-mode select.
The gates now take the second flop ahead of the select, global placement
puts the flops on a shortest path from ``rst_core_n`` to ``m_axis_tvalid``
nearest the core's centre, and the clear's paths into the core, through
the select, are set false for setup. A false path written to every
register pin instead grew synthesis from 78,000 to 105,000 cells, so the
exception names the select's output.

.. code-block:: text

   rst_core_n gate slow   setup       49.8  none     clk_core rst_core_n -> m_axis_tvalid   (1.25 GHz)
   rst_core_n gate slow   setup      138.6  none     clk_core rst_core_n -> m_axis_tvalid   (1.125 GHz)
   rst_core_n gate fast   setup      189.3  (1.25 GHz), 278.1 (1.125 GHz)

The models now hold the two combinational arcs, and the views check
compares them (``make check-views``, both grades pass).

Project checks of the same make signoff
=======================================

.. code-block:: text

   signoff layout: pass in 266 s (wrote build/records/eco.txt)
   signoff router: pass in 1 s (router markers: none)
   signoff eco-trial: pass in 309 s (the freed spare left in place fails the trace, as it must)
   signoff runs: FAIL in 11919 s (run-1125, run-1250: SIGNOFF PASS, 29 passed; run-eco-1125: stopped for
                 lack of memory, run again alone: SIGNOFF FAIL on goals; run-eco-1250: SIGNOFF FAIL on goals)
   signoff equivalence: pass in 28 s (EQUIVALENT: the final netlist matches the RTL, scan_en held at 0)
   signoff clock-1125: pass in 6 s (clock_report: 0 failed)
   signoff clock-1250: pass in 4 s (clock_report: 0 failed)
   signoff cells: pass in 2 s (cell_report: 0 failed)
   signoff spares: pass in 14 s (SPARE REPORT PASS, picture written)
   signoff scan, scan-eco: pass (8 of 8 chains each)
   signoff reset: pass (30 checks)
   signoff views-1125: pass in 15 s (check_views: the views match the layout)
   signoff views-1250: pass in 16 s (check_views: the views match the layout)
   signoff records: pass (copied the excerpts and both pictures to runs/)
   make signoff rc=2 in 12,595 s (the runs step fails on the trial's goals)

Figures
=======

=============================== ==================== ==================== ====================
Figure                          1.1 (r08)            1.2 at r12/r13       1.2 at r14
=============================== ==================== ==================== ====================
setup slack, slow, 1.25 GHz     +12.0 ps             +17.1 ps             +14.5 ps
setup slack, slow, 1.125 GHz    +100.8 ps            +105.9 ps            +103.3 ps
hold slack, fast corner         +9.8 ps              +10.1 ps             +10.3 ps
rst_core_n to gates, 1.25 GHz   not timed            not timed            +49.8 ps
latest clock sink / skew        310.2 / 31.5 ps      320.3 / 34.6 ps      321.5 / 32.3 ps
power, workload, 1.25 GHz       101.41 mW            101.65 mW            101.05 mW
power, workload, 1.125 GHz      91.46 mW             91.68 mW             91.14 mW
leakage, typical, both grades   not recorded         1.08 mW              1.08 mW
static drop VDD / VSS, 1.125    1.27% / 1.55%        1.31% / 1.55%        1.27% / 1.55%
static drop VDD / VSS, 1.25     1.41% / 1.72%        1.46% / 1.72%        1.41% / 1.72%
cells after synthesis / placed  79,076 / 90,332      79,471 / 92,207      77,947 / 90,429
cell area                       15,416 um2           15,709 um2           15,503 um2
utilization / SLVT share        52.7% / 0.4%         53.27% / 0.39%       52.85% / 0.4%
wire length                     648,820 um           635,754 um           619,152 um
coverage, lines / branches      99.4% / 99.3%        99.4% / 99.27%       99.29% / 99.0%
mutants, all / control          28 of 30, 18 of 20   same                 28 of 30, 18 of 20
=============================== ==================== ==================== ====================

Clock sink and skew come from the project's clock check (equal at both
grades), SLVT share from the cell check, the rest from the sign-off runs'
figures and their ir logs. The latest clock sink is now bank 0's SRAM
clock pin. The layout's DEF, netlist, views and trial edit list equal
those of a build of the same files in the project's own build folder
before the run (md5 sums). Synthesis gives 1,524 cells fewer than at r12;
which part of the RTL change that comes from was not traced.

Trial
=====

The trial's layout stage and whole runs at both grades:

========================== ========= ======================= =======================
Figure                     Limit     1.125 GHz               1.25 GHz
========================== ========= ======================= =======================
verdict                              FAIL, 28 passed         FAIL, 28 passed
base_layers, pins, outline unchanged 0 changes               0 changes
cells_added                0         0                       0
cells_moved, resized                 0, 0                    0, 0
cells_removed                        1                       1
nets_rerouted              76        82 (fails)              82 (fails)
setup, slow corner         >= 0      +101.5 ps               +12.7 ps
hold, fast corner          >= 0      +10.3 ps                +10.3 ps
power, workload, typical   estimate  91.14 mW                101.05 mW
========================== ========= ======================= =======================

The ECO stage used 26 spares of islands 02, 03 and 09 with 213 functional
edits and 6 for the splice, and routed the wires of 81 nets again: 70 that
the edits change and 11 that blocked a joined pin on M1 or M2 (r13: 74 in
all). Sign-off counts 82 rerouted nets, 6 over the goal of 76, which was
derived from the trial on the previous layout (68 functional and up to 8
for the splice). Which of the trial's extra nets come from the new
synthesis and which from the blocking pins was not traced. The goal was
left as set. Every
other check of both runs passed, frozen and equiv among them, and the
trial's setup is 1.8 ps below the base's at both grades. Of the changed
nets, 11 of 70 are over 35 um once routed, with at least +647.8 ps of
setup slack (``eco_trial.txt``).

The first layout built in this session, with the rst_core_n exception
written to every register data pin, also exposed a fault of the ECO
mapper: a read enable that no random pattern fired was taken as the
constant 1, and the mapper's self-check failed on ``ahb_hrdata[11]``.
Commit 979caef takes a constant only where the netlist proves it. On this
layout its edit list is byte for byte the one that run r14 used.

Not run
=======

- The release run with the release bars.
- ``make drc-draws`` on this GDS (ten seeds); the sign-off deck ran on its
  own window sample in each run.
