==============================
Ndola-DNR integration notes
==============================

1. Block
========

``ndola_dnr`` is one flat ASAP7 hard macro. It takes the luma and NIR
stripes of the three sensor heads in turn on an AXI4-Stream slave, and
returns the fused luma on an AXI4-Stream master. A 32-bit AHB-Lite slave
holds the configuration and status. The ports are listed in the Ndola-DNR
block interface, section 1, and the function is defined in the Ndola-DNR
block specification, sections 3 to 5.

The die is 185.598 um by 276.480 um, with the core 2.16 um inside it on
every side. It holds eight SRAM macros and, in run r08, 90,332 placed
cells. One layout serves two speed grades, 1.125 GHz and 1.25 GHz on
``clk_core``, which differ only in the period of that clock.
Signals use M1 to M7 and the supply mesh M8 and M9. The pins lie on the
west, south and east edges, and the supply pins are the M9 straps.

The pin tables (section 7) and the port timing (section 8) come from run
r14, the recorded sign-off runs on the layout of commit ``b0a9fc5``. The
other figures of this document come from run r08,
the whole sign-off runs of both grades on the layout of commit ``9cb3e5a``,
which printed SIGNOFF PASS for each, and from the make targets named with
them, run on the same layout.
Release 1.1 is commit ``a7f6496``: its release run r09 rebuilt that layout
from a clean checkout and printed SIGNOFF PASS with the release bars under
both grades, with every figure equal to r08's. Release 1.0 (run r06) had
the 1.125 GHz grade only.

2. Clocks
=========

The block has two clocks, which are asynchronous to each other. They are
listed in the following table.

=========== ============ ============ ======= =============================================
Clock       Frequency    Period       Edge    Clocks
=========== ============ ============ ======= =============================================
clk_core    1.125 GHz    888.8 ps     west    pixel path, engine and SRAMs, enters at the
            or 1.25 GHz  or 800 ps            south end of the west edge
clk_fab     400 MHz      2.5 ns       south   AHB-Lite slave and register file
=========== ============ ============ ======= =============================================

``clk_core`` is the pixel clock of the dual-sensor pipeline, and
``clk_fab`` is the clock of the AHB fabric that the slave sits on. Both
periods apply at the slow corner (SS, 0.63 V, 100 C). The grade sets the
period of ``clk_core`` only. In the scan shift
mode each clock runs at 10 ns from its own port. The block has no clock
output, no divider and no generated clock.

The block's internal paths were closed with a clock uncertainty of 25 ps
on setup and 8 ps on hold, so the jitter that the SoC brings to each clock
port must stay within these. The timing models hold no uncertainty, which
the top adds (section 11.1).

2.1 Insertion delay
-------------------

Each clock has its own tree from its port. ``clk_core`` is one tree from
the SW corner, with gated and ungated branches balanced together, and
``clk_fab`` has a tree of its own. The port budgets of
section 4.1 count from the mean arrival at the block's registers, so the
top sees the insertion delay only as part of the timing models.

The insertion at the registers that face the ports is given in the
following table. The figures are late rising arrivals with the 5% late
derate on extracted parasitics, from the clock branch table of the runs
(``runs/clock_branches.txt``, ``make clock-branches``) on the layout of
run r08. They are the same in both grades.

========================== ======= ============================ ============================
Registers                  Sinks   Slow, min / mean / max (ps)  Fast, min / mean / max (ps)
========================== ======= ============================ ============================
``s_axis_*`` registers     146     287.4 / 297.2 / 303.4        188.9 / 196.0 / 200.4
``m_axis_*`` registers     27      292.9 / 293.7 / 294.5        192.5 / 193.6 / 198.7
``ahb_*`` registers        233     101.8 / 104.8 / 107.8        62.4 / 64.0 / 65.9
all ``clk_core`` sinks     21,334  278.7 / 295.3 / 310.2        177.7 / 193.3 / 212.3
all ``clk_fab`` sinks      449     101.8 / 104.8 / 108.0        61.8 / 64.2 / 66.1
========================== ======= ============================ ============================

The clock check of run r08 measured a latest ``clk_core`` sink of
310.2 ps, with the macro clock pins, and a skew of 31.5 ps against the
specification's 350 ps and 80 ps. The tree is built of SLVT buffers. Its
trunk takes 132.2 ps at the slow corner, the branches 78.5 ps and the leaf
with the macro's own buffer 99.5 ps. Release 1.0 had a latest sink of
341.4 ps with an LVT tree. The macro clock pins load the tree with the
capacitance of the typical-only SRAM views, so these figures are estimates
(section 12).

3. Resets
=========

The resets are listed in the following table.

=========== ============= ================================================================
Reset       Clock         Requirement
=========== ============= ================================================================
rst_core_n  asynchronous  asserted low at any time, released through the block's own
                          two-flop synchronizer on the second clk_core edge
rst_fab_n   clk_fab       asserted low and released synchronously to clk_fab, as HRESETn,
                          within the 1.1 ns input budget
=========== ============= ================================================================

``rst_fab_n`` passes no synchronizer in the block. Its release must
therefore meet setup and hold at the ``clk_fab`` registers like any other
AHB input. An asynchronous release is not allowed.

3.1 Power-up
------------

The block is brought up by the following steps.

1. Hold ``test_mode`` and ``scan_en`` at 0, and start both clocks.
2. Assert ``rst_core_n`` and ``rst_fab_n`` together, and hold both low for
   at least two edges of each clock.
3. Release ``rst_fab_n`` on a ``clk_fab`` edge, and then ``rst_core_n``
   at any time. This is the order that the top-level testbench runs at
   power-up.
4. The core waits 15 ``clk_core`` cycles after its release and then copies
   the committed configuration set (the reset values unless a COMMIT was
   made), which takes about 16 to 23 ns. The copy needs the fabric side
   out of reset.
5. ``s_axis_tready`` rises. The block now accepts a stripe start under the
   reset values, or under a set committed as section 5.2 describes.

The core-side synchronizers of the copy grant and the new mark have no
reset. They take their value from the fabric side within two ``clk_core``
edges of an applied ``rst_fab_n``, which step 2 covers.

3.2 Reset of one domain
-----------------------

After power-up each domain can be reset alone, in any order and at any
time. A core reset ends the stripe in progress, and the rest of that
stripe is discarded until the next TUSER pixel. ``s_axis_tready`` and
``m_axis_tvalid`` fall as ``rst_core_n`` falls, so no transfer completes
in that cycle. After the release the core copies the committed set again
as in step 4 above. A fabric reset returns the registers to their reset
values while the pixel path runs on with its copy of the configuration.
The Ndola-DNR block specification, section 9, gives the effects in full.

4. Pixel interfaces
===================

4.1 Budgets
-----------

Both pixel streams are on ``clk_core`` and the AHB-Lite slave is on
``clk_fab``. Each interface has the external delay in the following table,
which is the part of the period taken outside the block. It is measured
from the mean clock arrival at the block's registers, and the block meets
the rest of the period.

=============== ======= ========= ============== ==================================
Interface       Edge    Clock     External delay Neighbour
=============== ======= ========= ============== ==================================
s_axis_*        west    clk_core  310 ps         alignment stage, adjacent
m_axis_*        east    clk_core  445 ps         tone mapping, across the die
ahb_*           south   clk_fab   1.1 ns         AHB-Lite fabric
rst_fab_n       south   clk_fab   1.1 ns         fabric reset
=============== ======= ========= ============== ==================================

The budgets hold for inputs and outputs alike, with a BUFx2 driver on
every input, and keep their values in picoseconds in both grades, since the
neighbours' delays do not scale with the clock. The loads are 3 fF on ``s_axis_tready``, 10 fF on the
``m_axis_*`` outputs and 5 fF on the AHB outputs and ``scan_out``.
``s_axis_tready`` and ``m_axis_tvalid`` are ANDed at the port with the
second flop of the core reset synchronizer, whose asynchronous clear gives
them the only path from an input to an output. That path starts at
``rst_core_n`` and is bounded to one ``clk_core`` period less the output's
external delay. Every other output comes from a register. The slack that
the layout leaves at each budget is given in section 8.

4.2 Throughput and back-pressure
--------------------------------

With the input always valid and the sink always ready, the block accepts
64 pixels in 85 ``clk_core`` cycles on average (847 Mpixel/s at 1.125 GHz,
941 Mpixel/s at 1.25 GHz). The rate
varies with the input row. From row 7 on, odd input rows stall briefly
inside the row and take 519 to 529 cycles for their 512 pixels. Rows 1, 3
and 5 take 512. The busiest even rows are accepted at 8 pixels in 15
cycles. A source must therefore hold pixels in a FIFO of its
own or accept the stalls of ``s_axis_tready``. A 512 x 2160 stripe takes 1,474,338 cycles (1.31 ms at 1.125 GHz, 1.18 ms at 1.25 GHz)
from its first pixel to the end of its drain.

The output follows the input about 12 rows behind. The sink
may hold ``m_axis_tready`` low at any time and for any length. The block
then fills its 8-entry output FIFO and its fused level-0 store of 12 rows,
and lowers ``s_axis_tready``. No data is lost. When the sink is ready
again, the output runs at one pixel a cycle while the block holds output
rows that need no further input rows, and then follows the input. Both
streams follow AXI4-Stream, and the master holds TDATA, TUSER and TLAST
stable while TVALID is 1 and TREADY is 0.

4.3 Stripe framing and drain
----------------------------

A stripe starts with a pixel whose TUSER is set and has exactly the
configured number of rows of 512 pixels, each ending with TLAST. While
the block waits for a stripe start it accepts and discards pixels whose
TUSER is 0. Framing errors set LINE_ERROR and never move the raster.

After the last input pixel of a stripe the block holds ``s_axis_tready``
low while it runs the mirrored bottom rows and writes the last output
rows. This drain lasts 6,756 cycles for a 512 x 2160 stripe. The next
stripe's TUSER pixel is accepted after the drain, and after a copy of the
configuration if a new set was committed in time (section 5.2).

4.4 Stripe overlap
------------------

The block mirrors the left and right sides of every stripe, so its output
columns 0 to 46 and 466 to 511 depend on the sides (the Ndola-DNR block
specification, section 5.3). The mirror bends the first two and
the last coarse column of every level, and the filters of each finer level
carry the bend about twice as far. A frame wider than 512 columns is
therefore processed as overlapping stripes, and every output column is
taken from a stripe that holds it among its columns 47 to 465. At the
frame's own left and right edges the mirror is the intended border, so the
first stripe is kept from its column 0 and the last up to its column 511.

Stripes must start on frame columns that are a multiple of 16. Every level
of every stripe then samples the same frame positions, the stripes agree
exactly wherever two of them keep a column, and no seam is left. The
largest such step that leaves no gap between the kept columns is 416
columns, an overlap of 96 columns. A frame of 3840 columns takes nine
stripes, which start at columns 0, 416 and so on up to 3328, so that the
last one ends on the frame's last column. The columns kept from each
stripe are given in the following table.

=========== ======================= ===================== ===============
Stripe      Frame columns           Stripe columns kept   Columns kept
=========== ======================= ===================== ===============
0           0 to 511                0 to 462              463
k = 1 to 7  416 k to 416 k + 511    47 to 462             416 each
8           3328 to 3839            47 to 511             465
frame                                                     3840
=========== ======================= ===================== ===============

A frame height of 2160 rows is a multiple of 16, so each stripe holds the
whole height and the rows need no overlap. The budgets of three 4K25 heads
(3840 x 2160 at 25 frames/s each) at 1.125 GHz and of three 4K30 heads at
1.25 GHz are given in the following table. The stripe time is the
512 x 2160 figure of the specification, section 6.2, which includes the
drain.

=============================================== ======================== ========================
Figure                                          Three 4K25, 1.125 GHz    Three 4K30, 1.25 GHz
=============================================== ======================== ========================
frame pixels of the three heads                 622.08 Mpixel/s          746.50 Mpixel/s
stripes                                         9 a frame, 675 a second  9 a frame, 810 a second
processed pixels, stripes x 512 x 2160          746.50 Mpixel/s          895.80 Mpixel/s
block throughput, clock x 64 / 85               847.06 Mpixel/s          941.18 Mpixel/s
margin on the throughput                        100.56 Mpixel/s (11.9%)  45.38 Mpixel/s (4.8%)
stripe time with the drain, 1,474,338 cycles    1.3105 ms                1.1795 ms
busy time                                       884.6 ms a second        955.4 ms a second
margin on the time                              115.4 ms a second        44.6 ms a second
                                                (11.5%)                  (4.5%)
=============================================== ======================== ========================

A configuration copy before the stripe of another head adds about 23 ns at
1.125 GHz and 21 ns at 1.25 GHz, or 16 and 17 us a second, which the
margins cover.

5. Registers and software sequence
==================================

5.1 Registers
-------------

The register file is on ``clk_fab`` and takes 32-bit aligned word
transfers only. It holds the registers in the following table. The
Ndola-DNR block interface, section 3, gives the fields, reset values and
ERROR cases, and section 4 gives the rules of the commit and the copy.

======= ================ ====== =====================================================
Offset  Name             Access Use
======= ================ ====== =====================================================
0x000   ID               RO     block identifier and version (0x4E440102)
0x004   CONTROL          WO     COMMIT of the shadow set
0x008   STATUS           RO/W1C PENDING, LOADED, ACTIVE and the sticky LINE_ERROR,
                                STRIPE_DONE and COMMIT_ERROR
0x00C   STRIPE_COUNT     RO     stripes completed since ``rst_fab_n``
0x010   GEOMETRY         RW     stripe height in rows, a multiple of 16
0x014   FUSION_ENABLE    RW     fusion enable of levels 0 to 3
0x020   THRESHOLD0 to 3  RW     threshold of each level, in 1/16 code
0x030   ENERGY_TABLE0    RW     16 energy weights, four a register, 128 is unity
        to 3
======= ================ ====== =====================================================

A transfer to any other offset, or with an HSIZE other than 2, gets the
ERROR response and changes nothing. The registers from GEOMETRY to
ENERGY_TABLE3 form the shadow set.

5.2 Software sequence
---------------------

The configuration is written into the shadow registers, which take effect
only through a commit. A set is programmed by the following steps.

1. Write GEOMETRY, FUSION_ENABLE, THRESHOLD0 to THRESHOLD3 and
   ENERGY_TABLE0 to ENERGY_TABLE3 in any order. These writes never wait
   and can be made at any time, also during a stripe.
2. Write 1 to CONTROL. An OKAY response commits the whole shadow set at
   once and sets STATUS.PENDING.
3. If the write gets the ERROR response, a copy is running and nothing has
   changed. STATUS.COMMIT_ERROR is set. Clear it by writing 0x400 to
   STATUS and write 1 to CONTROL again.
4. The core copies the committed set before the next stripe start, and
   PENDING returns to 0. The set is used from that stripe on.

A set committed during a stripe, before its last input pixel, applies from
the next stripe. To make sure that a set committed later applies to a given
stripe, wait for PENDING to be 0 before the stripe's TUSER pixel is
offered. A TUSER pixel taken less than four ``clk_core`` cycles after the
``clk_fab`` edge that ends the COMMIT's data phase can still start its
stripe on the old set, and a later one waits for the copy. Every stripe
runs on one whole set.

STATUS.STRIPE_DONE and STRIPE_COUNT report finished stripes, and ACTIVE
shows a stripe in progress. LOADED and ACTIVE lag the core by two to three
``clk_fab`` cycles. Sticky bits are cleared by writing 1 to them. Every
AHB transfer completes within two ``clk_fab`` cycles, whatever the pixel
path or ``rst_core_n`` does.

6. Scan
=======

The test ports set the modes in the following table.

=========== =========== ========= ====================================================
Mode        test_mode   scan_en   Use
=========== =========== ========= ====================================================
functional  0           0         tied by the SoC in operation
shift       1           1         both clocks at 10 ns, both resets held inactive
capture     1           0         the core registers take their reset from the
                                  rst_core_n port, bypassing the synchronizer
=========== =========== ========= ====================================================

There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains
0 to 6 shift on ``clk_core`` and chain 7 on ``clk_fab``, so no chain
crosses a clock domain. The two flops of the core reset synchronizer are
not on a chain. Each scan flop inverts, so the parity of each chain must
be taken from the delivered netlist. In shift the tester has 40% of the
period on each side of the scan ports.

Each chain ends with a tail of spare flops, after its last functional
flop, as the following table gives. The spare flops hold no function and
shift like any other flop. A metal-only ECO that uses a spare flop moves it
from the tail into the functional part of its chain, so the order of a
chain's flops changes with the revision but its length does not.

========= ============ ============ ===========
Chain     Length       Functional   Tail
========= ============ ============ ===========
0         3,077        3,049        28
1, 2      3,078 each   3,046 each   32 each
3         3,077        3,045        32
4 to 6    3,078 each   3,046 each   32 each
7         453          449          4
========= ============ ============ ===========

7. Pins
=======

Every signal pin is a small rectangle that touches the die edge. The west
and east pins are on M4 and the south pins on M5, and the north edge has
no pin. The top connects each pin at the die edge on the pin's own layer.
``clk_core`` and ``rst_core_n`` sit in the lowest 2 um of the core on the
west edge, the scan ports at the west end of the south edge, and the AHB
ports with ``clk_fab`` and ``rst_fab_n`` east of them.

The pin positions depend on the placement and can move when the layout is
rebuilt, so the tables are generated from the routed DEF by
``make pin-map``. Those below are from the layout of run r14.

.. include:: pin_map.rst
   :end-before: .. supply-pins

8. Port timing
==============

The worst slack at each port budget of the functional mode is given in
the following table for both grades (``make port-slack SLACK_GRADE=1125``
and ``SLACK_GRADE=1250`` on the layout of run r14, recorded in
``runs/port_slack.txt`` and ``runs/port_slack_1250.txt``). Setup is timed
at the slow corner and hold at the fast corner, each on its own extracted
parasitics with the grade's functional constraints. Inputs are timed from
the port and outputs to it. Hold does not depend on the grade.

================ ========= ==================== ============ ============ ============
Group            Clock     Budget               Setup,       Setup,       Hold, fast
                                                1.125 GHz    1.25 GHz
================ ========= ==================== ============ ============ ============
s_axis_* in      clk_core  310 ps               +117.0 ps    +28.2 ps     +27.8 ps
s_axis_* out     clk_core  310 ps               +142.8 ps    +54.0 ps     +83.3 ps
m_axis_* in      clk_core  445 ps               +106.3 ps    +17.5 ps     +32.1 ps
m_axis_* out     clk_core  445 ps               +138.6 ps    +49.8 ps     +36.5 ps
ahb_* in         clk_fab   1.1 ns               +865.6 ps    +865.6 ps    +17.7 ps
ahb_* out        clk_fab   1.1 ns               +1183.4 ps   +1183.4 ps   +46.9 ps
scan_in          both      a quarter period     +384.6 ps    +318.0 ps    +21.9 ps
rst_fab_n        clk_fab   1.1 ns               +924.2 ps    +924.2 ps    +29.6 ps
rst_core_n       none      one core period      +138.6 ps    +49.8 ps     no check
================ ========= ==================== ============ ============ ============

No path of these groups starts or ends at an SRAM pin. The scan ports carry
nothing in the functional mode and get a quarter of their clock's period
there (222.2 ps on ``clk_core`` at 1.125 GHz and 200 ps at 1.25 GHz, 625 ps
on ``clk_fab`` for chain 7). Each chain ends on a spare flop whose clock gate
stops in that mode, so ``scan_out`` has no functional path and is timed in
the shift mode alone.
``rst_core_n`` is bounded to one ``clk_core`` period without clock latency
and has no hold check, since its release passes the synchronizer.

The assertion of ``rst_core_n`` reaches ``s_axis_tready`` and
``m_axis_tvalid`` through the asynchronous clear of the synchronizer's
second flop, and the timing follows that clear. Its worst path ends at
``m_axis_tvalid``, in the ``m_axis_*`` out row above, with 355 ps of the
period at 1.25 GHz once the 445 ps budget is taken. At the fast corner the
same path keeps +278.1 ps at 1.125 GHz and +189.3 ps at 1.25 GHz. The timing
models (``make views``) hold it as a combinational arc from ``rst_core_n``
to each of the two outputs.

In run r08 the whole block has +100.8 ps of setup slack at the slow corner
in the 1.125 GHz grade and +12.0 ps in the 1.25 GHz grade, and +9.8 ps of
hold slack at the fast corner in both. The worst setup path of the faster
grade is the ``m_axis_tready`` input above, which has 355 ps inside the
block at 800 ps. These block figures include the SRAM
paths and are estimates (section 12). The port slacks above meet no SRAM
pin.

9. Supply
=========

9.1 Mesh and straps
-------------------

The supply mesh has the layers in the following table, set in the
floorplan script. VSS is the rail on the core's south edge.

======= ============ =========== =========== ===============================================
Layer   Shape        Width       Pitch       Position
======= ============ =========== =========== ===============================================
M1, M2  rails        0.018 um    0.27 um     on every row boundary, nets alternating
M8      ties         0.216 um    0.27 um     over every rail, of the rail's own net, across
                                             the core and over the macros
M9      straps       4.0 um      10.8 um     vertical, the first 2.7 um east of the core's
                                 a net       west edge (VSS), VDD 5.4 um further east
======= ============ =========== =========== ===============================================

Every crossing of an M9 strap with a rail of its own net has a via stack
two cuts wide, including the row ends beside the macros, and the M8 ties
reach the straps through full arrays of M8 to M9 cuts. The M9 straps are
the block's only supply pins.

.. include:: pin_map.rst
   :start-after: .. supply-pins
   :end-before: .. macros

The top feeds the block only through these straps, from the Pad layer
above M9 by V9 cuts. It draws no wire of its own on M8 or M9 over the
block. The M8 ties cover 80% of M8 over the core, and the straps of both
nets 74% of M9.

9.2 Bumps
---------

The static drop of the block was analysed with the bumps in the following
table, in block coordinates and for every i that keeps the centre on the
die. The SoC must provide this grid or a denser one.
Each bump feeds the M9 straps of its own net that lie under its pad, at
points 2 um apart along each strap, never along a whole strap.

======= ======================== ======== ============ ===========================
Net     Bump centres (um)        Pad      Bump sites   Feed points on M9
======= ======================== ======== ============ ===========================
VDD     x, y = 25 + 50 i         16 um    24           294
VSS     x, y = 50 + 50 i         16 um    15           180
======= ======================== ======== ============ ===========================

With this grid run r08 gave a static drop of 1.27% on VDD and 1.55% on VSS
at 1.125 GHz, and 1.41% and 1.72% at 1.25 GHz, against the specification's
limit of 2% per rail. Release 1.0 had 1.75% and 1.87% at 1.125 GHz. The drop rests on
the SRAM power of the typical views and the specification's fixed macro
power, so it is an estimate. The nearest VSS bumps stand about 30 um east
of the west bank column, which sets the VSS figure.

The feed points are those of the sign-off configuration
(``signoff/ndola_dnr.bumps.toml``, written from the floorplan by ``make
bumps``). The SoC's bump map must put a bump of each net at least as close
to every point of the block as this grid does, on the straps of its own
net. A different bump map needs a new static drop analysis with its own
feed points before the block can be signed off in the chip. The VDD row at
y = 275 um has pads that reach past the north edge of the die, and feeds
only the last 7 um of the straps.

10. Layers and keep-outs
========================

The block routes its signals on M1 to M7. M1 serves pin access only, and
the clock trunks use M6 and M7 with double width and spacing. M7 is
therefore the top signal layer of the block, and the supply takes M8 and
M9. The abstract of the hand-off views blocks each of these layers over
the whole die.

The top must keep the following clear over the block:

- every signal and clock route on M1 to M7, since the block's own routes
  may take any track there,
- every wire on M8, where the block's ties run,
- every wire on M9, where the straps run. The bumps reach the straps from
  the Pad layer through V9 cuts (section 9.1).

Inside the block, rows stop 1.08 um short of every macro, and a soft
placement blockage 4.32 um wide runs along the pin edge of each macro to
hold the hold buffers of the SRAM inputs.

.. include:: pin_map.rst
   :start-after: .. macros

11. Hand-off views
==================

``make views`` writes the views that the block hands to the chip into
``build/flow/views``, from the committed files and the final layout. The
abstract and the two timing models of the release are also committed under
``views/``, and each grade's sign-off configuration compares them with the
ones just built. The views are listed in the following table.

============================== ===============================================
File                           Content
============================== ===============================================
``ndola_dnr.gds``              layout of the routed block
``ndola_dnr.def``              routed layout
``ndola_dnr.v``                final netlist with the scan chains, fill and taps
``ndola_dnr.lef``              abstract: the pins, and each layer in use
                               blocked over the whole die
``ndola_dnr_slow.lib``         timing model at the slow corner (SS, 0.63 V,
                               100 C)
``ndola_dnr_fast.lib``         timing model at the fast corner (FF, 0.77 V,
                               0 C)
``ndola_dnr_slow.spef``        parasitics of the slow corner's final report
``ndola_dnr_fast.spef``        parasitics of the fast corner's final report
``ndola_dnr_func_1125.sdc``    functional constraints of the 1.125 GHz grade
                               as read on the layout
``ndola_dnr_shift_1125.sdc``   shift constraints of the 1.125 GHz grade
``ndola_dnr_func_1250.sdc``    functional constraints of the 1.25 GHz grade
``ndola_dnr_shift_1250.sdc``   shift constraints of the 1.25 GHz grade
``ndola_dnr_views_1250.sdc``   functional constraints of the 1.25 GHz grade
                               without a driving cell, from which the models
                               are written
============================== ===============================================

Each model is written in a session that has loaded its own corner's
libraries only, from the SPEF of that corner's final report. The written
constraints name the reference register of each port budget, so they need
no helper of the sign-off command.

11.1 Timing models
------------------

The arcs of a model count from the rising clock edge at the block's clock
port and hold no clock uncertainty, which the top adds. They are listed in
the following table.

=============== ============================== ======================================
Arc             Pins                           Tables
=============== ============================== ======================================
setup, hold     inputs, against ``clk_core``   clock and input transition at the
                or ``clk_fab``                 ports
clock to output outputs, from the rising edge  clock transition and the total load
                of their clock                 (pin capacitance and external load)
=============== ============================== ======================================

The setup and hold arcs hold the block's derates. Each output has a late
and an early clock-to-output arc, the early one in the group with an
``sdf_cond``. These two arcs hold no derate, so the top must derate them as
it derates its cells, 5% late and early as in the block's own constraints,
which gives the block's flat timing.

``rst_core_n`` has a recovery arc against ``clk_core`` and a combinational
arc to each of ``s_axis_tready`` and ``m_axis_tvalid``, through the
synchronizer's clear. The block's bound of one core period on it, which
ignores clock latency, cannot be held by a model, so the top must keep its
own ``set_max_delay`` on that port.

11.2 Check of the views
-----------------------

``make check-views`` compares each model with the flat timing of the final
layout at its corner, read by the router with the same libraries, SPEF and
constraints, and the abstract with the DEF: pin names, directions, layers
and shapes, the layers in use and the outline. Model tables are read at
zero transition, as the constraints of the views drive no port, and at the
output's load by linear interpolation. Every compared arc must agree
within 1.0 ps. ``make test-check-views`` shows that the check fails on a
model with one arc changed, an abstract with one pin moved, a model with a
line that is no Liberty and the slow model given as the fast one.

The model writer follows no path through a cell's arc from one output to
another, such as ``CON`` to ``SN`` of the full and half adders, which flat
timing follows. On an earlier netlist, of commit ``33ae93b``, the check
failed on four arcs of ``m_axis_tready`` for that reason (up to 8.2 ps),
and on the layout of release 1.1 on the hold of ``s_axis_tvalid`` (3.6 ps
short at both corners). The step that writes the models therefore times
each input's setup and hold through those arcs in the model's own frame
and raises the model's table where such a path binds harder. Only the hold
of ``s_axis_tvalid`` was raised. The raised arc is timed by the same timer
as the check, so on that arc the check is not independent of the repair,
and clock-to-output arcs are not repaired. None of them passes such an arc
on this layout, and the check compares every one.

On the layout of run r08 every compared arc agrees within 1.0 ps under the
constraints of both grades (601 arcs a corner, largest difference 0.63 ps),
and the abstract equals the DEF (``make check-views``, a step of ``make
signoff`` for each grade). The models hold no period, so the same two
serve both grades.

12. Typical-only SRAM views
===========================

The SRAM macros of the kit have a typical Liberty view only. Both corners
use it, with the macros' delays derated by 1.50 late and 0.50 early and
their setup and hold times by 1.50, because the kit's flops are about 1.5
times slower at the slow corner than at the typical one. The figures in
the following table rest on that view and are estimates until slow and
fast views of the macros exist.

=============================== ======================================== =====================================
Figure                          Value                                    Source
=============================== ======================================== =====================================
read-cycle window paths, slow   +229.2 ps setup at 800 ps, +101.5 ps     run r08, ``runs/read_cycle_paths.txt``
                                hold
read-cycle window paths, fast   +309.8 ps setup, +104.6 ps hold          run r08, ``runs/read_cycle_paths.txt``
other SRAM pin paths, worst     +16.5 ps setup at 800 ps (slow), +12.8   run r08, ``runs/read_cycle_paths.txt``
                                ps hold (fast)
workload power, 1.125 GHz       91.5 mW at the typical corner, of which  run r08
                                28.0 mW is the specification's fixed
                                macro power
workload power, 1.25 GHz        101.4 mW at the typical corner, of which run r08
                                31.1 mW is the specification's fixed
                                macro power
static drop, 1.125 GHz          1.27% VDD, 1.55% VSS                     run r08
static drop, 1.25 GHz           1.41% VDD, 1.72% VSS                     run r08
block slack, 1.125 GHz          +100.8 ps setup (slow), +9.8 ps hold     run r08
                                (fast)
block slack, 1.25 GHz           +12.0 ps setup (slow), +9.8 ps hold      run r08
                                (fast)
=============================== ======================================== =====================================

The SRAM paths of the excerpt are timed at 800 ps only. The paths and
clock arrivals are the same at 888.8 ps, so each of their setup slacks is
larger there by the 88.8 ps of period.

No port path starts or ends at an SRAM pin (section 8), so the block's
timing models do not depend on the SRAM views.

13. Metal-only ECO
==================

13.1 Layers
-----------

The block carries spare-cell islands and a revision field, so that a later
change of its logic can be made in the metal and via layers alone (Ndola-DNR
block specification, section 13). A metal-only ECO rewires the signal routes
on M1 to M7 and the vias between them. Every cell, fill and tap cell stays
in its place and keeps its own layers, and the supply mesh on M8 and M9 and
every pin stay as they are. No cell is added, moved, resized or removed. The
abstract (``ndola_dnr.lef``) and its pins are therefore unchanged, and the
top needs no new floorplan, no new keep-out and no new supply connection.

The sign-off configuration of an ECO layout compares the base layers, the
pins and the outline with the DEF of the released layout and allows no added
cell.

13.2 Procedure
--------------

A metal-only ECO of the block runs by the following steps.

1. The change is written as a patch of the RTL and one of the testbench
   against the released sources, with a new value of the revision field.
2. The patched RTL is synthesized onto the kinds of cell that the islands
   hold, and its netlist is compared with the released layout netlist by
   the functional signatures of every register and output.
3. The changed gates are mapped onto free spares, base nets that are
   unchanged are reused, and dead gates are tied off. Of the spares in
   reach, each gate takes the one that adds the fewest rerouted nets (the
   island's TIELO nets and the routed nets over its pins), and of those
   the nearest. A self-check applies the edit list to the released
   netlist and requires every register and output to match the patched
   netlist.
4. Each spare flop that the change uses is spliced out of its chain's
   tail into the functional part of the chain, at the nearest link that
   keeps shift hold, and a spare flop that it frees goes back to the tail.
   These scan edits join the edit list.
5. The edit list is applied to the released final database. Only the
   changed nets and the nets whose wires cover a joined pin are routed
   again.
6. The GDS, DEF, netlist, parasitics and timing models are written from the
   edited layout, and the layout is signed off under both grades.

On the side of the top, the new views replace the old ones, and the chip is
timed again with the new models and checked again with the new GDS and
netlist. The floorplan, the routing over the block and the bump map of the
top do not change.

The flow was run on a trial change that is never part of a release (STATUS
bit 11, COMMIT_DONE). It used 25 spares of three islands with 177 edits,
spliced its new register's spare flop into chain 7 with 6 more, and its
layout stage routed 68 nets again in 7 s, as given in the Ndola-DNR block
specification, section 13.5. The sign-off command kept base_layers, pins
and outline on it with no cell added and 75 nets rerouted against the
limit of 76, and printed SIGNOFF PASS with 29 checks at both grades (run
r15).

13.3 Returned views
-------------------

An ECO release returns the views in the following table.

============================== ===============================================
File                           After a metal-only ECO
============================== ===============================================
``ndola_dnr.gds``              new, metal and via layers changed
``ndola_dnr.def``              new, routes of the changed nets
``ndola_dnr.v``                new, spare cells connected, dead gates tied off
``ndola_dnr_slow.lib``,        rebuilt from the new routing
``ndola_dnr_fast.lib``
``ndola_dnr_slow.spef``,       rebuilt from the new routing
``ndola_dnr_fast.spef``
``ndola_dnr.lef``              unchanged, pins and outline compared with
                               the released DEF at sign-off
============================== ===============================================

13.4 Revision field
-------------------

ID[15:0] holds the revision of the block and reads 0x0102 in release 1.2.
Each bit is driven by one cell of a pair of tie cells, a TIEHI and a TIELO,
that stand side by side near the AHB-Lite slave. A metal-only revision moves
the net of a bit from one cell of its pair to the other, so the field
changes with the metal alone. Software can read ID to tell the metal
revisions of the block apart.

13.5 Spare map
--------------

The block holds 56 islands of 28 spare cells, 1,568 cells in all, on a grid
of 27 um pitch with further islands beside the macros and the port groups.
The islands by row of the grid are given in the following table, from the
spare report of the layout of run r13, whose islands stand where run r10
placed them. The spare report and
picture of the release layout are ``runs/spares.txt`` and
``runs/spares.png``.

=============== ============== ===================================================
Row (y, um)     Islands        Clock
=============== ============== ===================================================
14.6            00 to 05       ``clk_core``, but 03 at x = 92.8 um on ``clk_fab``
39.1 to 48.6    06 to 13       ``clk_core``
64.0 to 73.4    14 to 19       ``clk_core``
88.8            20 to 24       ``clk_core``
113.4           25 to 29       ``clk_core``
138.2           30 to 34       ``clk_core``
163.1           35 to 39       ``clk_core``
187.7 to 202.5  40 to 43       ``clk_core``
212.5 to 232.2  44 to 47       ``clk_core``
237.3           48 to 51       ``clk_core``
261.9           52 to 55       ``clk_core``
=============== ============== ===================================================

Island 03 stands beside the AHB-Lite slave and is the only island on
``clk_fab``. The islands cover every placed cell within 27.8 to 28.8 um,
depending on the kind.

14. Open items
==============

The items in the following list are open.

- A mutant that holds the credit of the level-1 live FIFO at 1
  (``dnr_scheduler``) is killed at module level by ``make live-credit``,
  but survives the sign-off mutants check, whose top-level testbench never
  makes the credit bind. That it cannot bind from the ports is not proved.
- The SRAMs have typical views only, so every timing, power and drop figure
  at their pins is an estimate.
- The DRC deck of the sign-off command runs on a sample of windows. Ten
  draws on the GDS of run r06 (the whole run's and seeds 1 to 9) reached
  328 of the die's 532 windows with no judged marker, counted by the 10 um
  tile of each window (``runs/drc_draws.txt``). Ten draws on the GDS of
  release 1.1 (run r09's and seeds 1 to 9) reached 354 of the deck's 532
  windows with no judged marker and left 178 never drawn
  (``runs/drc_draws_r09.txt``). Of those 178, 59 hold standard cells, 34
  lie inside an SRAM macro, 29 hold only fill, decap and tap cells, and 56
  hold only SRAM edges, SRAM pins and the die edge. The kit has no
  device-level LVS deck, so LVS traces metal to the cells' pins only.
- The IR analysis is fed at an assumed bump grid (each rail every 50 um,
  16 um pads) until the SoC gives its bump map.
- The cell count is 1.6 times the first estimate of 50,000 (79,076 after
  synthesis at 800 ps), and the
  workload power is above the plan's first 58 to 78 mW. The specification's
  planned size and power are corrected to the measured figures.
- The 1.25 GHz grade has +12.0 ps of setup slack at the slow corner, on the
  ``m_axis_tready`` input, and the reset fan-out to the level-2/3 store's
  data pins keeps +16.5 ps. Hold at the fast corner is +9.8 ps in both
  grades.
- Rows 1 and 2 of every level (rows 3 and 4 of level 3) pass fusion
  unchanged, so their bands are not denoised, and each stripe keeps output
  columns 47 to 465 only (section 4.4).
- Fault coverage of the scan chains is not measured, since no test-pattern
  generator is installed, and capture mode is not timed.
