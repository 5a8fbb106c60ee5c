=====================================
r05: whole sign-off run, SIGNOFF PASS
=====================================

Commit 96ec9a0 holds the RTL of the freeze with the one change that run r04
called for (the reset select and the port gate, commit 5fa323c), and a clock
tree built from BUFx8 and larger buffers at a 45 ps slew aim. ``make
signoff`` rebuilt the layout and ran the whole configuration with 8 threads
in 50 minutes, then the project's own checks. The verdict was SIGNOFF PASS:
28 checks passed and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, record). The check lines are in ``r05_signoff.txt`` and
the read-cycle window paths of both corners in ``read_cycle_paths.txt``.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ndola_dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares r04 with this run. Timing, power and static
drop rest on the typical-only SRAM views and are estimates.

=============================== ================ ================
Figure                          r04              r05
=============================== ================ ================
verdict                         FAIL (crossings) PASS
setup slack, slow corner        +18.6 ps         +17.4 ps
hold slack, fast corner         +9.2 ps          +8.3 ps
unlisted crossings              803              0
latest clock sink / skew        352.1 / 59.7 ps  340.8 / 50.4 ps
static drop VDD / VSS           1.35% / 1.86%    1.35% / 1.87%
power, workload, typical        89.4 mW          90.2 mW
cells after synthesis / placed  74,302 / 82,355  75,328 / 84,013
utilization / SLVT share        51.2% / 0%       51.5% / 0%
coverage, lines / branches      99.4% / 99.1%    99.4% / 99.3%
mutants, all / control          28/30 / 18/20    28/30 / 18/20
=============================== ================ ================

The project's checks passed: clock insertion 340.8 ps and skew 50.4 ps with
the macro clock pins (far store 296.0 ps, top bank 290.4 ps), utilization
51.5% and no SLVT cell, the scan shift through all eight chains of the final
netlist, and the four-state reset check (30 checks). The read-cycle window
paths have +386 ps of setup and +158 ps of hold slack at the slow corner,
and +480 ps and +174 ps at the fast corner, in the project's own reports.

Not checked: DRC in the 425 windows that the deck did not draw, and LVS of
devices, for which the kit has no deck (the metal was traced to the cells'
pins). The SRAM power is their typical Liberty figure. The hold margin at
the fast corner is 8.3 ps. The four mutants that survive are listed in the
README.
