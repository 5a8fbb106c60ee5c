================================================================
r11: release 1.2 built from a clean checkout, four runs recorded
================================================================

Run r11 records the figures of release 1.2 on commit 40e3b5d. The
repository was cloned into a new folder beside the project's, with no build
folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RELEASE=1
SIGNOFF_RECORD=1`` was run there. It built the layout, the trial and the
project's checks from the committed files, but the sign-off command
refused each of the four runs at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), since a
release run compares the figures with the record that ``--record`` writes.
``make signoff`` now stops when both are set. Each configuration was then
run whole with ``--record`` (four threads) on that build, two or three
side by side, and the records were copied to the project. The clean
checkout stood beside the project's folder, so the lock check compared the
locked limits (PASS in each run). Timing, power
and static drop rest on the typical-only SRAM views and are estimates.

.. code-block:: text

   signoff layout: pass in 411 s
   signoff eco-trial: pass in 520 s (the mapping writes the same 215 edits under hash seeds 1 6)
   signoff runs: FAIL in 4 s (--record with --release refused)
   signoff equivalence: pass in 51 s (EQUIVALENT: build/flow/6_final.v matches the RTL, scan_en held at 0)
   signoff clock-1125: pass, clock-1250: pass, cells: pass, spares: pass
   signoff scan: pass (8 of 8 chains), scan-eco: pass (8 of 8 chains), reset: pass (30 checks)
   signoff views-1125: pass, views-1250: pass (601 arcs a corner), records: pass

The layout equals that of run r10 (commit d8217f5): every figure of the
base's runs below equals r10's at the report's precision, and the SRAM and
worst-path excerpts, the ECO excerpt and the spare report differ from r10's
in their header alone. The one figure that moved in ``runs/signoff.csv`` is
the 1.125 GHz wire length, which r10 did not measure (641,691 um, in place
of 1.1's 648,820 um).

Verdicts
========

.. code-block:: text

   ndola_dnr                 SIGNOFF OPEN: 28 passed; open: equiv; not applicable: frozen, antenna, levels, faults, record   (9,083 s)
   ndola_dnr_1250            SIGNOFF OPEN: 28 passed; open: equiv; not applicable: frozen, antenna, levels, faults, record   (8,866 s)
   ndola_dnr_eco_trial       SIGNOFF OPEN: 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record   (9,141 s)
   ndola_dnr_1250_eco_trial  SIGNOFF OPEN: 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record   (7,126 s, five threads)

The check lines are in ``r11_signoff.txt``. The equivalence check is open
under the tool row of ``signoff/pending``: it leaves undecided 119 of the
224 spare flops of the base, exactly those whose output reaches a
functional flop's scan input (119 of the 120 that do), which scan_en at 0
does not select, and it decides the 104 that feed only other spare flops.
``make equivalence-final`` proved the final netlist, the spares included,
equal to the RTL with scan_en at 0.

The tool row retried
====================

signoff 1.6d asked for each tool row to be tried again. On this layout:

- ENA and SE on scan_en (the layout): the same 119 spare flops undecided
  (``--only equiv``, 96 s).
- ENA on the island's low tie, the rest unchanged: the same 119 undecided,
  and the early run of the placed layout failed the constrained check with
  120 scan inputs behind spare flops timed in no mode, as in release 1.2's
  first attempt.
- ENA on the island's high tie: the equivalence check passed, but the spare
  flops then clock in the functional mode, which the specification rules
  out, so this was not taken.
- The trial, against its netlist on spare kinds: 408 registers undecided,
  291 of them in the multipliers and fusion. Against the patched RTL
  synthesized with the base's libraries, which is now the trial's
  files.synth: the trial's 117 unused spare flops alone.

Figures
=======

=============================== ==================== ==================== ====================
Figure                          1.1 (r08)            1.2 base (r10)       1.2 base (r11)
=============================== ==================== ==================== ====================
verdict, 1.125 GHz              PASS, 28 checks      grade checks only    OPEN, 28 passed
verdict, 1.25 GHz               PASS, 28 checks      28 passed, equiv     OPEN, 28 passed
setup slack, slow, 1.25 GHz     +12.0 ps             +11.7 ps             +11.7 ps
setup slack, slow, 1.125 GHz    +100.8 ps            +100.5 ps            +100.5 ps
hold slack, fast corner         +9.8 ps              +10.1 ps             +10.1 ps
latest clock sink / skew        310.2 / 31.5 ps      317.6 / 32.2 ps      317.6 / 32.2 ps
power, workload, 1.25 GHz       101.41 mW            101.57 mW            101.57 mW
power, workload, 1.125 GHz      91.46 mW             91.61 mW             91.61 mW
leakage, typical, both grades   not recorded         1.08 mW              1.08 mW
static drop VDD / VSS, 1.125    1.27% / 1.55%        1.30% / 1.55%        1.30% / 1.55%
static drop VDD / VSS, 1.25     1.41% / 1.72%        1.44% / 1.72%        1.44% / 1.72%
cells after synthesis / placed  79,076 / 90,332      79,471 / 93,057      79,471 / 93,057
cell area                       15,416 um2           15,749 um2           15,749 um2
utilization / SLVT share        52.7% / 0.4%         53.35% / 0.3%        53.35% / 0.3%
wire length                     648,820 um           641,691 um           641,691 um
DRC, judged markers             0                    0                    0
coverage, mutants               99.4%, 99.3%; 28/30  99.4%, 99.3%; 28/30  99.4%, 99.3%; 28/30
scan chains / reset checks      8 of 8 / 30          8 of 8 / 30          8 of 8 / 30
=============================== ==================== ==================== ====================

Run r10's utilization, 53.35%, was rounded down to 53.3% in its record; it
is 53.4% in the README. Setup at 800 ps and hold stay within 3 ps of
release 1.1, and the latest clock sink is 7.4 ps later, for the reason that
run record r10 gives. The mutant survivors are 11, 12, 94 and 109, as in
r10.

Trial
=====

The trial's mapping now reads the spare cells sorted. In run r10 it had
read them in Python's string-hash order, which chose the new register's
spare flop in island 03 (spare_03_dff_2 in r10, spare_03_dff_3 in a later
build, spare_03_dff_0 under hash seed 1); sorted, it takes spare_03_dff_0,
and ``make test-eco-repeat`` checks the edit list under seeds 1 and 6.

========================== ========= ======================= =======================
Figure                     Limit     1.125 GHz               1.25 GHz
========================== ========= ======================= =======================
verdict                              OPEN, 28 passed         OPEN, 28 passed
base_layers, pins, outline unchanged 0 changes               0 changes
cells_added                0         0                       0
cells_moved, resized                 0, 0                    0, 0
cells_removed                        1                       1
nets_rerouted              76        76                      76
setup, slow corner         >= 0      +100.5 ps               +11.7 ps
hold, fast corner          >= 0      +10.1 ps                +10.1 ps
========================== ========= ======================= =======================

The removed cell is the TIELO cell of revision bit 0, which keeps its place
but has no connection left. The trial's equivalence check leaves only its
117 unused spare flops undecided. The trial's files.synth, the patched RTL
synthesized with the base's libraries, has 78,703 cells.

The ECO stage used 25 spares of islands 02, 03 and 09 with 215 edits and
routed the wires of 77 nets again in 16 s (``runs/eco_trial.txt``).

Supply ties beside the fused level-0 store
==========================================

The route of this layout ends with 165 markers left (``[WARNING DRT-9910]
165 violations are left after 8 rounds``), and the ECO route's report
``5_2_eco_drc.rpt`` holds the same 165. Each is a Min Step on M8 of net VDD,
28 nm long, at x 183.410 to 183.438 um, between y 107.838 and 273.942 um.
The sign-off routing check reported 0 router violations on this layout,
so the markers stood in the route log alone.

.. code-block:: text

   violation type: Min Step
           srcs: net:VDD
           bbox = (183.4100, 107.8380) - (183.4380, 107.8380) on Layer M8

The deck's windows divide the die into 19 columns and 28 rows. The markers
lie in the east column (18), rows 10 to 27, with 8 to 11 markers a window
and one in row 10 (``runs/drc_draws_r11.txt``, written by
``scripts/drc_draws.py --markers``). No record of draws before seed 15
reached any of these 18 windows.

The following table gives, for each record of draws, the windows of the
east column that were drawn.

====================================== ================================== ======================
Draws                                  East column windows drawn          Marker windows judged
====================================== ================================== ======================
r11, all four runs (default draw)      none                               none
release 1.1, default and seeds 1 to 9  rows 10 to 27 never drawn          none
r06, default and seeds 1 to 9          not recorded by window             not known
r11 GDS, seeds 11 to 14, stopped       (18,8), (18,2), (18,8), none       none
r11 GDS, seed 15                       (18,18), which holds 11 markers    (18,18), FAIL
====================================== ================================== ======================

The four r11 runs drew the same 107 windows. Release 1.1's record
(``drc_draws_r09.txt``) lists (18,10) to (18,27) among its never-drawn
windows. The r06 record (``drc_draws.txt``) counts 10 um tiles only, and
its draw folders are not kept. Seeds 11 to 14 were stopped once their
windows were cut, since none of them reached a marker window.

Seed 15 was run to its end with ``signoff run signoff/ndola_dnr.toml
--only drc -D flow=FOLDER --seed 15 -j 4`` on r11's build, and its drc
check failed on exactly the 11 router markers of window (18,18).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2090 s
           fail rule/M8.L.1: 11 of 'Minimum feature length of M8 : 40nm' at (183.42, 186.14) in ndola_dnr,
                (183.42, 187.00) in ndola_dnr, (183.42, 184.84) in ndola_dnr and 8 more; stock blocks have none
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 42038 markers lie in 17 rules that stock blocks break too, and are not judged

The kit's deck was also run on a cut-out of the east column (x 175.83 to
185.598 um, y 98.0 to 276.48 um, M7 to M9 only) outside the sign-off command.
It marked M8.L.1 (minimum feature length of M8, 40 nm) at exactly the 165
places of the router, which places the 154 markers of the 17 windows that
no draw reached under the same rule. The violation is real, and release
1.2's GDS fails the drc check in every draw that reaches one of the 18
windows.

The supply mesh script draws a joint from each M8 tie to the stacks of its
own net on a macro's M4 stripe, over the strap's span clipped to the macro.
The fused level-0 store is placed at a site boundary, so its east edge
(183.410 um) stands 28 nm inside the core's edge (183.438 um), where the
ties end. Each of the 165 joints at that edge stopped 28 nm short of its
tie's end and left a step of that length, under the technology LEF's
MINSTEP of 0.04 um. The script now takes a macro edge that stands closer
than the minimum step to the core's edge out to the core's edge. The layout was
built again from r11's synthesized netlist with the fix, and compared with
r11's as the following table shows.

=============================================== ==================== ====================
Item                                            r11                  fix, rebuilt
=============================================== ==================== ====================
router markers left (``5_2_eco_drc.rpt``)       165 Min Step on M8   0
M8.L.1 in the east column cut-out, kit's deck   165                  0
markers there under rules stock blocks break    1,284                1,284
``6_final.def`` lines that differ               (reference)          165 joint ends
``6_final.v``                                   (reference)          identical
``make check-floorplan``                        not run here         0 FAIL
sign-off drc, seed 15 (the same 107 windows)    FAIL, M8.L.1 11      PASS
stock-rule markers, seed 15                     42,038               42,038
=============================================== ==================== ====================

The 165 lines are the joints' east ends, moved from 183410 to 183438 in
DEF units. No via, cell or signal wire changed, and the floorplan stage
without the fix reproduced r11's floorplan exactly. The hand-off LEF holds
the M9 straps as pins and M8 as a whole obstruction, so it does not change.

The draw of seed 15 on the rebuilt layout cut the same 107 windows,
(18,18) among them. Not checked: the other 17 marker windows by the
sign-off command on either layout, and a whole sign-off run of the rebuilt
layout. The views were not rebuilt from it.

Not run
=======

- ``make signoff SIGNOFF_RELEASE=1`` as a run of its own after these
  records, so release 1.2 has no release run with the release bars. The
  four whole runs took about 2 h 20 min a pair, and a second set did not
  fit in the time left.
- Leakage at the slow corner (``make power-slow``).
