================================================
Congestion, placement by unit and static IR drop
================================================

The pictures and excerpts in this folder describe the layout built from
commit 33ae93b (``make gds``, 84,456 placed cells and eight SRAMs on a
185.6 x 276.5 um die). The IR drop comes from sign-off's ``ir`` check of
that layout, run alone with ``--only ir``, which passed on both nets. The
SRAM power is their typical Liberty figure, so the drops are estimates.
``make pictures`` draws all of them again, as section 4 describes.

1. Routing congestion
=====================

``congestion.png`` shows the router's own gcell grid from the global route
database, and ``congestion.txt`` holds its figures. The router's report
of the first global route, before the repair added its hold buffers, shows
16.3% of the derated tracks on M2 to M7 in use and no overflow on any
layer, and no congestion report file was written. Counted with
blockages, as the picture is, no gcell outside the SRAMs is over capacity.
The regular vertical stripes every 5.4 um are the supply stacks under the
M9 straps, which take tracks on M3 to M7.

The following table lists the tightest 2.3 um windows.

============ ===== ============ ======================= ================
Window (um)  Full  Fullest      Beside                  Most cells
============ ===== ============ ======================= ================
25.6, 136.2  89%   M7 97%       gap of bank1 and bank2  window network
79.8, 187.5  86%   M4 87%       south edge, level1_rows window network
25.6, 150.5  86%   M7 88%       east of bank2           window network
95.8, 182.4  85%   M6 88%       south of level23_rows   coarse stores
============ ===== ============ ======================= ================

Two places set the congestion. In the west, the row banks' read data fans
out into the window network, whose cells fill the area east of the bank
column, and the north-south routes along the bank pin channels fill M7.
In the north, the level-1 and level-2/3 row stores stand back to back and
their obstructions block M1 to M4 over 33 x 84 um, so east-west routes
pass under their south edge, where the fullest layers are the horizontal
M4 and M6.

Of the units, the window network has the highest mean (63.1%, with 2.9% of
its gcells at 85% or more), followed by the coarse stores (62.5%, 2.6%).
The tensor and agreement logic in the south-west stays at 58.2% with 1.3%
of its gcells at 85% or more. The east is the lightest. The level-0 ring
beside the fused level-0 store averages 49.4%, and the collapse and output
logic in the south-east about 58%.

2. Placement by unit
====================

``placement_units.png`` colours each pixel by the unit with the most cell
area in it, and ``placement_units.txt`` gives the count and centre of each
unit. Registers and SRAMs take their unit from their names
(scripts/units.tsv). The generated combinational, repair and clock-tree
cells take the most common unit of the cells that they drive, nearest
first. 114 cells that drive only ports or nothing stay grey.

The placement follows the data flow only in part. The input stage (576
cells) lies mostly along the west edge, beside bank0 and by the pixel input
pins, and the row banks' own cells line the bank pin channels. The window
network fills the west centre and the north-west, and the tensor and
agreement logic the whole south-west quadrant. The scheduler and fusion
logic sit in the centre above the fused level-1 store. The coarse stores lie under and east
of the north row stores, with a second group in the north-west corner. The
reduce and prediction logic lies in the north-east between the coarse
stores and the fused level-0 store, and the level-0 ring in a narrow strip
along that store's west edge. The level-1 store and collapse logic fills
the south-east, the output stage sits east at the pixel output pins, and
the control logic sits south by the AHB pins.

3. Static IR drop
=================

``ir_vdd.png`` and ``ir_vss.png`` show the worst M1 pin drop in each 1 um
bin, with each SRAM in the colour of its supply pin. ``ir_drop.txt`` lists
the six worst separate spots of each net. The worst drops are 10.81 mV
(1.54%) on VDD and 12.99 mV (1.86%) on VSS, against the specification's
limit of 2%.

The following table gives the three worst spots of each net.

==== ============== ======= ===== ============ ==========================
Net  Spot (um)      mV      %     Nearest feed Pin of
==== ============== ======= ===== ============ ==========================
VDD  161.4, 272.4   10.81   1.54  10.9 um      clock buffer of fused0
VDD  20.8, 137.4    9.93    1.42  4.4 um       cell beside bank1
VDD  10.5, 159.7    9.46    1.35  12.8 um      bank2
VSS  10.5, 116.3    12.99   1.86  38.4 um      bank1
VSS  10.5, 159.4    12.91   1.84  37.6 um      bank2
VSS  10.5, 202.4    12.09   1.73  37.5 um      bank3
==== ============== ======= ===== ============ ==========================

The feed points set the VSS drop. The assumed bumps stand every 50 um,
those of VDD from x = 25 um and those of VSS from x = 50 um, so the west
bank column is 37 to 41 um from the nearest VSS feed. Each SRAM draws
3.2 to 3.4 mW, and the VSS current of the banks must flow east through the
mesh to those feeds. This gives the bank pins the four worst VSS spots
(11.9 to 13.0 mV) and a drop that falls from west to east over the whole
die. The other four SRAMs draw as much but stand nearer to feeds. The same
banks are 10 to 18 um from a VDD feed and reach 9.1 to 9.5 mV.

Apart from the bank pins, the worst VDD spots are single pins at the ends
of rows beside a halo rather than areas of high power, since the cells
within 10 um draw only 0.03 to 0.2 mW. The worst is the clock buffer of
the fused level-0 store (21 uW) at the east end of the top row, where that
row stops at the store's halo. Along the last 4 um of that row the drop
rises from 7.9 to 10.8 mV, although a VDD strap passes over it at
x = 161.46 um, so that row end appears to reach the mesh only through its
rail. The connection there was not traced. The clock root buffer in the
south-west corner of the core shows the same pattern at 7.8 mV. Only 371
of the 237,612 VDD pins drop more than 5 mV, against 14,217 VSS pins,
13,832 of them west of x = 60 um.

4. Regeneration
===============

The targets in ``flow/pictures.mk`` read a finished layout and never
rebuild it. ``PICTURE_FLOW`` names the flow folder (default
``build/flow``) and ``PICTURE_SIGNOFF`` a sign-off folder that holds the
``power`` and ``ir`` results (default that of ``make signoff``). The
following table lists the targets.

=================== ================================ ==========================================
Target              Reads                            Writes in runs/
=================== ================================ ==========================================
congestion-map      5_1_global_route.odb, .def, log  congestion.png, congestion.txt
unit-picture        6_final.def                      placement_units.png, placement_units.txt
ir-maps             6_final.def, power/, ir/         ir_vdd.png, ir_vss.png, ir_drop.txt
pictures            all of the above                 all of the above
test-pictures       bad copies of the inputs         nothing; each script must fail
=================== ================================ ==========================================

``PICTURE_COMMIT`` names the commit that the layout was built from, which
the pictures and excerpts print (default HEAD). These figures were made
with ``make pictures PICTURE_SIGNOFF=build/signoff_ir
PICTURE_COMMIT=33ae93b``, after ``signoff run signoff/ndola_dnr.toml
--only ir --out build/signoff_ir -j 4``.
