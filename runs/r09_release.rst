==================================================
r09: release 1.1 from a clean checkout, both PASS
==================================================

Commit a7f6496 is release 1.1. It holds the design and flow of run r08
(layout of commit 9cb3e5a), the records of that run, ``runs/signoff.csv``
among them, and the documents of release 1.1. The repository was cloned
into a new folder with an empty build folder, on a machine whose earlier
build folders were gone, and ``make signoff THREADS=8 SIGNOFF_RELEASE=1``
rebuilt the layout from the committed files in 516 s, ran the whole
configuration of each grade with the release bars (88 and 85 minutes,
beside a CI run and three DRC draws) and then the project's own checks.
Each verdict was SIGNOFF PASS: 29 checks passed, the record check among
them, and five had nothing to judge (frozen, antenna, rebuilt, levels,
faults). The record check compared each run's figures with the rows of
``runs/signoff.csv`` that run r08 wrote, 18 of 18 items for each grade.
The check lines are in ``r09_signoff.txt``.

.. code-block:: text

   signoff layout: pass in 516 s
   signoff run-1125: pass in 5261 s (SIGNOFF PASS ndola_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
   signoff run-1250: pass in 5097 s (SIGNOFF PASS ndola_dnr_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
   signoff clock-1125: pass, clock-1250: pass, cells: pass, scan: pass, reset: pass
   signoff views-1125: pass, views-1250: pass, records: pass (excerpts stay in build/records)
   signoff: 11 passed, 0 failed

The following table compares the release run with run r08, which the
README gives. Timing, power and static drop rest on the typical-only SRAM
views and are estimates.

=============================== ==================== ====================
Figure                          r08                  r09 (release)
=============================== ==================== ====================
verdict, 1.125 GHz              PASS, 28 checks      PASS, 29, release bars
verdict, 1.25 GHz               PASS, 28 checks      PASS, 29, release bars
setup slack, slow, 1.125 GHz    +100.8 ps            +100.8 ps
setup slack, slow, 1.25 GHz     +12.0 ps             +12.0 ps
hold slack, fast corner         +9.8 ps              +9.8 ps
latest clock sink / skew        310.2 / 31.5 ps      310.2 / 31.5 ps
power, workload, typical        91.46 / 101.41 mW    91.46 / 101.41 mW
cells after synthesis / placed  79,076 / 90,332      79,076 / 90,332
cell area                       15,416 um2           15,416 um2
utilization / SLVT share        52.7% / 0.4%         52.7% / 0.4%
wire length                     648,820 um           648,820 um
scan chains / reset checks      8 of 8 / 30          8 of 8 / 30
hand-off views, arcs per corner 601 within 1.0 ps    601 within 1.0 ps
DRC, judged markers             0 on 107 windows     0 on 107 windows
=============================== ==================== ====================

Every figure of the release run equals that of r08 at the precision of the
sign-off report, so the flow rebuilds the signed-off layout from the
committed files. The layout's excerpts of the release run (ECO, SRAM
paths, worst paths) equal those of r08 line for line but for the commit
they name and the ECO's run time; they stayed in ``build/records``, and
the checkout was left unmodified (``git status`` clean after the run).

Since r08 the flow gained one fix that a clean build does not need: the
GDS merge now follows its technology file's LEF list by content. In an
incremental build, a technology file written before the SLVT LEF joined
the list had put the SLVT fillers of a later GDS one row off their DEF
places. Runs r08 and r09 built that file from empty folders.

The DRC deck was also run on this GDS with seeds 1 to 9, each in its own
folder. With the release run's own sample, the ten draws reached 333
of the die's 532 windows with no judged marker (``drc_draws_r09.txt``).

Not checked here: DRC outside those 333 windows, LVS of devices, for which the kit has no
deck, and capture mode, which no constraint times. The open items of the
release notes, section 1.4, apply.
