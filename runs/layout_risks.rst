================================================
Congestion, placement by unit and static IR drop
================================================

The pictures and excerpts in this folder describe the layout of run r06,
built by ``make signoff`` from commit 2e9c896 (87,054 placed cells and eight
SRAMs on a 185.6 x 276.5 um die). The IR drop comes from the ``ir`` check of
that sign-off run, which passed on both nets. The SRAM power in that check
is their typical Liberty figure plus the specification's fixed macro power,
so the drops are estimates. ``make pictures`` draws all of them again, as
section 4 describes.

1. Routing congestion
=====================

``congestion.png`` shows the router's own gcell grid (0.57 um) from the
global route database, and ``congestion.txt`` holds its figures. The
router's report of the first global route, before the repair and the
incremental route that follow it, shows 16.5% of the derated tracks on M2
to M7 in use and no overflow on any layer. Counted with blockages, as the
picture is, none of the 120,970 gcells outside the SRAMs and their halos is
over capacity, although the fullest 1% of the M6 gcells are exactly full.
The regular vertical stripes every 5.4 um are the supply stacks under the
M9 straps, which take tracks on M3 to M7.

The excerpt also counts a four-line congestion report file in the flow
folder. That file is older than the global route of this layout, so it does
not belong to r06 and is not used here.

The following table lists the tightest 2.3 um windows (4 x 4 gcells) by the
mean of their fuller direction.

============ ====== ====== ======= ===================== ==========================
Window (um)  Mean   Max    Fullest Nearest SRAM          Most cells
============ ====== ====== ======= ===================== ==========================
31.9, 129.4  89.9%  100.0% M7 97%  bank1, 13.0 um        window network
101.5, 186.4 89.3%  100.0% M7 92%  level23_rows, 3.8 um  coarse stores
70.1, 122.0  84.1%  94.3%  M2 83%  fused1, 47.9 um       tensor and agreement
25.6, 144.8  84.0%  97.2%  M7 88%  bank2, 6.8 um         window network
10.3, 49.0   82.9%  97.2%  M2 84%  bank0, 3.4 um         input stage
161.3, 32.5  82.3%  94.3%  M4 83%  fused1, 42.7 um       level-1 store and collapse
86.1, 187.0  82.0%  97.2%  M4 90%  level23_rows, 3.1 um  window network
58.1, 239.4  81.6%  88.9%  M7 89%  level1_rows, 8.8 um   window network
============ ====== ====== ======= ===================== ==========================

Two places set the congestion. In the west, the row banks' read data fans
out into the window network, whose cells fill the area east of the bank
column, and the north-south routes east of the bank column fill M7. In
the north, the level-1 and level-2/3 row stores stand back to back and their
obstructions block M1 to M4 over 33 x 84 um. Routes pass under their south
edge, where M4 is the fullest layer, and along their sides on M7, which
reaches 92% at the south-east corner and 89% west of level1_rows. The other
three windows are single spots on the horizontal M2 and M4, in the tensor
and agreement logic west of the centre, at the pixel input pins south of
bank0 and in the level-1 store and collapse logic in the south-east.

Of the units, the window network has the highest mean (62.9%, with 3.1% of
its gcells at 85% or more), followed by the coarse stores (62.0%, 2.4%). The
input stage covers only 348 gcells but has the largest share at 85% or more
(4.3%, mean 60.5%), and the reduce and prediction logic also reaches 2.4%
at a mean of 59.6%. The level-0 ring beside the fused level-0 store is the
lightest at 48.8%, followed by the fusion logic at 55.4%. The other units,
the tensor and agreement logic included, average 58.0% to 59.4% with at
most 1.5% of their gcells at 85% or more.

2. Placement by unit
====================

``placement_units.png`` colours each pixel by the unit with the most cell
area in it, and ``placement_units.txt`` gives the count and centre of each
unit. Registers and SRAMs take their unit from their names
(scripts/units.tsv). The generated combinational, repair and clock-tree
cells take the most common unit of the cells that they drive, nearest
first. 113 cells that drive only ports or nothing stay grey.

The following table gives the placed cells of each unit, those of them that
take their unit by name, and the centre of the unit.

========================== ====== ======= ============
Unit                       Cells  By name Centre (um)
========================== ====== ======= ============
input stage                   535     149 51.2, 63.7
row banks                     964       0 22.9, 131.4
scheduler                   5,369   1,085 103.3, 109.8
window network             19,519   5,905 74.5, 180.5
tensor and agreement       18,987   2,812 55.8, 72.0
fusion                      1,557     255 115.8, 75.1
reduce and prediction      10,463   1,829 93.5, 164.3
level-1 store and collapse 10,450   2,978 144.1, 60.2
coarse stores              13,118   5,482 102.3, 195.5
level-0 ring                1,278     237 154.3, 178.8
output stage                2,455     556 171.1, 53.2
control                     2,246     669 87.9, 18.7
no unit                       113       0 101.5, 17.7
all                        87,054  21,957
========================== ====== ======= ============

The placement follows the data flow only in part. The input stage shows as
a short strip along the west edge, just south of bank0 and by the pixel
input pins. The rest of its cells are scattered further east, which puts
its centre inside the tensor and agreement logic. The row banks' own cells
line the bank pin channels. The window network fills the west centre and
the north-west, with a second group in the north-east among the coarse
stores, and the tensor and agreement logic fills the whole south-west
quadrant. The scheduler sits in the centre above the fused level-1 store,
and the fusion logic lies on top of that store and along its west side. The
coarse stores lie under and east of the north row stores, with a second
group in the north-west corner. The reduce and prediction logic lies mostly
in the east between the coarse stores and the fused level-0 store, with two
more groups inside the window network in the west. The level-0 ring is a
narrow strip along the west edge of the fused level-0 store. The level-1
store and collapse logic fills the south-east, with a small group beside
the fused level-0 store between y = 140 and 175 um. The output stage sits
east at the pixel output pins, and the control logic sits south by the AHB
pins.

3. Static IR drop
=================

``ir_vdd.png`` and ``ir_vss.png`` show the worst M1 pin drop in each 1 um
bin, with each SRAM in the colour of its supply pin and the M9 feed points
under the assumed bumps as dots. The VDD picture is scaled to 13 mV and the
VSS picture to 14 mV. ``ir_drop.txt`` lists the six worst separate spots of
each net. The worst drops are 12.25 mV (1.75%) on VDD and 13.07 mV (1.87%)
on VSS, against the specification's limit of 2% per rail, and these are the
figures that the ``ir`` check measured. The cells named below, and the drops
at SRAM pins that the excerpt does not list, were read from the check's
voltage tables. The via stacks were read from the final DEF.

The following table gives the three worst spots of each net.

==== ============== ======= ===== ============ ==========================
Net  Spot (um)      mV      %     Nearest feed Pin of
==== ============== ======= ===== ============ ==========================
VDD  21.0, 94.2     12.25   1.75  11.2 um      clock buffer of bank0
VDD  161.4, 272.4   10.69   1.53  10.9 um      clock buffer of fused0
VDD  10.5, 159.7    9.47    1.35  12.8 um      bank2
VSS  10.5, 116.3    13.07   1.87  38.4 um      bank1
VSS  10.5, 159.4    12.93   1.85  37.6 um      bank2
VSS  10.5, 202.4    12.09   1.73  37.5 um      bank3
==== ============== ======= ===== ============ ==========================

The feed points set the VSS drop. The assumed bumps stand every 50 um,
those of VDD from x = 25 um and those of VSS from x = 50 um, so the west
bank column is 37 to 41 um from the nearest VSS feed. In the ``ir`` check
each bank draws 6.2 mW, its typical Liberty figure of 3.2 mW plus the
specification's fixed 3.0 mW, and the VSS current of the banks must flow
east through the mesh to those feeds. This gives the bank pins the four
worst VSS spots (12.0 to 13.1 mV) and a drop that falls from west to east
over the whole die. The other four SRAMs draw more (7.2 to 7.4 mW) but
stand 8 to 29 um from a VSS feed and reach only 3.4 to 5.7 mV. The banks
are 10.5 to 17.7 um from a VDD feed and reach 8.6 to 9.5 mV. Note that the
local power in ``ir_drop.txt`` leaves out the fixed part, so it shows only
about 3.2 mW at the bank pins.

Apart from the bank pins, the worst spots are single pins at the ends of
rows beside an SRAM halo rather than areas of high power, since the cells
within 10 um draw only 0.03 to 0.15 mW. On VDD they are the clock buffers of
bank0, fused0 and bank1 (9.36 mV), each drawing about 21 uW. Those of bank0
and bank1 stand at the west ends of rows beside the north-east corner of
their bank. That of fused0 stands at the east end of a row near the top
edge, where the row stops at the store's halo. The M9 straps carry no via
stack down to the rails where they pass over an SRAM's halo, so these row
ends are fed along their rail from the next stack of the row, 10.7 to
11.0 um away. In the row of fused0 the drop rises steadily from 1.7 mV at
the last stack (x = 150.66 um) to 10.7 mV at the row end, although the VDD
strap at x = 161.46 um passes over it, because that strap has no stack above
y = 106.1 um.

VSS shows the same at a clock gate among the coarse stores (10.72 mV), at
the west end of a row beside level23_rows. It lies 0.9 um from a VSS feed,
but the strap there has no stack above y = 189.0 um, and the next stack of
the row is 10.7 um east. A hold buffer at the west end of a row beside the
north-east corner of bank0 reaches 11.39 mV, 6.2 um from its row's first
stack and 27.8 um from a VSS feed. The clock root buffer in the south-west
corner of the core reaches 7.6 mV on VDD, 7.2 um west of the first stack of
its row. Only 419 of the 240,926 VDD pins drop more than 5 mV, 277 of them
west of x = 60 um, against 15,831 VSS pins, 15,463 of them west of
x = 60 um.

The ``ir`` check sees each SRAM only at its supply pins, so the drop inside
the SRAMs was not checked.

4. Regeneration
===============

The targets in ``flow/pictures.mk`` read a finished layout and never
rebuild it. ``PICTURE_FLOW`` names the flow folder (default
``build/flow``) and ``PICTURE_SIGNOFF`` a sign-off folder that holds the
``power`` and ``ir`` results (default ``build/signoff/ndola_dnr``, that of
``make signoff``). The following table lists the targets.

=================== ======================================== ==========================================
Target              Reads                                    Writes in runs/
=================== ======================================== ==========================================
congestion-map      5_1_global_route.odb, .def, log, report  congestion.png, congestion.txt
unit-picture        6_final.def                              placement_units.png, placement_units.txt
ir-maps             6_final.def, power/, ir/, feed points    ir_vdd.png, ir_vss.png, ir_drop.txt
pictures            all of the above                         all of the above
test-pictures       bad copies of the inputs                 nothing, as each script must fail
=================== ======================================== ==========================================

``PICTURE_COMMIT`` names the commit that the layout was built from, which
the pictures and excerpts print (default HEAD). These figures were made
with ``make pictures PICTURE_SIGNOFF=build/signoff/ndola_dnr
PICTURE_COMMIT=2e9c896``, after ``make signoff`` of run r06 had built the
layout in ``build/flow`` and written its results to
``build/signoff/ndola_dnr``.
