=====================================================================
r10: spare islands, revision field and the metal-only trial, recorded
=====================================================================

Run r10 signs off the base layout of release 1.2 (layout of commit
d8217f5: spare islands, revision tie pairs, the ECO stage's repair of the
spare scan links) and the metal-only ECO of the trial change on it. Each
configuration was run with ``--record`` from ``/work/main`` at four
threads, at most two runs side by side. Timing, power and static drop rest
on the typical-only SRAM views and are estimates.

The whole run of the 1.25 GHz grade passed 28 checks with five having
nothing to judge, and its equivalence check ended in error: 119 of the 224
spare flops have an undecided next state. The whole run of the trial at
1.125 GHz passed 28 checks and its equivalence check ended the same way,
with 413 undecided registers. The 1.125 GHz grade
of the base and the trial at 1.25 GHz were run on the checks that the grade
changes only, because a third whole run did not fit in the session's time
(see "Not run"). The check lines are in ``r10_signoff.txt``.

Spare scan links
================

The first whole run of the 1.25 GHz grade on the spare layout failed hold
in shift at both the typical and the fast corner:

.. code-block:: text

   fail hold/shift/FF: -0.019846 ns (at least 0), spare_51_dff_2/QN to
        u_core.u_engine.u_predict_luma.base_s1[18]$_DFFE_PP_/SI; 34 of 46723 endpoints miss

A spare flop takes its clock from a leaf net through its island's clock
gate, 48 ps ahead of a flop behind the engine's gate, and its QN drives the
next flop's SI directly. The flow repairs hold with the functional
constraints, under which scan_en is 0 and the spare gates are shut, so it
never saw those links. The ECO stage now repairs hold a second time with
scan_en free, which opens the spare gates: the worst such link went from
-18.65 ps to +12.06 ps at the fast corner with 125 more hold buffers, and
sign-off then read +10.1 ps of hold in every mode.

Spare clock gate enable
=======================

Each spare clock gate has its functional enable on the same scan_en net as
its test enable. With the enable on a TIELO cell, the early run of
``signoff/ndola_dnr.toml`` failed the constrained check with 120 scan
inputs behind spare flops timed in no mode, because the timer stopped the
clock at the gate in shift as well. With the enable on scan_en those links
are timed in shift, and the constrained check passes. The equivalence check
of the sign-off command then leaves 119 spare flops undecided, which
``signoff/pending`` lists with the reason, and ``make equivalence-final``
proves the final netlist, the spares included, equal to the RTL with
scan_en at 0 (``EQUIVALENT``, 64 s).

Figures
=======

The following table compares the base of release 1.2 with release 1.1
(run r08, the same outline, RTL but for the revision wrapper).

=============================== ==================== ====================
Figure                          1.1 (r08)            1.2 base (r10)
=============================== ==================== ====================
verdict, 1.25 GHz               PASS, 28 checks      28 passed, equiv error
setup slack, slow, 1.25 GHz     +12.0 ps             +11.7 ps
setup slack, slow, 1.125 GHz    +100.8 ps            +100.5 ps
hold slack, fast corner         +9.8 ps              +10.1 ps
latest clock sink / skew        310.2 / 31.5 ps      317.6 / 32.2 ps
power, workload, 1.25 GHz       101.41 mW            101.57 mW
power, workload, 1.125 GHz      91.46 mW             91.6 mW
static drop VDD / VSS, 1.25 GHz 1.41% / 1.72%        1.44% / 1.72%
leakage, typical corner         not recorded         1.08 mW
cells after synthesis / placed  79,076 / 90,332      79,471 / 93,057
cell area                       15,416 um2           15,749 um2
utilization / SLVT share        52.7% / 0.4%         53.3% / 0.3%
wire length                     648,820 um           641,691 um
DRC, judged markers             0                    0
coverage, mutants               99.4%, 99.3%; 28/30  99.4%, 99.3%; 28/30
scan chains / reset checks      8 of 8 / 30          8 of 8 / 30
=============================== ==================== ====================

Setup at 800 ps and hold stay within 3 ps of release 1.1. The latest clock
sink is 7.4 ps later than in 1.1 (317.6 ps, limit 350 ps): the tree was
built again over a placement that the islands changed, with 56 more clock
gates and 224 more flops, and its latest sink moved to
``u_core.u_window.hold0[60]``. That was not taken further, because the
margin to the limit is 32.4 ps. The cell count grew by 2,725 placed cells:
1,568 spares, 32 revision ties and the rest from repair and hold buffers.

Trial
=====

The ECO of the trial (``runs/eco_trial.txt``) used 25 spares of islands
02, 03 and 09 with 215 edits and routed again the wires of 77 nets in
17 s. Sign-off of the trial's layout against the base's DEF:

========================== ========= ======================= =======================
Figure                     Limit     1.125 GHz (whole run)   1.25 GHz (grade checks)
========================== ========= ======================= =======================
verdict                              28 passed, equiv error  15 of 15 passed
base_layers, pins, outline unchanged 0 changes               0 changes
cells_added                0         0                       0
cells_moved, resized                 0, 0                    0, 0
cells_removed                        1                       1
nets_rerouted              76        75                      75
setup, slow corner         >= 0      +100.5 ps               +11.7 ps
hold, fast corner          >= 0      +10.1 ps                +10.1 ps
router violations, DRC     0         0, 0                    not run
scan shift simulation                8 of 8 chains           same netlist
========================== ========= ======================= =======================

The removed cell is the TIELO cell of revision bit 0, which keeps its place
but has no connection left. The limit of 76 rerouted nets was set from the
trial's first sign-off on the layout before the spare-link repair. The
equivalence check of the trial leaves 413 registers undecided against the
trial's netlist, which is synthesized on the spare kinds alone, and the rtl
check passed it against the patched RTL with 1,376 of 66,271 points resting
on random runs. The project's own proof of the trial (the equivalence checker, 1,800 s)
gave no answer, since it paired none of the reference's registers.

Not run
=======

- The whole run of ``signoff/ndola_dnr.toml`` (1.125 GHz) on the base and
  that of ``signoff/ndola_dnr_1250_eco_trial.toml`` on the trial. Two whole
  runs took 2 h 20 min side by side, and a third ran out of memory twice
  (47 GB), so each was run on the checks that its grade changes (bench,
  timing, power and drop for the base, timing and the frozen check for the
  trial), with ``--record``. Their other checks read the same GDS and
  netlist as the whole runs above.
- ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout, so release 1.2
  has no release run yet.
- Leakage at the slow corner (``make power-slow``).
