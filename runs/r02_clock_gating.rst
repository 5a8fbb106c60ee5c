=====================================
r02: clock gates in place of enables
=====================================

In r01 synthesis built every register enable as a multiplexer (16,161 AO32
cells) and left no clock gate, although the block is to be clock-gated
throughout. Synthesis now turns enables of at least 8 bits into the kit's
clock gate, and the scan stitch joins the test enable of every gate to the
scan_en tree.

The following table compares the same RTL with and without inferred gates, at
the slow corner with ideal clocks and estimated wires.

=============================== ============ ============ ============
Figure                          no gating    4 bits       8 bits
=============================== ============ ============ ============
cells after synthesis           99,683       76,204       75,310
registers                       21,719       21,719       21,719
synthesis area with macros      24,729.8     22,830.0     22,596.4
clock gates                     1            3,462        2,560
core outline (um)               190.0x285.1  182.6x274.3  181.7x272.7
cells after placement           111,269      87,259       85,138
worst setup / hold slack (ps)   +34.3/+35.4  +23.4/+26.1  +22.1/+34.6
=============================== ============ ============ ============

Eight bits was kept: it places in 366 um2 less than four bits with the same
setup slack and gives the clock tree 900 fewer gates. The equivalence proof of
the stitched netlist with scan_en held at 0 passes, and the scan shift check
passes on all eight chains with the gates in place. The delay through the gates
is not in these slacks, since the clocks are still ideal.
