==============================================
r07: release 1.0 from a clean checkout, PASS
==============================================

Commit fcca79e is release 1.0. It holds the design and flow of run r06
(commit 2e9c896) and the records of that run, ``runs/signoff.csv`` among
them. The repository was cloned into a new folder with no build folder,
and ``make signoff THREADS=8 SIGNOFF_RELEASE=1`` rebuilt the layout from the
committed files in 135 s, ran the whole configuration with the release bars
in 55 minutes and then the project's own checks. The verdict was SIGNOFF
PASS: 29 checks passed, the record check among them, and five had nothing to
judge (frozen, antenna, rebuilt, levels, faults). The sign-off command
compares a release run's figures with the committed record and refuses to
write a new one in the same run. The check lines are in ``r07_signoff.txt``.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ndola_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table compares the release run with run r06, which the
README gives. Timing, power and static drop rest on the typical-only SRAM
views and are estimates.

=============================== ================ ================
Figure                          r06              r07 (release)
=============================== ================ ================
verdict                         PASS             PASS, release bars
setup slack, slow corner        +11.9 ps         +11.9 ps
hold slack, fast corner         +7.3 ps          +7.3 ps
latest clock sink / skew        341.4 / 36.8 ps  341.4 / 36.8 ps
static drop VDD / VSS           1.75% / 1.87%    1.75% / 1.87%
power, workload, typical        90.66 mW         90.66 mW
cells after synthesis / placed  76,900 / 87,054  76,900 / 87,054
utilization / SLVT share        52.1% / 0%       52.1% / 0%
wire length                     615,212 um       615,212 um
coverage, lines / branches      99.4% / 99.3%    99.4% / 99.3%
mutants, all / control          28/30 / 18/20    28/30 / 18/20
DRC, judged / stock markers     0 / 41,755       0 / 41,755
=============================== ================ ================

Every figure of the release run equals that of r06, so the flow rebuilds
the signed-off layout exactly from the committed files. The project's
checks passed: clock insertion 341.4 ps and skew 36.8 ps, utilization 52.1%
and no SLVT cell, the scan shift through all eight chains, the four-state
reset check (30 checks) and the check of the hand-off views.

Not checked here: the nine further DRC draws of r06 were not repeated on
this GDS, which equals that of r06 in every figure above. The open items
of the release notes apply.
