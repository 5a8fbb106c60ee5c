==========================================
r04: whole sign-off run at the RTL freeze
==========================================

Commit 43c2bc9 holds the frozen RTL of 64edb67 and the frozen outline
(181.278 x 272.160 um). ``make signoff`` ran the whole configuration with 8
threads in 53 minutes. Its verdict was SIGNOFF FAIL: 27 checks passed and
crossings failed. Mutants now passed (28 of 30, and 18 of 20 in control
logic), as did coverage (99.4% of lines, 99.1% of branches).

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 803 crossings with no [[crossing]] entry: rst_core_n
           (asynchronous) to u_status_core.stripe_done_level (clk_core).
   SIGNOFF FAIL ndola_dnr (not signed off): 27 passed; failed: crossings

The port gate of commit 64edb67 ANDed ``rst_core_n`` with the synchronized
reset, and synthesis mapped the test-mode reset select with a consensus term
of ``rst_core_n`` that it shared with that gate. With ``test_mode`` at 0 the
term changes no value, but ``rst_core_n`` then reached 803 core registers
through logic. Taking ``rst_core_n`` out of the gate alone gave 1,694 such
paths, because the select itself kept the term. The select is now one AO22
kit cell in ``dnr_reset_select`` and the gate takes only the synchronized
reset (commit 5fa323c). design, structure, bench and crossings then passed
on the rebuilt layout.

The project's clock check failed as well: the latest sink arrived at
352.1 ps against the 350 ps limit (skew 59.7 ps). The path had eight levels
whose leaf stages ran at 50 to 63 ps of slew, and repair had turned 380
clock gates back to RVT. The following table gives the trial trees, each
built on the same placed database and measured by the clock check at the
slow corner.

=================================================== ========== ======== ==========
Tree                                                latest     skew     setup
=================================================== ========== ======== ==========
x4 to x16 buffers, 55 ps aim (r04 settings)         355.5 ps   63.4 ps  +18.4 ps
the same, 45 ps aim                                 351.4 ps   61.6 ps
the same, 38 ps aim                                 347.4 ps   50.6 ps  +19.3 ps
buffers 80 um apart at most                         379.1 ps   61.3 ps
sink clusters of 12                                 362.5 ps   81.4 ps
x8 to x24 buffers, 45 ps aim (kept, commit 96ec9a0) 340.8 ps   50.4 ps  +12.9 ps
=================================================== ========== ======== ==========

The setup figures are the project's own slow-corner report on extracted
parasitics, and rest on the typical-only SRAM views.

Other figures of r04: setup +18.6 ps (slow corner), hold +9.2 ps (fast
corner), static drop 1.35% (VDD) and 1.86% (VSS) at the bank column, 82,355
placed cells at 51.2% utilization, no SLVT cell, scan shift through all
eight chains of the final netlist and the four-state reset check passed. As
in r03, the DRC deck ran on 107 of 532 windows.
