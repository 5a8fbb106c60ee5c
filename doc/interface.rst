===========================
Ndola-DNR block interface
===========================

1. Ports
========

The block has the ports in the following table. Every input and output
is registered inside the block unless the table says otherwise.

================== ===== ====== =========== ===========================================
Port               Dir   Width  Clock       Function
================== ===== ====== =========== ===========================================
clk_core           in    1                  core clock, 888.8 ps, or 800 ps in the
                                            1.25 GHz grade
clk_fab            in    1                  fabric clock, 2.5 ns
rst_core_n         in    1      async       core reset, asserted low
rst_fab_n          in    1      clk_fab     fabric reset, asserted low, released
                                            synchronously to clk_fab
s_axis_tvalid      in    1      clk_core    pixel in valid
s_axis_tready      out   1      clk_core    pixel in ready, gated by rst_core_n
s_axis_tdata       in    24     clk_core    [11:0] luma, [23:12] NIR
s_axis_tuser       in    1      clk_core    first pixel of a stripe
s_axis_tlast       in    1      clk_core    last pixel of a line
m_axis_tvalid      out   1      clk_core    pixel out valid, gated by rst_core_n
m_axis_tready      in    1      clk_core    pixel out ready
m_axis_tdata       out   16     clk_core    [11:0] fused luma, [15:12] zero
m_axis_tuser       out   1      clk_core    first pixel of a stripe
m_axis_tlast       out   1      clk_core    last pixel of a line
ahb_hsel           in    1      clk_fab     AHB-Lite slave select
ahb_haddr          in    12     clk_fab     byte address
ahb_htrans         in    2      clk_fab     transfer type
ahb_hwrite         in    1      clk_fab     write
ahb_hsize          in    3      clk_fab     transfer size
ahb_hwdata         in    32     clk_fab     write data
ahb_hready         in    1      clk_fab     bus ready
ahb_hreadyout      out   1      clk_fab     slave ready
ahb_hrdata         out   32     clk_fab     read data
ahb_hresp          out   1      clk_fab     0 OKAY, 1 ERROR
test_mode          in    1      static      1 in scan modes
scan_en            in    1      static      scan shift enable
scan_in            in    8      both        scan chain inputs (chain 7 on clk_fab)
scan_out           out   8      both        scan chain outputs
================== ===== ====== =========== ===========================================

In the functional mode each clock runs at the period given in the table,
``clk_core`` at the period of the block's speed grade. Other periods are not
supported.

``s_axis_tready`` and ``m_axis_tvalid`` are ANDed at the port with the
synchronized core reset, whose flops clear as ``rst_core_n`` falls, so no
transfer completes in the cycle in which a core reset is asserted, even by a
pulse between two clock edges, nor until the synchronizer releases the core.
The fall of ``rst_core_n`` reaches both outputs within one ``clk_core``
period less the external delay of their interface (310 ps for
``s_axis_tready``, 445 ps for ``m_axis_tvalid``), and this path is timed.

2. Pixel streams
================

Both streams follow AXI4-Stream. A transfer completes on a rising edge of
``clk_core`` where TVALID and TREADY are both 1. The slave never waits for
TVALID before raising TREADY, and the master holds TDATA, TUSER and TLAST
stable while TVALID is 1 and TREADY is 0.

The input is accepted at up to one pixel a cycle. With the input always
valid and the sink always ready, 64 pixels are accepted in 85 cycles on
average over a stripe. From row 7 on, odd input rows stall briefly inside
the row and take 519 to 529 cycles for their 512 pixels. Rows 1, 3 and 5
take 512. The busiest even rows are accepted at about 8 pixels in 15 cycles.
``s_axis_tready`` is low while the configuration is copied, while the
previous stripe drains, and while the fused level-0 store is full because
the output is held back.

The framing rules are those of the Ndola-DNR specification, section 5.1.
Pixels offered while the block expects a stripe start and whose TUSER is
0 are accepted and discarded.

3. Registers
============

The register file is on ``clk_fab``. Only 32-bit aligned word transfers
(HSIZE = 2) are supported. The slave inserts no wait state, except the
first cycle of a two-cycle ERROR response. An ERROR response changes
nothing other than COMMIT_ERROR, which a refused COMMIT sets (section 4).
The registers are listed in the following table.

======= ================ ====== ============ ================================================
Offset  Name             Access Reset        Fields
======= ================ ====== ============ ================================================
0x000   ID               RO     0x4E440102   [31:16] block code 0x4E44, [15:8] major
                                             and [7:0] minor revision
0x004   CONTROL          WO     0            [0] COMMIT: load the shadow set into the
                                             committed set. Reads as 0
0x008   STATUS           RO/W1C 0            [0] PENDING, [1] LOADED, [2] ACTIVE,
                                             [8] LINE_ERROR, [9] STRIPE_DONE,
                                             [10] COMMIT_ERROR
0x00C   STRIPE_COUNT     RO     0            [15:0] stripes completed since rst_fab_n
0x010   GEOMETRY         RW     2160         [11:0] HEIGHT in rows, [3:0] read as 0
0x014   FUSION_ENABLE    RW     0            [3:0] fusion enable of levels 0 to 3
0x020   THRESHOLD0       RW     0            [11:0] level-0 threshold in 1/16 code
0x024   THRESHOLD1       RW     0            [11:0] level-1 threshold
0x028   THRESHOLD2       RW     0            [11:0] level-2 threshold
0x02C   THRESHOLD3       RW     0            [11:0] level-3 threshold
0x030   ENERGY_TABLE0    RW     0x80808080   entries 0 to 3, entry 0 in [7:0]
0x034   ENERGY_TABLE1    RW     0x80808080   entries 4 to 7
0x038   ENERGY_TABLE2    RW     0x80808080   entries 8 to 11
0x03C   ENERGY_TABLE3    RW     0x80808080   entries 12 to 15
======= ================ ====== ============ ================================================

A transfer to any other offset, or with another HSIZE, gets the ERROR
response. Writes to ID and STRIPE_COUNT are ignored with an OKAY response.

The revision field of ID reads 0x0102 in release 1.2. Each of its bits is
driven by one of a pair of tie cells, so a metal-only revision of the block
changes it without a change of the base layers (integration notes, metal-only
ECO).
Unused bits read as 0.

The registers from GEOMETRY to ENERGY_TABLE3 form the shadow set. They can
be written and read back at any time and take effect only through a
commit. The STATUS bits are defined in the following table.

============= =====================================================================
Bit           Meaning
============= =====================================================================
PENDING       a committed set has not yet been copied into the core, or the copy
              is in progress
LOADED        the core holds a configuration set since its last reset
ACTIVE        the core is inside a stripe (from the TUSER pixel to the end of
              the drain)
LINE_ERROR    sticky, a line had TLAST on the wrong column or a TUSER inside a
              stripe; write 1 to clear
STRIPE_DONE   sticky, a stripe has drained completely; write 1 to clear
COMMIT_ERROR  sticky, a word write to CONTROL with bit 0 set got the ERROR
              response while a copy was running; write 1 to clear
============= =====================================================================

LOADED and ACTIVE pass two-flop synchronizers, so they lag the core by
two to three ``clk_fab`` cycles.

4. Configuration commit and copy
================================

A COMMIT copies the whole shadow set into the committed set in one
``clk_fab`` cycle and marks it new. The committed set is only ever loaded
by a COMMIT and is held unchanged while the core copies it.

The core copies the committed set between stripes, before it accepts the
TUSER pixel of the next stripe, when the committed set is new or when the
core holds no set since its own reset. The copy is a four-phase handshake:
the core raises its request, the fabric side grants it and clears the new
mark, the core copies the set and drops its request, and the fabric side
drops the grant.

Requests that meet on one resource have the outcomes in the following
table.

=============================================== ==========================================
Case                                            Outcome
=============================================== ==========================================
Shadow write while a copy is pending or         OKAY, no wait state; only the shadow set
running                                         changes
COMMIT while the set is new but not yet         OKAY; the newer set replaces the committed
granted                                         one, and the core copies only the newer
COMMIT while the grant is high (copy running)   ERROR response, nothing changes, and
                                                COMMIT_ERROR is set
COMMIT during a stripe or its drain             OKAY; the set is copied after the drain,
                                                before the next stripe
TUSER pixel offered while a copy is pending     held off by s_axis_tready until the copy
                                                is done
``rst_core_n`` during a copy                    the request falls, the grant follows; the
                                                core copies the complete committed set
                                                again after the reset
``rst_fab_n`` during a copy                     the grant falls and the committed set
                                                returns to its reset values; the core's
                                                request is granted again after the reset
                                                and the core copies the reset values
AHB read of STATUS with a W1C write in the      the read returns the value before the
previous cycle                                  write's clear
AHB read of a shadow register with a write to   the read returns the written value
the same register in the previous cycle
=============================================== ==========================================

A TUSER pixel taken in the first ``clk_core`` cycles after a COMMIT, before
the core sees the new mark, can still start its stripe on the old set
(Ndola-DNR integration notes, section 5.2).

Every AHB transfer completes within two ``clk_fab`` cycles, whatever the
pixel path does.
