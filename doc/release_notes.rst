==============================
Ndola-DNR release notes
==============================

1. Release 1.0
==============

Release 1.0 of ``ndola_dnr`` is commit ``fcca79e``. It is the flat ASAP7
block of the Ndola-DNR block specification, at 1.125 GHz on ``clk_core``
and 400 MHz on ``clk_fab``, with eight SRAM macros, on a die of
185.598 x 276.480 um. ``make signoff SIGNOFF_RELEASE=1`` was run from a
clean checkout of that commit with an empty build folder. It rebuilt the
layout from the committed files and printed SIGNOFF PASS with the release
bars of the sign-off command, and the project's own checks passed. The run
is recorded in the run records as run r07.

2. Views
========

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

3. Figures
==========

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

4. Closed
=========

The release closes the specification, the RTL at full size with its
reference model, testbench, coverage and mutants, both modes' constraints,
scan, clock tree, supply mesh, routing with an ECO stage, the GDS, the
hand-off views and their check, and the analyses of the known risks
(congestion, clock branches, SRAM paths, power, static drop, test). The
design review findings DR-1 to DR-9, R-1 to R-7 and RV-1 to RV-7 are closed
as the design review states, with the exception of the open part of RV-3
below.

5. Open items and known limits
==============================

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

