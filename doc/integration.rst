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

2. Clocks
=========

The block has two clocks, which are asynchronous to each other. They are
listed in the following table.

=========== ============ ============ ======= =============================================
Clock       Frequency    Period       Edge    Clocks
=========== ============ ============ ======= =============================================
clk_core    1.125 GHz    888.8 ps     west    pixel path, engine and SRAMs, enters at the
                                              south end of the west edge
clk_fab     400 MHz      2.5 ns       south   AHB-Lite slave and register file
=========== ============ ============ ======= =============================================

``clk_core`` is the pixel clock of the dual-sensor pipeline, and
``clk_fab`` is the clock of the AHB fabric that the slave sits on. Both
periods apply at the slow corner (SS, 0.63 V, 100 C). In the scan shift
mode each clock runs at 10 ns from its own port. The block has no clock
output, no divider and no generated clock.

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

Both resets must be applied at power-up, with both clocks running, for at
least two edges of each clock. After that each domain can be reset alone,
in any order and at any time. A core reset ends the stripe in progress,
and the rest of that stripe is discarded until the next TUSER pixel. A
fabric reset returns the registers to their reset values while the pixel
path runs on with its copy of the configuration. The Ndola-DNR block
specification, section 9, gives the effects in full.

After ``rst_core_n`` the core waits 15 ``clk_core`` cycles and then
copies the committed configuration set, which takes about 16 to 23 ns.
Only then does ``s_axis_tready`` rise.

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
every input. The loads are 3 fF on ``s_axis_tready``, 10 fF on the
``m_axis_*`` outputs and 5 fF on the AHB outputs and ``scan_out``.
``s_axis_tready`` and ``m_axis_tvalid`` are ANDed with ``rst_core_n`` at
the port. These two are the only outputs with a combinational path from
an input, and that path starts at ``rst_core_n``. Every other output comes
from a register.

4.2 Throughput and back-pressure
--------------------------------

With the input always valid and the sink always ready, the block accepts
64 pixels in 85 ``clk_core`` cycles on average (847 Mpixel/s). The rate
varies with the input row. Odd rows are accepted at one pixel a cycle, and
the busiest even rows at 8 pixels in 15 cycles. A source must therefore
hold pixels in a FIFO of its own or accept the stalls of
``s_axis_tready``. A 512 x 2160 stripe takes 1,474,338 cycles (1.31 ms)
from its first pixel to the end of its drain.

The output follows the input about 12 rows behind. The sink
may hold ``m_axis_tready`` low at any time and for any length. The block
then fills its 8-entry output FIFO and its fused level-0 store of 12 rows,
and lowers ``s_axis_tready``. No data is lost, and the output resumes at
one pixel a cycle when the sink is ready. Both streams follow AXI4-Stream,
and the master holds TDATA, TUSER and TLAST stable while TVALID is 1 and
TREADY is 0.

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
configuration if a new set was committed.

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
whole height and the rows need no overlap. The budget of three 4K25 heads
(3840 x 2160 at 25 frames/s each) is given in the following table. The
stripe time is the 512 x 2160 figure of the specification, section 6.2,
which includes the drain.

=================================================== ========================
Figure                                              Value
=================================================== ========================
frame pixels of the three heads                     622.08 Mpixel/s
stripes                                             9 a frame, 675 a second
processed pixels, 675 x 512 x 2160                  746.50 Mpixel/s
block throughput, 1.125 GHz x 64 / 85               847.06 Mpixel/s
margin on the throughput                            100.56 Mpixel/s (11.9%)
stripe time with the drain, 1,474,338 cycles        1.3105 ms
busy time, 675 stripes                              884.6 ms a second
margin on the time                                  115.4 ms a second (11.5%)
=================================================== ========================

A configuration copy before the stripe of another head adds about 23 ns,
or 16 us a second, which the margin covers.

5. Software sequence
====================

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

A set committed during a stripe applies from the next stripe. To make
sure that a given stripe uses a new set, commit it during the previous
stripe, or wait for PENDING to be 0 before the stripe's TUSER pixel is
offered. A stripe start that arrives within a few cycles of a commit can
still run on the old set. Every stripe runs on one whole set.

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

7. Hand-off views
=================

``make views`` writes the views that the block hands to the chip into
``build/flow/views``, from the committed files and the final layout. None
of them is committed. They are listed in the following table.

========================= ====================================================
File                      Content
========================= ====================================================
``ndola_dnr.gds``         layout of the routed block
``ndola_dnr.def``         routed layout
``ndola_dnr.v``           final netlist with the scan chains, fill and taps
``ndola_dnr.lef``         abstract: the pins, and each layer in use blocked
                          over the whole die
``ndola_dnr_slow.lib``    timing model at the slow corner (SS, 0.63 V, 100 C)
``ndola_dnr_fast.lib``    timing model at the fast corner (FF, 0.77 V, 0 C)
``ndola_dnr_slow.spef``   parasitics of the slow corner's final report
``ndola_dnr_fast.spef``   parasitics of the fast corner's final report
``ndola_dnr_func.sdc``    functional constraints as read on the layout
``ndola_dnr_shift.sdc``   shift constraints as read on the layout
``ndola_dnr_views.sdc``   functional constraints without a driving cell, from
                          which the models are written
========================= ====================================================

Each model is written in a session that has loaded its own corner's
libraries only, from the SPEF of that corner's final report. The written
constraints name the reference register of each port budget, so they need
no helper of the sign-off command.

7.1 Timing models
-----------------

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
``sdf_cond``. These two arcs hold no derate: the top must derate them as it
derates its cells, 5% late and early as in the block's own constraints,
which gives the block's flat timing.

``rst_core_n`` has a recovery arc against ``clk_core`` only. The block's
bound of one core period on it, which ignores clock latency, cannot be held
by a model, so the top must keep its own ``set_max_delay`` on that port.

7.2 Check of the views
----------------------

``make check-views`` compares each model with the flat timing of the final
layout at its corner, read by the router with the same libraries, SPEF and
constraints, and the abstract with the DEF: pin names, directions, layers
and shapes, the layers in use and the outline. Model tables are read at
zero transition, as the constraints of the views drive no port, and at the
output's load by linear interpolation. Every compared arc must agree
within 1.0 ps. ``make test-check-views`` shows that the check fails on a
model with one arc changed, an abstract with one pin moved, a model with a
line that is no Liberty and the slow model given as the fast one.

The check fails on four arcs of ``m_axis_tready``: the setup of its
falling edge and the hold of its rising edge, at both corners. Their paths
pass the ``CON`` to ``SN`` arc of full adders, which the models time
faster than flat timing does, by up to 8.2 ps on setup and 3.4 ps on hold
at the slow corner (``make check-views`` on the layout of commit
``33ae93b``). Both errors are optimistic for the top.

The SRAM macros of the kit have a typical Liberty view only. The block's
timing is analysed with a derate of 50% on the macros, and every timing
figure that rests on a macro path, the read-cycle path of the level-0
banks among them, is an estimate until slow and fast views of the macros
exist. The same holds for the block's own Liberty views.
