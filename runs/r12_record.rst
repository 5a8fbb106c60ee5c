===============================================================
r12: release 1.2 with the spare flops as chain tails, recorded
===============================================================

Run r12 records the figures of release 1.2 on commit 58d2982. A clean
checkout of commit 233ccda, beside the project's folder and with no build
folder, built the layout, the trial and their checks. Its first runs failed
the rebuilt check on the two timing models, since ``views/`` still held
run r11's, so the models were renewed in commit 58d2982, which changes no
layout input, and ``make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_PARALLEL=4 SIGNOFF_STAGGER=600`` ran again on that checkout. The
stages were reused by their content sums. Timing, power and static drop
rest on the typical-only SRAM views and are estimates.

Verdicts
========

.. code-block:: text

   ndola_dnr                 SIGNOFF PASS: 29 passed
   ndola_dnr_1250            SIGNOFF PASS: 29 passed
   ndola_dnr_1250_eco_trial  SIGNOFF PASS: 29 passed
   ndola_dnr_eco_trial       not recorded: its run was stopped by the kernel
                             for lack of memory 7 minutes in, with four
                             runs side by side

The check lines are in ``r12_signoff.txt``. The equivalence check passes
on the base and the trial, with no pending row.

Project checks of the same make signoff
=======================================

.. code-block:: text

   signoff layout, router, eco-trial: pass
   signoff scan, scan-eco: pass (8 of 8 chains each), reset: pass (30)
   signoff views-1125, views-1250: pass
   signoff spares: FAIL (spare_45_icg_0/ENA is not on the net of its SE)
   signoff records: FAIL (no spares.png, since the spare step failed)

The spare report's failure was not looked at in this run; run record r13
gives its cause (the global route stage's design repair split the fan-out
of ``scan_en`` between the gate's two enables, both still buffered from the
port) and the corrected rule, which passes on this layout. The record files were copied from the checkout by hand, except the
spare picture, which was not made.

Figures
=======

========================== =============== ===============
Figure                     r11             r12
========================== =============== ===============
setup, slow, 1.125 GHz     +100.5 ps       +105.9 ps
hold, fast corner          +10.1 ps        +10.1 ps
power, 1.125 GHz           91.61 mW        91.68 mW
wire length, 1.125 GHz     641,691 um      635,754 um
========================== =============== ===============

The other figures are in ``runs/signoff.csv``. The tails hold 224 spare
flops with 3,145 um of links by Manhattan length, 45 tail buffers and 3
hold buffers (``scan_chains.txt``).

Not run
=======

- The trial's whole run at 1.125 GHz with ``--record`` (run r13).
- The release run with the release bars.
