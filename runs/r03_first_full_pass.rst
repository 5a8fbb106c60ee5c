==========================================
r03: first full pass and whole sign-off run
==========================================

The design of commit ff76eb2 went through every stage once (clock tree,
global and detailed routing, fill, GDS) and ``make signoff`` ran the whole
sign-off configuration on the routed GDS with 8 threads, then the project's
clock, cell, scan and reset checks. The sign-off run took 50 minutes. Its
verdict was SIGNOFF FAIL: 27 checks passed, mutants failed, and six had
nothing to judge (frozen, antenna, rebuilt, levels, faults, record).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2920 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   SIGNOFF FAIL ndola_dnr (not signed off): 27 passed; failed: mutants

Two layout faults were found and fixed on trial layouts before this run,
each judged with ``signoff run --only`` on its own output folder. The first
supply mesh fed the bank column along one 1.6 um M9 strap from its ends,
because its M8 straps stopped at the macros, and the static drop was 24.5%
(VDD) and 22.2% (VSS) at bank 1. M8 now carries a tie over every rail and
across the macros, the M9 straps are 4 um wide, and every stack has a cut
pitch of 0.144 um. The first widening of the stacks broke the kit's M5 and
M7 width rules (6,826 and 70 markers), and a 0.12 um pitch left the two-cut
M5 pad an even number of minimum widths. The second fault was the SRAM
clock: bank 2 arrived at 353 ps, over the 350 ps limit, because the nearest
ungated leaf buffer was 83 um away. Each macro's buffer is now a BUFx12f fed
two levels above that leaf buffer.

The following table compares the placed run r02 with this run. Timing rests
on the typical-only SRAM views and is an estimate.

=============================== ================ =========================
Figure                          r02 (placed)     r03 (routed, sign-off)
=============================== ================ =========================
setup slack, slow corner        +22.1 ps (ideal) +44.5 ps
hold slack, fast corner         not timed        +8.6 ps
static drop VDD / VSS           not run          1.35% / 1.86%
routing violations              not routed       0
power, workload, typical        not run          89.8 mW (estimate)
clock insertion / skew          not built        341.7 ps / 65.3 ps
logic cells / utilization       85,138 / 46%     83,203 / 51.2%
SLVT share                      0%               0%
=============================== ================ =========================

The mutants that survived were answered with tests in commit 64edb67: the
odd-row stall bound (input stage room), a core reset pulse between two
clock edges (asynchronous clear of the second synchronizer flop), LOADED
held at 0 while CONTROL writes hold the copy off (status level reset), and
OKAY for a COMMIT right after a stripe start (copy release). The pulse test
also found a fault in the port gate (design review R-7), which that commit
fixes. Three survivors change no output by reading of the RTL, and one, a
stuck credit of the level-1 live FIFO, is not reached by any run.

Not checked here: DRC in the 425 windows that the deck did not draw, and
LVS of devices, which the kit has no deck for. The power of the SRAMs is
their typical Liberty figure.
