========================================================================
r13: the trial at 1.125 GHz recorded, and the spare clock gates' enables
========================================================================

Run r13 completes the records of release 1.2 on the layout of run r12. A
clean checkout of commit bd7a892, beside the project's folder and with no
build folder, ran ``make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_RUNS=eco-1125``: it built the layout, the trial and the project's
checks from the committed files, and ran the trial's configuration at
1.125 GHz (``ndola_dnr_eco_trial``) whole with ``--record``, alone on the
machine. The other three configurations are run r12's records, on the same
layout. Timing, power and static drop rest on the typical-only SRAM views
and are estimates.

Same layout as run r12
======================

The checkout's final DEF and netlist, and the trial's DEF and netlist, are
equal byte for byte to those of the build that run r12 signed off
(md5 sums compared). The two GDS files differ in 1,566 bytes, and KLayout's
layout comparison (``LayoutDiff``, smart cell mapping) reads them as
identical, so the bytes are the files' dates. No commit after 58d2982
changes an input of the layout.

Verdict
=======

.. code-block:: text

   ndola_dnr_eco_trial  SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (5,364 s, eight threads, alone)

The check lines are in ``r13_signoff.txt``.

Project checks of the same make signoff
=======================================

.. code-block:: text

   signoff layout: pass in 517 s
   signoff router: pass in 1 s (router markers: none)
   signoff eco-trial: pass in 729 s (mapping repeated under two hash seeds, splice test)
   signoff runs: pass in 5384 s (run-eco-1125: SIGNOFF PASS, 29 passed)
   signoff equivalence: pass in 53 s (EQUIVALENT: build/flow/6_final.v matches the RTL, scan_en held at 0)
   signoff clock-1125, clock-1250: pass (insertion 320.3 ps, skew 34.6 ps at both)
   signoff cells: pass (SLVT 0.4%, utilization 53.3%)
   signoff spares: pass (SPARE REPORT PASS, picture written)
   signoff scan, scan-eco: pass (8 of 8 chains each)
   signoff reset: pass (30 checks)
   signoff views-1125, views-1250: pass (the views match the layout)
   signoff records: pass (copied the excerpts and both pictures to runs/)
   signoff: 15 passed, 0 failed; make signoff rc=0 in 6,862 s

Spare clock gates' enables
==========================

Run r12's spare report failed with ``spare_45_icg_0/ENA is not on the net
of its SE``. Traced through the stages' databases of this layout, the two
pins of that gate share one net up to the clock tree stage
(``4_cts.odb``). The global route stage (``5_1_global_route.odb``) ends
with the design repair of its test nets, which put ``load_slew13915``
(BUFx3, RVT) on part of the fan-out of ``scan_en_buffer_1025`` (now BUFx2,
LVT): SE of ``spare_45_icg_0`` moved behind the new buffer with the SE and
ENA of ``spare_46_icg_0`` and others, while its ENA stayed on
``scan_en_buffer_1025``. Both pins still reach ``scan_en`` through buffers
alone, seven and six deep, so the island meets its design rule (architecture,
section 11: enable and test enable of a spare clock gate on ``scan_en``).
The report's rule asked one net for both and is now corrected to trace each
pin to the port (commit b74405a). Its bad layout takes one gate's ENA to
the island's low tie and another's to a functional NAND2 output, and the
report fails both, beside the test enable moved to a stray net, as before.

The spare report of this run counts the 56 gates by the nets of their
enables:

.. code-block:: text

      55  ENA and SE on one net, buffered from scan_en
       1  ENA and SE on two nets, each buffered from scan_en
      56  in all

Figures
=======

Own checks and sign-off checks taken again on this layout in the project's
build folder (commit bd7a892, the same DEF and netlist), beside run r11's
layout and release 1.1:

=============================== ==================== ==================== ====================
Figure                          1.1 (r08)            1.2 at r11           1.2 at r12/r13
=============================== ==================== ==================== ====================
setup slack, slow, 1.25 GHz     +12.0 ps             +11.7 ps             +17.1 ps (r12)
setup slack, slow, 1.125 GHz    +100.8 ps            +100.5 ps            +105.9 ps (r12)
hold slack, fast corner         +9.8 ps              +10.1 ps             +10.1 ps (r12)
latest clock sink / skew        310.2 / 31.5 ps      317.6 / 32.2 ps      320.3 / 34.6 ps
power, workload, 1.25 GHz       101.41 mW            101.57 mW            101.65 mW (r12)
power, workload, 1.125 GHz      91.46 mW             91.61 mW             91.68 mW
leakage, typical, both grades   not recorded         1.08 mW              1.08 mW
static drop VDD / VSS, 1.125    1.27% / 1.55%        1.30% / 1.55%        1.31% / 1.55%
static drop VDD / VSS, 1.25     1.41% / 1.72%        1.44% / 1.72%        1.46% / 1.72%
cells after synthesis / placed  79,076 / 90,332      79,471 / 93,057      79,471 / 92,207
cell area                       15,416 um2           15,749 um2           15,709 um2
utilization / SLVT share        52.7% / 0.4%         53.35% / 0.3%        53.27% / 0.39%
wire length, 1.125 GHz          648,820 um           641,691 um           635,754 um (r12)
=============================== ==================== ==================== ====================

The latest clock sink and skew come from the project's clock check at both
grades (``make clock-report``, equal at both), the cells, area and
utilization from the sign-off placement and size checks (``--only
placement,size``) and the SLVT share from the cell check, the drop from the
sign-off ir check of each grade (``--only ir``) and the leakage and the
1.125 GHz power from the sign-off power check (``--only power``). Setup
and hold are 5.1 ps and 0.3 ps better than release 1.1's at both grades
and stay within 3 ps of run r11's hold; setup gained 5.4 ps over run r11.
The latest clock sink is now the SRAM clock pin of the level-2/3 row
store, 2.7 ps later than run r11's latest sink and 10.1 ps later than
release 1.1's, with 29.7 ps left to the limit of 350 ps.

The base has 850 placed cells and 40 um2 of cell area fewer than run
r11's layout, where the spare flops stood inside the chains; which repairs
the difference comes from was not traced. The tails hold the 224
spare flops with 3,145 um of links by Manhattan length, 45 tail buffers and
3 hold buffers (``scan_chains.txt``, commit 233ccda, the same layout).

Trial
=====

The trial's layout stage and sign-off at 1.125 GHz, beside the 1.25 GHz
run of run r12 on the same trial layout:

========================== ========= ======================= =======================
Figure                     Limit     1.125 GHz (r13)         1.25 GHz (r12)
========================== ========= ======================= =======================
verdict                              PASS, 29 checks         PASS, 29 checks
base_layers, pins, outline unchanged 0 changes               0 changes
cells_added                0         0                       0
cells_moved, resized                 0, 0                    0, 0
cells_removed                        1                       1
nets_rerouted              76        73                      73
setup, slow corner         >= 0      +105.9 ps               +17.1 ps
hold, fast corner          >= 0      +10.1 ps                +10.1 ps
power, workload, typical   estimate  91.68 mW                101.65 mW
equiv                                PASS, 21,776 registers  PASS
                                     and 54 outputs equal
========================== ========= ======================= =======================

The trial's setup and hold at 1.125 GHz equal the base's of run r12, on
the same paths, and its power is 0.0003 mW above the base's. The ECO stage used 25
spares of islands 02, 03 and 09 for the change with 215 edits, spliced
spare_03_dff_0 ahead of ``u_config_fabric.committed_energy_table[70]``
with 6 more, and routed the wires of 74 nets again in 23 s, with no router
marker (``eco_trial.txt``, now from this run in place of run r11's). The
coverage (99.4% of lines, 99.27% of branches) and mutant figures (28 of
30, 18 of 20) of the trial's RTL equal those that run r11 gave for the
base's.

Not run
=======

- The release run with the release bars.
