=====================================
Ndola-DNR design review of the plan
=====================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, its severity, the
fix that the plan or the specification now carries, and the run that
covers it. Runs named ``test=...`` are runs of the top-level testbench.
Findings from R-1 on came up while the specification, the RTL and the
testbench were written, and were treated the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With centred expands the level-3 result for row p needs input row
       8p + 30, so level-3 corrections land at least 16 rows below their
       pixels (band energy 1.23 times the input on a noise field).
     - serious
     - Every prediction is taken from coarse rows that already exist.
       Level 3 takes its detail at the window's newest row.
     - ``test=noise`` (model band energy per level), ring occupancy
       assertion in the level-0 ring
   * - DR-2
     - Coarse rows produced on even rows have nowhere to wait: a backlog
       of 7,168 bits that no macro holds.
     - serious
     - The schedule follows production. A coarse window runs right behind
       the reduce that makes its newest sample.
     - ``test=workload``, ``test=noise`` (bit-exact over 48 rows), cell
       count at the first synthesis
   * - DR-3
     - A causal expand one or two rows above the pixel turns a vertical
       ramp into details of 2 to 32 codes and banding.
     - serious
     - Prediction weights exact on linear ramps (specification 4.4).
     - ``test=ramps``
   * - DR-4
     - Input luma plus its correction needs 14 bits, so a bright edge
       clipped 360 codes low.
     - moderate
     - The level-0 store holds the fused detail (13-bit signed) and every
       prediction saturates to the sample range.
     - ``test=bright_edge``, store range assertions
   * - DR-5
     - A level-2 slot read the level-2/3 store twice in one cycle.
     - moderate
     - One read of a coarse word serves both the prediction and the
       window. Other reads go to holding registers in free cycles.
     - one-request assertion in every SRAM wrapper, over every run
   * - DR-6
     - A stripe never drains: the mirrored bottom rows never arrive.
     - serious
     - At the configured height the input is held off while the mirrored
       rows run through every level.
     - ``test=stripes``
   * - DR-7
     - After a core reset alone no copy is requested, and a write in the
       copy cycle is torn.
     - serious
     - Committed set on ``clk_fab``, four-phase copy that the core starts,
       repeated after a core reset.
     - ``test=core_reset``, ``test=commit_sweep``
   * - DR-8
     - The first AHB transfer after ``rst_fab_n`` is lost behind a
       two-flop release.
     - serious
     - ``rst_fab_n`` is released synchronously to ``clk_fab``, and the
       slave takes a transfer in the first cycle.
     - ``test=fab_reset``
   * - DR-9
     - A reset between edges lets ``s_axis_tready`` handshake once, and a
       gated group misses its reset edge.
     - moderate
     - ``s_axis_tready`` and ``m_axis_tvalid`` are ANDed with
       ``rst_core_n`` at the port, and every gate enable includes reset.
     - ``test=core_reset``, four-state reset simulation
   * - DR-10
     - Clock insertion from the SW corner reaches about 460 ps against
       the 350 ps limit.
     - moderate
     - Root nets on a non-default rule, M5 wire estimate, LVT clock cells,
       budget of 85 + 180 + 85 ps.
     - clock-tree stage report, insertion-delay script
   * - DR-11
     - Gated and ungated branches built apart exceed the 80 ps skew limit.
     - moderate
     - One tree from the root, SRAM clock pins on the register tree.
     - skew script, sign-off clocks and port skew
   * - R-1
     - With centred predictions for level 0, the output row 4k + 3 needs
       collapsed level-2 row k, which is produced in the same input row
       as fused level-0 row 4k + 15 and about 45 columns later. The
       12-row level-0 ring is then short by those columns.
     - serious
     - Even rows of every level predict from the two newest completed
       coarse rows (2A - B), so no prediction waits for the pass that is
       running. The ring then holds at most 11 rows and a few columns.
     - ring occupancy assertion, ``test=workload``
   * - R-2
     - Predictions at the top of a stripe need coarse rows that do not
       exist yet, so the stores return the previous stripe, possibly of
       another head. The identity test passes while fusion leaks the old
       image.
     - serious
     - Seed rows (specification 4.4): row 0 of levels 0 to 2 and rows 0
       to 2 of level 3 have prediction 0 and pass fusion unchanged. B
       repeats A where row a - 1 does not exist. Analysis and collapse
       share the rule.
     - ``test=stripes`` (two heads, different images and settings)
   * - R-3
     - A configuration write that waits on ``ahb_hreadyout`` for a
       pending copy holds the bus for up to 1.3 ms, or forever if the
       pixel path stops or ``rst_core_n`` is held.
     - serious
     - Shadow writes never wait. A COMMIT while the copy grant is high
       gets the two-cycle ERROR response, and STATUS.PENDING is readable.
     - ``test=ahb``
   * - R-4
     - A core reset alone while software has half written a new set makes
       the core copy a mixture of the old and new sets.
     - serious
     - The committed set is loaded only by COMMIT and held while the core
       copies it. The core copies only from it.
     - ``test=core_reset``
   * - R-5
     - After a core reset in mid-stripe the input behaviour was undefined
       (hang, misplaced columns, or another head's rows taken in).
     - moderate
     - After a core reset the input stage accepts and discards pixels
       until one has TUSER set, and only that pixel starts a stripe.
     - ``test=core_reset``
   * - R-6
     - The mirrored top border is not linear, so the reduce bends a ramp
       in the first rows of every level, and the predictions carry the
       bend down to level-0 row 108. With fusion on, a vertical ramp of 2
       and 3 codes a row in luma and NIR comes out up to 31 codes off in
       rows 2 to 92 (model, 512 x 256 stripe), and up to 156 codes with
       the settings of the ramps run of the testbench.
     - moderate
     - The reduce extends the rows of every level linearly at the top and
       bottom (specification 4.2). That alone left rows 1 to 20 and 31 to
       60 up to 271 codes off with fusion on, because fusion changed the
       ramp detail of the rows predicted from one coarse row and the
       predictions below extrapolated it. Fusion now passes those
       single-row rows unchanged, as it does seed rows (specification
       4.4). Their bands are not denoised, so rows 1 and 2 of the model's
       flat-noise stripe keep about the input variance.
     - ``test=ramps`` (every row, columns 47 to 465), in the bench run of
       the sign-off command 0 codes in every row region of all three
       stripes; model testbench (every ramp row, F of the seed and
       single-row rows); reduce unit testbench at both borders
   * - R-7
     - A ``rst_core_n`` pulse between two clock edges, while an output
       beat and an input pixel are offered, left the port gate open again
       at the next edge, before the synchronized reset had cleared the
       core. One beat of the abandoned stripe reached the sink and one
       pixel was accepted and dropped, a stripe start among them.
     - moderate
     - The port gate takes the synchronized core reset in place of
       ``rst_core_n``. Its flops clear as the port falls.
     - ``test=core_reset`` (short pulse with both transfers offered)

2. Closure findings
===================

Run r05 was read against the revised limits of the specification, a 50%
derate on views that exist only at the typical corner and the die area
frozen at the RTL freeze. The findings and their fixes are listed in the
following table. Run r06 is the whole sign-off run that closes them
(see the run records).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The SRAMs have typical views only and were derated by 10%, while
       the kit's flops are 1.41 to 1.58 times slower at the slow corner
       than at the typical one, so every path at an SRAM pin was timed
       about 30% too kind. In r05 the launching bank's clock arrived
       42 ps after the capturing window register.
     - serious
     - The macros take 1.50 late and 0.50 early in both modes, and their
       setup and hold times 1.50, since an early derate of 0.50 would
       halve the hold requirement. Each SRAM clock pin now hangs on the
       tree net whose estimated arrival plus one buffer stage comes
       closest to the registers' mean. The fixed choice of two levels
       above the nearest leaf had given the banks 261 to 311 ps against
       a mean of 323 ps and a skew of 85 ps on the new netlist. The macros
       now arrive at 321 to 340 ps. The bank clock still trails the
       window register by 60 ps (late against early arrival), and the
       window read keeps 311 ps at the slow corner as a single-cycle path
       without exception. Moving the banks earlier would take from the
       hold of the macro inputs, which keep only 10 to 28 ps at the fast
       corner, so it was left.
     - sign-off slack in both modes, read-cycle excerpt with every path
       class at each SRAM pin and corner, clock check
   * - RV-2
     - The mirrored top border bent a ramp in the first rows of every
       level (design review R-6), up to 31 codes in the top 92 rows of
       every stripe, 156 codes at the ramps run's settings.
     - serious
     - As R-6. The reduce extends every level linearly at the top and
       bottom, and fusion passes the rows predicted from one coarse row
       unchanged. The side columns stay mirrored, and the stripe overlap
       keeps output columns 47 to 465 of each stripe (integration notes,
       stripe overlap). Three 4K25 heads then need 746.5 Mpixel/s of the
       block's 847.1 Mpixel/s.
     - ``test=ramps`` (every row 0 to H - 1 within one code over columns
       47 to 465), model and reduce unit testbenches
   * - RV-3
     - Four mutants survived r05, and three of them were judged
       equivalent by reading only.
     - moderate
     - Mutants 11 (``dnr_collapse_add``), 12 (``dnr_gradient``) and 109
       (``dnr_row_reader``) are proved equivalent to the RTL by formal
       runs of the mutated against the original module, each seen to find
       a real change at the same place (specification, section 11.6).
       Mutant 94, the level-1 live FIFO credit, is neither killed nor
       proved. No run found the credit binding, the FIFO peaked at 5 of 8
       entries, and a proof needs the pacing of the whole core. It stays
       open. Since commit 2c33b5f it is killed at module level by
       ``tests/unit/dnr_scheduler_credit_tb.sv``, which runs the real
       scheduler with live FIFOs and holds the credits until each FIFO
       fills. It still survives the sign-off mutants check, whose top-level
       testbenches never make the credit bind, and no proof shows that it
       cannot bind from the ports.
     - ``make mutant-proofs``, ``make mutant-proofs-fault``, sign-off
       mutants (28 of 30, 18 of 20), ``make live-credit`` (passes) and
       ``make live-credit-fault`` (fails the stuck credit with a level-1
       overrun, 9 of 8 entries)
   * - RV-4
     - The DRC deck checked 107 of the die's 532 windows in r05.
     - moderate
     - Ten draws of the deck on the GDS of r06, the whole run's and
       seeds 1 to 9, each with its own folder. They reached 328 of the
       532 windows, with no judged marker, and the markers of the rules
       that stock blocks break too are counted per rule. No fault was
       found, so the flow was not changed. The draws reach fewer new
       windows each time (105 in the first, 3 in the tenth), so the other
       204 windows stay unchecked.
     - ``make drc-draws``, ``runs/drc_draws.txt``
   * - RV-5
     - The worst paths were not recorded after closure.
     - minor
     - The ten worst setup endpoints at the slow corner and the ten worst
       hold endpoints at the fast corner of each mode, by unit, are
       written by every ``make signoff``. The run record says what limits
       them.
     - worst-path excerpt of r06
   * - RV-6
     - The pyramid depth was kept at 4 by reasoning, and the cell count
       came out 1.5 times the 50,000 estimate.
     - minor
     - The planned size in the specification (section 10.2) is corrected
       to the count of the closing synthesis, with the breakdown by unit,
       the cells of level 3 alone and an estimate of a fifth level. The
       depth stays 4.
     - size breakdown of r06
   * - RV-7
     - The flow had no ECO stage for what final timing still reports.
     - moderate
     - A scripted ECO stage on the routed database, between routing and
       finish, extracts both corners, repairs hold, setup, slew and
       capacitance, routes incrementally and writes what it changed. It
       ran in r06 and changed nothing. On a routed copy with the hold
       buffers of six paths removed (fast-corner hold -35.9 ps) it added
       23 hold buffers, rerouted 36 nets and brought the worst hold to
       +10.3 ps.
     - ``make test-eco``, ECO excerpts of r06 (``eco.txt``,
       ``eco_test.txt``)

3. Speed-grade findings
=======================

The plan for the 1.25 GHz grade (release 1.1) was reviewed against the
requirements, both sets of limits and the records of release 1.0. The
findings below estimated their slacks as the 1.0 figures less 88.8 ps on the
1.0 layout. Each finding's fix and the run or test that covers it follow.
Run r08 is the recorded run of both grades on one layout, and run r09 the
release run from a clean checkout (see the run records).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - At 800 ps the tensor products from the gradients, the gradients
       from the window and the scheduler's ``mirrored_row`` decode were
       estimated 66 to 72 ps short, and the existing registers do not sit
       where cuts would shorten them.
     - serious
     - The placed timing at 800 ps was read first. Before the placement's
       timing repair 117 endpoints fail, worst -132.6 ps at the level-1
       reader's window FIFO count, then the output FIFO count from
       ``m_axis_tready`` (-99.8 ps) and the tensor products (-77.7 ps). No
       scheduler endpoint and no SRAM pin fails. After the repair the
       placed design meets 800 ps with +11.6 ps, within the 5% aim before
       routing. The repair sized and swapped threshold voltages (RVT and
       LVT) without SLVT, and the routed layout met at sign-off, so the
       named register stages were not needed and the RTL stays as at
       release 1.0, with its latency tables.
     - ``runs/placed_paths.txt``, sign-off slack of both grades in r08
   * - SG-2
     - The shift constraints set their own 888.8 ps period and crossing
       bounds, the scan ports' budgets were a quarter of 888.8 ps, a
       configuration without the bump feed points passes the drop
       falsely, two sets of limits cannot be included in one file, and one
       output folder loses the first grade's reports.
     - serious
     - Both grades include ``signoff/ndola_dnr.common.toml`` (modes, the
       project's port entries, crossings, macros) and the bump feed
       points, each with its own limits and design description. The
       grade's ``[vars] grade`` names its clock file, read ahead of
       ``func.sdc`` and ``shift.sdc``, so both modes take the period of
       the grade. The scan ports' budgets are 25% of the period. Each
       grade's run has its own output folder, and ``make signoff`` signs
       the one GDS off under both.
     - sdc, constrained and ir items of each grade in r08
   * - SG-3
     - In a fallback, a release run that applies the release bars to both
       grades fails on the pending rows of the 1.25 GHz grade.
     - moderate
     - Not needed: both grades pass at sign-off, so the release bars apply
       to both and ``signoff/pending`` holds no row.
     - r09 with both verdicts
   * - SG-4
     - With 11% more power, VSS was estimated at 2.07% at bank 1's pins
       and VDD at 1.94% beside a halo. Measured on the 800 ps layout
       before the fix, VSS reached 2.072% at bank 1.
     - serious
     - The grid builder had left out 1,185 stacks as obstructed by the
       macro grids' halos, 1,072 of them at the row ends beside the
       macros, and every rail stack reached the M9 straps through two M8
       to M9 cuts. The macro grids now take no halo, and each stack ends
       in a full M8 to M9 array (specification, section 10.4). More cuts
       into the banks' M4 stripes were tried but the grid builder kept a
       single V5 cut on the 0.168 um M5 pad, so that lever was not used.
     - ir item of the 1.25 GHz grade with the assumed bump grid, drop
       maps (``runs/ir_vdd_1250.png``, ``runs/ir_vss_1250.png``)
   * - SG-5
     - The reset synchronizer's fan-out to the north stores' SRAM pins had
       +81.8 ps at 1.0, about -7 ps at 800 ps, with 14 to 26 ps of hold at
       the fast corner.
     - moderate
     - Every SRAM pin class is read at 800 ps. No SRAM pin fails before
       timing repair. On the routed layout the reset fan-out keeps +16.5 ps
       of setup at the level-2/3 store's data pins and +48.3 ps at its
       address pins at the slow corner, after the repair buffered it, and
       the SRAM inputs keep 12.8 to 47.8 ps of hold at the fast corner, so
       no local copy of the reset was added. The setup margin at those
       pins is the thinnest of any SRAM class.
     - SRAM path excerpt (``runs/read_cycle_paths.txt``), ``test=core_reset``
       and the four-state reset check in r08

4. Spare and ECO findings
=========================

The plan for the spare cells and the metal-only ECO of release 1.2 was
reviewed with concrete changes worked through it. The findings, what was
built for each and what covers it are listed in the following table. The
spares and the flow are described in the Ndola-DNR block specification,
section 13.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EB-1
     - The changed logic maps onto cells that no island holds. A one-bit
       register at a new AHB-Lite address maps its write decode onto AND4,
       AND5, NOR3, AO21 and AO22 cells. Built from 2-input gates, a
       13-input decode takes a dozen NAND2 and NOR2 cells, three or four
       islands' worth.
     - serious
     - The patched RTL is synthesized with every cell barred but the
       island kinds. Each changed cone is walked back to nets equal to base
       nets, which are reused, and only the gates passed are mapped. The
       islands hold five NAND2 and five NOR2 each, and AOI22 and OAI22
       take a two-term select in one cell. The mapping counts each kind
       within 35 um of the change before routing and stops when one is
       short. The trial took 23 gates on 25 spares of three islands.
     - ``make eco-synth``, ``make eco-patch`` (trial report), ``make
       test-eco-patch`` (mapping with the NAND2 spares taken away)
   * - EB-2
     - Minimum-size RVT spare gates take 89 to 100 ps at the slow corner
       into 20 um, with about 180 ps of slew. A one-gate fix on a path
       with 120 ps of slack ends near -40 ps. Past 39 um an x1 output
       exceeds the 320 ps input limit.
     - moderate
     - The spare gates are x1 LVT. The islands stand on a 27 um grid with
       further islands beside the macros and ports, so every placed cell
       is within 27.8 to 28.8 um of a spare of each kind. A spare net must
       stay under about 35 um or take a spare buffer, two of which every
       island holds. The mapping flags nets over 35 um, and the layout
       stage reports the routed length and slack of every changed net. The
       trial's seven long nets are on ``clk_fab`` and were not buffered.
     - spare report (largest distance by kind), ``make
       test-spare-report``, trial's ECO report (routed lengths, +833.9 ps
       worst setup on the changed nets)
   * - EB-3
     - A tied test enable stops the spare flops in scan shift. Kept off the
       chains, the trial's register breaks full scan.
     - moderate
     - The spare flops are stitched into the chains, 220 on chains 0 to 6
       and 4 on chain 7. Each spare clock gate has SE and its functional
       enable ENA on ``scan_en`` through buffers alone, so the spare flops
       stop in the functional mode and shift in scan. The global route
       stage's design repair may split the fan-out of ``scan_en`` between
       the two pins: at run r12 one gate (``spare_45_icg_0``) has them on
       two buffered branches, and the spare report traces each pin to the
       port. ENA is not on a TIELO cell,
       because the timer then stops the clock at the gate even with SE
       high, and the constrained check of the sign-off command found 120
       scan inputs behind spare flops timed in no mode. With ENA on
       ``scan_en`` they are timed in shift. An ECO that uses a spare flop
       moves ENA to the new enable and D to the new data. The functional
       constraints shut the spare gates, so the ECO stage repairs the hold
       of the scan links out of spare flops with ``scan_en`` free, after
       run r10 found 34 of them up to 19.8 ps short in shift at the fast
       corner. With the spares inside the chains the sign-off equivalence
       check left undecided the 119 spare flops whose output reached a
       functional flop's scan input, so the spares now form the tails of
       the chains (section 5).
     - ``make test-spare-report`` (a spare flop on no chain, a gate's SE
       off ``scan_en``), the project's constraint check, scan shift
       simulation of the base's and the trial's final netlists (8 of 8
       chains each), shift hold in run r10 (+10.1 ps at the fast corner)
   * - EB-4
     - Copying the fan-in cones of registers misses the unregistered read
       path, or copies the whole read multiplexer of a bit, about 15
       spares.
     - moderate
     - The base and patched netlists are compared by functional signatures
       of the data and clock enable of every register and of every output,
       so register and output cones alike are compared. Each changed point
       is mapped only back to the nets that equal base nets, which are
       reused. A dead base gate is tied off, never removed: the fewest of
       its inputs from live logic that hold its output constant go to an
       island TIELO net. A self-check applies the edits to the
       base netlist model and requires every register and output to match
       the patched netlist.
     - self-check of ``make eco-patch`` (trial: 2 changed points, 27 base
       nets reused, pass), ``make eco-check``, ``make test-eco-patch``
       (one gate changed)
   * - EB-5
     - A spare output pin under a held M2 wire cannot be reached.
     - minor
     - The layout stage destroys the wires of the changed nets and of every
       net with a wire or via within a spacing of a joined pin's shapes on
       M1 or M2, and routes them again. The mapping reads those nets for
       every spare pin from the base layout and takes the spares that add
       the fewest of them. A net whose pin the router still cannot reach
       loses its wire as well, up to ten nets. The trial routed 5 such
       nets again, and none after an access failure (run r15).
     - trial's ECO report (68 nets routed again, 0 router markers on
       signal nets), routing item and frozen figures of the trial's
       sign-off (75 nets rerouted, run r15)

5. Stitch order of the spare flops
==================================

The runs of release 1.2 showed that the sign-off equivalence check decides
an unused spare flop only when its output reaches nothing that the check
compares. The spare flops therefore moved to the tails of the chains, and
the ECO splices a spare that it uses into the functional part of its
chain. That plan was reviewed in one round against the scan, spare and
trial reports of run r11. The findings, what was built for each and what
covers it are listed in the following table. The stitch and the splice are
described in the Ndola-DNR block specification, sections 13.2 and 13.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EB-6
     - The splice's new links miss shift hold, and the ECO cannot add a
       buffer. Before the base's repair, links out of spare flops missed
       hold in shift at the fast corner by up to 19.8 ps, and the trial
       stage timed only the functional mode at the slow corner.
     - serious
     - The splice stage (``make eco-splice``) times the eight nearest
       functional links of the spare's chain with the spare between their
       ends, with ``scan_en`` free at both corners, and takes the nearest
       link whose three changed scan inputs all keep 12 ps, directly or
       through a free spare buffer of the island. The rejoined tail link
       keeps the delay of the link that fed the spare.
     - splice report of the trial (``build/eco_trial/reports/eco_splice.rpt``:
       +23.1, +50.8 and +20.2 ps on placement estimates), shift hold of
       the trial's whole runs in runs r12 and r13
   * - EB-7
     - The tail's last link to ``scan_out`` is a die-height net, and a
       nearest-neighbour tail holds up to 13 islands.
     - serious
     - The 55 ``clk_core`` islands are cut into seven runs of 7 or 8 from
       west to east, one a chain, and island 03 goes to chain 7. Each
       chain's functional flops climb its slab in seven strips, so the
       functional part ends at the top, and the tail is the shortest path
       from there through the chain's islands to its ``scan_out``. Links
       over 35 um get RVT BUFx2 buffers in the base (45 on the tails).
     - the scan report's tail table (``runs/scan_chains.txt``: 3,145 um of
       tail links, 45 tail buffers), the electrical check of the base at both
       grades in run r12 and of the trial at 1.125 GHz in run r13
   * - EB-8
     - Rejoining the tail neighbours can leave a long x1 net when the used
       spare is its chain's only spare in its island or the last of the
       tail.
     - moderate
     - An island's four spare flops sit consecutively in one tail. The
       mapping prefers a spare flop whose two tail neighbours sit on its
       own island, and the splice rejoins a link over 35 um through a free
       spare buffer of the island.
     - trial's splice report (spare_03_dff_0 between spare_03_dff_1 and
       spare_03_dff_3, rejoined over 1.6 um), the trial's electrical items
       in runs r12 and r13
   * - EB-9
     - A goal on rerouted nets set from the run that it judges can never
       fail.
     - moderate
     - The goal is set before the recorded runs from the trial's
       functional edits alone (68 nets as the sign-off command counts
       them, without the splice) plus 8 for the splice of the one new
       register, with the reason in the configuration's comment: 76.
     - goals of both trial configurations (73 rerouted in the trial's
       ``--only equiv,frozen,goals`` runs, and in runs r12 and r13)
   * - EB-10
     - A later ECO that frees a spare flop leaves it between two
       functional flops, and its unknown state feeds the next one's scan
       input once its gate's enable is low again.
     - moderate
     - The splice stage returns every spare flop that an edit list leaves
       unused to its chain's tail, after its island's last spare there,
       with D on the island's low tie and the gate's enable back on
       ``scan_en`` once no flop of the island is used.
     - ``make test-scan-splice`` (a spare of chain 0 spliced in and
       returned, the chains traced and shifted after each, the copy freed
       but left in place failing the trace)

