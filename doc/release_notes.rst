==============================
Ndola-DNR release notes
==============================

1. Release 1.2
==============

1.1 Build
---------

Release 1.2 of ``ndola_dnr`` keeps the image function, both speed grades and the
outline of release 1.1, and prepares the block for a change in metal alone.
It adds 56 islands of spare cells, a revision field in the ID register that
a metal-only revision changes, and a metal-only ECO stage, which was run on
a trial change that is not part of the release. It also mends the loss of
a framing error taken after a W1C of LINE_ERROR and times the assertion of
``rst_core_n`` to the two gated outputs. Its figures come from run r14:
``make signoff`` with ``--record`` from a clean checkout of commit
``b0a9fc5`` with an empty build folder, which built the layout and the
trial's ECO and ran the four configurations whole and the project's own
checks. The base printed SIGNOFF PASS with 29 checks at both grades. The
trial's figures come from run r15, the same command for the two trial
configurations from a clean checkout of commit ``167d32d``, on the same
layout: both printed SIGNOFF PASS with 29 checks, with 75 nets rerouted
against the trial's goal of 76. Release 1.2 is not signed off yet: its release run with
the release bars has not been run, and no release commit is named.

1.2 Changes from release 1.1
----------------------------

- The ID register's revision field (ID[15:0]) comes from 16 pairs of tie
  cells behind the wrapper ``dnr_revision``, with one cell of each pair
  connected, so the netlist proves equal to the RTL and a revision changes
  metal only. Release 1.2 reads 0x4E440102, and the testbench expects it.
- LINE_ERROR and STRIPE_DONE reach the fabric as levels with a low time of
  at least 8 ``clk_core`` cycles, and an event that comes while its level
  is high or low for less than that waits and raises a new level. A framing
  error taken after a W1C of LINE_ERROR therefore sets it again however
  close it follows the error before it. Release 1.1 could lose an error
  that followed the previous one by up to 19 cycles when the clear fell
  between them (specification, section 8.3). The malformed run of the testbench ends
  with the test ``error_after_clear``, which fails on release 1.1's status
  logic at both grades.
- The gates of ``s_axis_tready`` and ``m_axis_tvalid`` take the second
  flop of the core reset synchronizer ahead of the test-mode select, and
  the functional constraints let the timing follow the flop's clear, so
  the assertion of ``rst_core_n`` to the two outputs is timed against one
  core period less the output budget (specification, section 9.3). Global
  placement puts the synchronizer on a shortest path from ``rst_core_n`` to
  ``m_axis_tvalid``. The timing models hold the two combinational arcs, and
  the views check compares them.
- A layout stage after global placement fixes 56 islands of 28 spare cells
  (1,568 cells) on a 27 um grid and beside the macros and ports, and places
  the revision pairs near the AHB-Lite slave (specification, section 13).
- The spare flops are on the scan chains, as one tail after each chain's
  last functional flop, so that an unused spare's output reaches only the
  next spare's scan input or the chain's ``scan_out``. The tails hold the
  224 spare flops with 3,145 um of links, 45 tail buffers and 3 hold
  buffers, and the chains keep 3,077 or 3,078 flops on ``clk_core``. Each
  spare clock gate has its enables on ``scan_en`` through buffers alone.
  The ECO stage repairs the hold of the scan links out of spare flops with
  ``scan_en`` free.
- The ECO stage splices each spare flop that a change uses into the
  functional part of its chain at the nearest link that keeps shift hold
  at both corners, and rejoins its tail neighbours (``make eco-splice``,
  ``make test-scan-splice``).
- The supply mesh's M8 joints beside the fused level-0 store reach the
  core's edge, which removes the router's 165 minimum-step markers there,
  and ``make signoff`` fails on any marker that the router leaves.
- ``make eco-trial`` applies a change under ``eco/`` to a copy of the RTL
  and testbench, maps the changed gates onto spares and routes only the
  changed nets and the nets over their joined pins. Each gate takes the
  spare that adds the fewest rerouted nets, counting the island's TIELO
  nets and the routed nets over the spare's pins, which a layout step
  lists from the base, and a dead gate is tied off by the fewest inputs
  that hold its output constant. Each grade has an ECO configuration that keeps
  base_layers, pins and outline against the base's DEF.
- The abstract and the timing models are committed under ``views/``, and
  each grade's configuration compares them with the ones just built.
- ``make live-credit`` kills mutant 94 at module level.
- The trial's reference netlist for the sign-off equivalence check is the
  patched RTL synthesized with the base's libraries; the netlist on spare
  kinds that the mapping reads is kept apart. The mapping reads the spare
  cells sorted, so that the trial repeats under any string-hash seed, and
  ``make test-eco-repeat`` checks that under two seeds.
- ``make signoff`` stops when ``SIGNOFF_RECORD`` and ``SIGNOFF_RELEASE``
  are both set, since the sign-off command refuses the pair. It runs at
  most three whole sign-off runs side by side, since a fourth beside three
  ran out of the build machine's 47 GB.
- The spare report traces the enable and test enable of each spare clock
  gate to ``scan_en`` through buffers, and counts the gates by the nets of
  their enables.

1.3 Figures
-----------

The figures of the base are given in the following table beside those of
release 1.1. Release 1.1's figures come from run r08, and release 1.2's
from run r14. Timing, power
and static drop rest on the typical-only SRAM views and are estimates.

================================ =============== =============== =============== =============== ===========================
Figure                           1.1, 1.125 GHz  1.1, 1.25 GHz   1.2, 1.125 GHz  1.2, 1.25 GHz   Limit or target
================================ =============== =============== =============== =============== ===========================
verdict                          PASS            PASS            PASS, 29        PASS, 29        SIGNOFF PASS
setup slack, slow corner         +100.8 ps       +12.0 ps        +103.3 ps       +14.5 ps        >= 0, 1.1's within 3 ps
hold slack, fast corner          +9.8 ps         +9.8 ps         +10.3 ps        +10.3 ps        >= 0, 1.1's within 3 ps
rst_core_n to the gated outputs  not timed       not timed       +138.6 ps       +49.8 ps        >= 0
clock insertion, skew            310.2, 31.5 ps  same            321.5, 32.3 ps  same            <= 350 ps, <= 80 ps
static drop VDD / VSS            1.27%, 1.55%    1.41%, 1.72%    1.27%, 1.55%    1.41%, 1.72%    <= 2% per rail
power, workload, typical         91.5 mW         101.4 mW        91.1 mW         101.0 mW        estimate
leakage, typical corner          not recorded    not recorded    1.08 mW         same            estimate
cells after synthesis / placed   79,076 / 90,332 same            77,947 / 90,429 same            100,000 ceiling
spare cells                      none            none            1,568           same            about 1,400
utilization, SLVT share          52.7%, 0.4%     same            52.9%, 0.4%     same            SLVT <= 25%
scan, reset                      8 of 8, 30      same            8 of 8, 30      same            all pass
================================ =============== =============== =============== =============== ===========================

Setup is 2.5 ps better at both grades than in release 1.1, and hold is
0.5 ps better. The latest clock sink, bank 0's SRAM clock pin, is 11.3 ps
later than release 1.1's, because the tree is built over the placement
that the islands changed, with 56 more clock gates and 224 more flops.

The trial's ECO on the base (run r15) rewired 26 spares of three islands
with 177 functional edits, and its scan splice added 6 edits. Sign-off
kept base_layers, pins and outline with no cell added, moved or resized,
and counted 75 nets rerouted against the goal of 76 (the ECO stage routed
68 again, 63 that the edits change and 5 over a joined pin). One cell
counts as removed, the TIELO cell of revision bit 0, which keeps its place
but has no connection left. The trial's whole runs printed SIGNOFF PASS
with 29 checks at both grades, with setup of +103.4 ps at 1.125 GHz and
+14.6 ps at 1.25 GHz and hold of +10.3 ps.

1.4 Open items
--------------

The open items of release 1.1 (section 2.4) stay open, except mutant 94,
which is now killed at module level but still survives the sign-off
mutants check, and the untimed assertion of ``rst_core_n``, which release
1.2 times. The following items are added.

- The release run with the release bars has not been run for release 1.2.
- The trial meets its goal of 76 rerouted nets by one net. Nine of its 75
  are nets that the router moves beside the new wires.
- The trial leaves changed nets over 35 um without a spare buffer. It is
  on ``clk_fab``, with over +600 ps of setup slack on the changed nets at
  the slow corner.
- The islands leave cells up to 28.8 um from a spare of a kind, against
  the plan's 20 um, because of the channels beside the macros.

1.5 Building release 1.1 again
------------------------------

Release 1.1 is commit ``a7f6496``, and a checkout of that commit builds it
with ``make signoff SIGNOFF_RELEASE=1`` from an empty build folder, as in
run r09. Its configurations do not read ``views/`` or ``signoff/pending``,
and the locked limits are the same.

2. Release 1.1
==============

2.1 Build
---------

Release 1.1 of ``ndola_dnr`` is commit ``a7f6496``. It adds the 1.25 GHz
speed grade to the block of release 1.0: one layout is signed off at
1.125 GHz and at 1.25 GHz on ``clk_core``, with 400 MHz on ``clk_fab``,
on the die of release 1.0 (185.598 x 276.480 um). ``make signoff
SIGNOFF_RELEASE=1`` was run from a clean checkout of that commit with an
empty build folder. It rebuilt the layout from the committed files and
signed the one GDS off under both configurations, each printing SIGNOFF
PASS with the release bars, and the project's own checks passed for each
grade. The run is recorded in the run records as run r09: each
configuration printed SIGNOFF PASS with 29 checks passed, the record
check among them, and five with nothing to judge, and every figure equals
that of run r08, which recorded the figures of both grades on the same
layout (layout of commit ``9cb3e5a``). Between the two, the GDS merge
gained a fix that only incremental builds need: it follows its technology
file's LEF list by content, since a stale file had put the SLVT fillers
one row off in an incremental build. Both runs built from empty folders.

2.2 Changes from release 1.0
----------------------------

The RTL is unchanged, so the function, the latency and the throughput of
64 pixels per 85 cycles are those of release 1.0. The following changes
are in the configuration, the constraints and the flow.

- Each grade has its own configuration, ``signoff/ndola_dnr.toml`` and
  ``signoff/ndola_dnr_1250.toml``, with its limits and design
  description, and both include ``signoff/ndola_dnr.common.toml``. The
  constraints of both modes read the grade's clock file first. The scan
  ports' functional budgets are a quarter of the period.
- The layout is closed at 800 ps. The clock tree is built of SLVT
  buffers, and each SRAM clock pin is hung with the wire to it counted,
  which took the latest clock sink from 351.6 ps (LVT tree at 800 ps) to
  310.2 ps.
- The ECO stage pads every hold end under 12 ps, then recovers setup by
  sizing, which took the hold slack at the fast corner from 5.3 ps to
  +9.8 ps.
- The supply mesh has via stacks at the row ends beside the macros and
  full M8 to M9 arrays over every rail stack, which took the static drop
  of the 1.25 GHz grade from 2.07% on VSS to 1.72% (1.41% on VDD).
- The hand-off timing models are repaired where the model writer skips
  paths through the output-to-output arcs of full and half adders, and
  hand-off constraints are written for each grade and mode.

2.3 Figures
-----------

The figures of both grades are given in the following table, beside those
of release 1.0. Timing, power and static drop rest on the typical-only
SRAM views and are estimates.

================================ =============== =============== =============== =============================
Figure                           1.0 (r07)       1.125 GHz       1.25 GHz        Limit or target
================================ =============== =============== =============== =============================
verdict, release bars            SIGNOFF PASS    PASS, 29 checks PASS, 29 checks SIGNOFF PASS
setup slack, slow corner         +11.9 ps        +100.8 ps       +12.0 ps        >= 0, 1.125 GHz >= +11.9 ps
hold slack, fast corner          +7.3 ps         +9.8 ps         +9.8 ps         >= 0, 1.125 GHz >= +7.3 ps
clock insertion, skew            341.4, 36.8 ps  310.2, 31.5 ps  310.2, 31.5 ps  <= 350 ps, <= 80 ps
static drop VDD / VSS            1.75 / 1.87%    1.27%, 1.55%    1.41%, 1.72%    <= 2% per rail
power, workload, typical         90.7 mW         91.5 mW         101.4 mW        estimate
leakage, slow corner             1.41 mW         1.52 mW         1.52 mW         estimate
cells after synthesis / placed   76,900 / 87,054 79,076 / 90,332 same layout     100,000 ceiling
die area                         51,314.1 um2    51,314.1 um2    51,314.1 um2    <= 51,314.2 um2
utilization, SLVT share          52.1%, 0%       52.7%, 0.4%     same layout     SLVT <= 25%
throughput, cycles / 64 pixels   85.00           85.00           85.00           <= 85
pixel rate                       847.1 Mpixel/s  847.1 Mpixel/s  941.2 Mpixel/s  4K25 x 3, 4K30 x 3
scan, reset                      8 of 8, 30      8 of 8, 30      same netlist    all pass
hand-off views                   601 arcs        601 arcs        601 arcs        within 1.0 ps
================================ =============== =============== =============== =============================

2.4 Open items
--------------

The open items of release 1.0 (section 3.5) stay open, except the thin
clock insertion and hold margins, which the 1.125 GHz grade now exceeds.
The following items are added by the faster grade.

- The 1.25 GHz grade has +12.0 ps of setup slack at the slow corner, on
  the ``m_axis_tready`` input, whose 445 ps budget leaves 355 ps inside
  the block at 800 ps. The reset fan-out to the level-2/3 store's data
  pins keeps +16.5 ps there.
- The clock trunk from the SW corner takes 132 ps of the four root levels
  at the slow corner, over its 85 ps share of the insertion budget.
- The SRAM path excerpt, the worst-path excerpt and the port slacks in
  ``runs/`` are timed at 800 ps, and the port slacks also at 888.8 ps.
  The 1.125 GHz grade's other figures come from its sign-off run.
- The hand-off timing models repair only the input checks that the model
  writer skips through output-to-output arcs. No clock-to-output arc
  passes such an arc on this layout, and the check of the views covers
  them, but the repair does not.
- The DRC deck runs on a sample of windows. Ten draws on the GDS of
  release 1.1, the release run's and seeds 1 to 9, reached 354 of the
  die's 532 windows with no judged marker (``runs/drc_draws_r09.txt``;
  333 as first counted by 10 um tiles), and the other 178 stay unchecked.

2.5 Building release 1.0 again
------------------------------

Release 1.0 is commit ``fcca79e``. A checkout of that commit builds it
with ``make signoff SIGNOFF_RELEASE=1`` from an empty build folder, as in
run r07. It has one configuration, ``signoff/ndola_dnr.toml``, with the
period in the constraints. The sign-off command's lock check compares a
checkout with the specification's present limits, which add the 1.25 GHz
grade's file, so on that checkout ``signoff lock`` now reports
``signoff/ndola_dnr_1250.limits.toml`` as missing (seen on a checkout of
``fcca79e``). With that one file copied into the checkout, ``signoff
lock`` printed LOCK PASS, and the 1.125 GHz configuration of that commit
does not read the file.

3. Release 1.0
==============

3.1 Build
---------

Release 1.0 of ``ndola_dnr`` is commit ``fcca79e``. It is the flat ASAP7
block of the Ndola-DNR block specification, at 1.125 GHz on ``clk_core``
and 400 MHz on ``clk_fab``, with eight SRAM macros, on a die of
185.598 x 276.480 um. ``make signoff SIGNOFF_RELEASE=1`` was run from a
clean checkout of that commit with an empty build folder. It rebuilt the
layout from the committed files and printed SIGNOFF PASS with the release
bars of the sign-off command, and the project's own checks passed. The run
is recorded in the run records as run r07.

3.2 Views
---------

The views that the block hands to the chip are built by the make targets in
the following table. None of them is committed. The integration notes,
section on hand-off views, describe each file.

=================== ========================================== ==================================
Target              Files in ``build/flow/views``              Built from
=================== ========================================== ==================================
``make views``      ``ndola_dnr.gds``, ``ndola_dnr.def``,      the final layout of the flow
                    ``ndola_dnr.v`` (netlist with scan)
``make views``      ``ndola_dnr.lef``                          abstract of the final layout
``make views``      ``ndola_dnr_slow.lib``,                    one session a corner, constraints
                    ``ndola_dnr_fast.lib``                     without a driving cell
``make views``      ``ndola_dnr_slow.spef``,                   the final reports' extraction
                    ``ndola_dnr_fast.spef``
``make views``      ``ndola_dnr_func.sdc``,                    the constraints of both modes as
                    ``ndola_dnr_shift.sdc``                    read on the layout
``make signoff``    all of the above, then the whole sign-off  committed files
                    run and the project's checks
=================== ========================================== ==================================

``make check-views`` compares each timing model with the flat timing of
the layout at its corner, within 1.0 ps, and the abstract with the DEF.

3.3 Figures
-----------

The figures of the release run are given in the following table. Timing,
power and static drop rest on the typical-only SRAM views and are
estimates.

============================== ============================= ==========================
Figure                         Release run                   Limit or target
============================== ============================= ==========================
verdict                        SIGNOFF PASS                  SIGNOFF PASS, release bars
setup slack, slow corner       +11.9 ps                      >= 0
hold slack, fast corner        +7.3 ps                       >= 0
clock insertion, skew          341.4 ps, 36.8 ps             <= 350 ps, <= 80 ps
static drop VDD / VSS          1.75% / 1.87%                 <= 2% per rail
power, workload, typical       90.7 mW                       estimate
cells after synthesis / placed 76,900 / 87,054               100,000 ceiling
die area                       51,314.1 um2                  <= 51,314.2 um2
utilization, SLVT share        52.1%, 0%                     SLVT <= 25%
throughput                     85.00 cycles per 64 pixels    <= 85
coverage, lines / branches     99.4% / 99.3%                 >= 90%
mutants, all / control         28 of 30 / 18 of 20           26 of 30 / 14 of 20
scan, reset                    8 of 8 chains, 30 checks      all pass
hand-off views                 601 arcs a corner within 1 ps all pass
============================== ============================= ==========================

3.4 Closed
----------

The release closes the specification, the RTL at full size with its
reference model, testbench, coverage and mutants, both modes' constraints,
scan, clock tree, supply mesh, routing with an ECO stage, the GDS, the
hand-off views and their check, and the analyses of the known risks
(congestion, clock branches, SRAM paths, power, static drop, test). The
design review findings DR-1 to DR-9, R-1 to R-7 and RV-1 to RV-7 are closed
as the design review states, with the exception of the open part of RV-3
below.

3.5 Open items and known limits
-------------------------------

The following items are open at release 1.0.

- A mutant that holds the credit of the level-1 live FIFO at 1
  (``dnr_scheduler``) survives. No run makes the credit bind, and that it
  never binds is not proved. Three other survivors are proved to change no
  output (the specification, section 11.6).
- The SRAMs have typical views only. Every timing, power and static drop
  figure at their pins is an estimate, with the macros derated 1.50 late
  and 0.50 early and their setup and hold times 1.50.
- The DRC deck of the sign-off command runs on a sample of windows. Ten
  draws on the GDS of run r06 reached 328 of the die's 532 windows with no
  judged marker.
- The kit has no device-level LVS deck, so LVS traces the metal of the GDS
  to the cells' pins and extracts no device.
- The static drop is computed with an assumed bump grid, each rail every
  50 um with 16 um pads, which the SoC must provide or replace with its
  bump map.
- The hold margin at the fast corner is 7.3 ps, and the clock insertion
  margin is 8.6 ps and depends on the netlist.
- Rows 1 and 2 of every level (rows 3 and 4 of level 3) pass fusion
  unchanged, and each stripe keeps output columns 47 to 465 (integration
  notes, stripe overlap).
- Fault coverage of the scan chains is not measured, since no test-pattern
  generator is installed, and capture mode is not timed.
- The assertion of ``rst_core_n`` reaches the two ready and valid outputs
  through an asynchronous clear that the timing does not follow.

