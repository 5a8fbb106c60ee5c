=====================================================
r06: closure under the revised limits, SIGNOFF PASS
=====================================================

Commit 2e9c896 takes the revised limits of the specification (a 50% derate
on the typical-only SRAM views and the die area frozen as a goal), the
linear reduce border and the single-row fusion rule of design review R-6,
the SRAM clock pins hung by estimated arrival, and the ECO stage. ``make
signoff SIGNOFF_RECORD=1`` ran the whole configuration with 8 threads in 69
minutes, then the project's own checks. The verdict was SIGNOFF PASS: 28
checks passed and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, record). The check lines are in ``r06_signoff.txt``.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ndola_dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first start of this run was lost when the build disk filled up with
copies of trial layouts, which left the static drop check without its
voltage file. The trial copies were removed and the run was started again
on the same layout.

The following table compares r05 with this run. Timing, power and static
drop rest on the typical-only SRAM views and are estimates.

=============================== ================ ================
Figure                          r05              r06
=============================== ================ ================
verdict                         PASS             PASS
SRAM derate, late / early       1.10 / 0.90      1.50 / 0.50
setup slack, slow corner        +17.4 ps         +11.9 ps
hold slack, fast corner         +8.3 ps          +7.3 ps
window read paths, slow / fast  +386 / +480 ps   +311 / +394 ps
latest clock sink / skew        340.8 / 50.4 ps  341.4 / 36.8 ps
macro clock pins                290 to 311 ps    321 to 340 ps
static drop VDD / VSS           1.35% / 1.87%    1.75% / 1.87%
power, workload, typical        90.2 mW          90.7 mW
cells after synthesis / placed  75,328 / 84,013  76,900 / 87,054
utilization / SLVT share        51.5% / 0%       52.1% / 0%
coverage, lines / branches      99.4% / 99.3%    99.4% / 99.3%
mutants, all / control          28/30 / 18/20    28/30 / 18/20
=============================== ================ ================

The project's checks passed: clock insertion 341.4 ps and skew 36.8 ps with
the macro clock pins (far store 337.4 ps, top bank 325.7 ps), utilization
52.1% and no SLVT cell, the scan shift through all eight chains of the final
netlist, the four-state reset check (30 checks), and the check of the
hand-off views (601 arcs a corner within 1.0 ps, abstract equal to the DEF).
The ECO stage found no failing check on the routed database and passed it
on unchanged (``eco.txt``).

Cause and fix of each change are in the design review, findings RV-1 to
RV-7. Two of them decided this run. With the SRAMs derated 1.50 late, the
paths at their pins lost about 90 ps but kept at least 81 ps of setup slack
at the slow corner (``read_cycle_paths.txt``). The new netlist then gave
the banks clock arrivals of 261 to 311 ps against a register mean of
323 ps under the old rule of hanging each macro two levels above its
nearest leaf, and skew reached 85.3 ps. Hung by estimated arrival, the
macros arrive at 321 to 340 ps and skew is 36.8 ps.

The worst setup endpoint at the slow corner is ``fifo_count[3]`` of the
output stage, reached from ``m_axis_tready``, whose input budget of 445 ps
leaves 443.8 ps of the period for the path. Next come the scheduler's row
decode one pass ahead and the engine's gradient and tensor products, all
within 24 ps of zero (``worst_paths.txt``). The next things to try are a
register stage between ``m_axis_tready`` and the FIFO count, at the cost of
one more entry in the output FIFO, and a fourth stage in the scheduler's
decode ahead. The worst hold
endpoints at the fast corner are scan inputs in the gradient stage, at
7.3 ps, behind the 10 ps margin of repair.

Not checked: DRC in the windows that no draw reached (the ten draws of
``drc_draws.txt``), LVS of devices, for which the kit has no deck, and
capture mode, which no constraint times. The SRAM power is the
specification's fixed figure on top of their typical Liberty view.
