===============================
Ndola-DNR block specification
===============================

1. Design
=========

Ndola-DNR is the cross-spectral pyramid noise reducer of the dual-sensor
camera SoC. It receives 12-bit luma and 12-bit registered NIR at level 0,
builds a four-level Gaussian pyramid on both channels, blends each luma
detail band toward the NIR detail where the two agree, soft-thresholds the
result and collapses the pyramid back into 12-bit fused luma. The residual
below level 3 keeps the color low band.

The block is one flat ASAP7 hard macro, ``ndola_dnr``, clocked at
1.125 GHz (888.8 ps) on ``clk_core``. A 32-bit AHB-Lite slave on the
400 MHz ``clk_fab`` holds the configuration and status. The three sensor
heads of the chip share the one instance stripe by stripe. A stripe is 512
columns wide and its height is configured.

One shared engine computes one 5x5 window a cycle of whichever level the
scheduler names. A group of 64 level-0 pixels needs 64 + 16 + 4 + 1 = 85
windows, so the throughput is 64 pixels per 85 cycles (847 Mpixel/s). This
covers three 4K25 heads (622 Mpixel/s) with the stripe overlap and the
drain at the end of each stripe.

2. Clocks, modes and resets
===========================

The clocks and modes are listed in the following table.

=========== ============ =============== =========================================
Clock       Functional   Scan shift      Notes
=========== ============ =============== =========================================
clk_core    888.8 ps     10 ns           pixel path, engine, SRAMs; enters at SW
clk_fab     2.5 ns       10 ns           AHB-Lite slave and register file
=========== ============ =============== =========================================

The two clocks are asynchronous. In the functional mode (``func``)
``test_mode`` and ``scan_en`` are 0. In the scan shift mode (``shift``)
both are 1 and each clock runs at 10 ns from its own port. Chains 0 to 6
hold the ``clk_core`` registers and chain 7 the ``clk_fab`` registers, so
no chain crosses a clock domain.

``rst_core_n`` is asserted asynchronously and released through a two-flop
synchronizer clocked by ``clk_core``. ``rst_fab_n`` is released by the
fabric synchronously to ``clk_fab``, as HRESETn is. Every register other
than the reset synchronizer resets synchronously or not at all. Section 9
gives what a reset of each domain alone does.

3. Number formats and arithmetic
================================

3.1 Samples
-----------

Every sample inside the pyramid is a pair (luma, NIR). Each channel is a
16-bit unsigned fixed-point number with 4 fraction bits, so one LSB is 1/16
of an input code and the range is 0 to 65535 (0 to 4095.9375 codes).

Each level has a grid exponent q, the number of low bits that are zero in
all of its samples, predictions and details.

======= ====== ======================== ================================
Level   q      Sample resolution        Columns x rows in a stripe of H
======= ====== ======================== ================================
0       4      1 code                   512 x H
1       3      1/2 code                 256 x H/2
2       0      1/16 code                128 x H/4
3       0      1/16 code                64 x H/8
4       0      1/16 code (residual)     32 x H/16
======= ====== ======================== ================================

A level-0 sample is the input code shifted left by 4. Details are signed
and are held in 17-bit two's complement fields.

3.2 Rounding and saturation
---------------------------

Every rounding is add-half-then-shift:

.. code-block:: text

   rnd(v, s) = floor((v + 2^(s-1)) / 2^s)     for s >= 1 (arithmetic shift)
   rnd(v, 0) = v

``clamp(v, lo, hi)`` saturates v to the range. ``mir(i, n)`` is the
mirrored index without edge repetition: -i for i < 0, 2n - 2 - i for
i >= n, and i otherwise. Intermediate sums are exact. No result depends on
the order of additions.

4. Function
===========

This section defines the output bit for bit. The reference model and the
RTL compute exactly this.

4.1 Stripe and levels
---------------------

A stripe is W = 512 columns by H rows, where H is the configured height,
a multiple of 16 from 32 to 4080. Level l has W_l = 512 >> l columns and
H_l = H >> l rows. G_l[y][x] is the sample of level l at row y and column
x, and R[h][x] is the residual (level 4) row h.

.. code-block:: text

   G_0[y][x].luma = input_luma << 4
   G_0[y][x].nir  = input_nir  << 4

4.2 Reduce
----------

The reduce is the separable 1-4-6-4-1 filter with decimation by two in
both directions, centred on the even rows and columns of the finer level,
with mirrored borders. For l = 0, 1, 2 and each channel:

.. code-block:: text

   w = (1, 4, 6, 4, 1) for offsets -2 .. 2
   S = sum over a, b of w[a] * w[b] * G_l[mir(2i + a, H_l)][mir(2j + b, W_l)]
   G_{l+1}[i][j] = rnd(S, 8 + q_{l+1}) << q_{l+1}

The residual rows are reduced from level 3 in the same way, centred on
level-3 row 2h, with the top border mirrored. Only rows h = 0 to
H_4 - 2 are used. Row H_4 - 1 would need the level-3 row below the
stripe and is never formed.

.. code-block:: text

   R[h][j] = rnd(S over G_3 centred on (2h, 2j), 8)      0 <= h <= H_4 - 2

4.3 Window and detail row
-------------------------

The window of level l is a 5x5 block of samples W[r][s], r and s from -2
to 2. For levels 0 to 2 the window is centred on the detail row c, so
W[r][s] = G_l[mir(c + r, H_l)][mir(x + s, W_l)] and the detail sample is
G_l[c][x].

Level 3 takes its detail at the newest row m of the window, because a
centred level-3 detail would be complete only long after the level-0 rows
that it corrects have left the level-0 store. Its window is centred two
rows above, at c = m - 2, with the same mirrored borders, and its detail
sample is G_3[m][x]. Windows with m = 0 and m = 1 are undefined, and no
result depends on them (section 4.4).

4.4 Prediction
--------------

The prediction of level l is formed from two coarse rows, A (newer) and B
(older), that were completed before the window of the detail row runs.
The coarse rows are those of level l + 1 for l = 0 to 2, and the residual
for level 3. With k = floor(y / 2) for the detail row y:

======== ============ ============ ============ ===========================
Level    Row parity   Row a of A   Weights      Value at the detail row
======== ============ ============ ============ ===========================
0 to 2   even         k - 1        (4, -2)      2 A - B
0 to 2   odd          k            (3, -1)      1.5 A - 0.5 B
3        even         k - 2        (6, -4)      3 A - 2 B
3        odd          k - 1        (5, -3)      2.5 A - 1.5 B
======== ============ ============ ============ ===========================

A is coarse row a and B is coarse row a - 1. When a - 1 is negative, B is
row a. When a itself is negative, the detail row is a seed row: its
prediction is 0 and fusion passes it unchanged (section 4.6). The seed
rows are row 0 of levels 0 to 2 and rows 0 to 2 of level 3. The weights
are exact on linear ramps, so a smooth gradient leaves no detail in any
band.

The prediction is computed in half units vertically and expanded
horizontally with the usual 1-4-6-4-1 expand, then rounded to the grid
of the level and saturated to the sample range:

.. code-block:: text

   V[j]  = wa * A[j] + wb * B[j]                                  (signed)
   x = 2j      : Hs = V[mir(j-1, Wc)] + 6 * V[j] + V[mir(j+1, Wc)]
   x = 2j + 1  : Hs = 4 * V[j] + 4 * V[mir(j+1, Wc)]
   P_l[y][x]   = clamp(rnd(Hs, 4 + q_l), 0, 65535 >> q_l) << q_l

Wc is the width of the coarse level (W_{l+1}, or 32 for the residual). Hs
is 16 times the predicted value. In the analysis the prediction is
computed for both channels from G_{l+1} (or R). In the collapse it is
computed for luma from the collapsed rows of section 4.7 with exactly the
same rule, so the collapse reproduces the analysis exactly when fusion
changes nothing.

The detail of each channel is D = G_l[detail row][x] - P_l[y][x]. It lies
on the grid of the level and within -65535 to 65535.

4.5 Gradients, tensor and agreement
-----------------------------------

Gradients are central differences over the 3x3 interior of the window,
for each channel, rounded and saturated to 8-bit signed:

.. code-block:: text

   for r, s in -1 .. 1:
     gx[r][s] = clamp(rnd(W[r][s+1] - W[r][s-1], 5), -128, 127)
     gy[r][s] = clamp(rnd(W[r+1][s] - W[r-1][s], 5), -128, 127)

One gradient unit is two input codes. Each of the nine positions gives
eight signed 8x8 products, 72 in all: three for each channel and two
cross products. Each is summed over the nine positions:

.. code-block:: text

   SLxx = sum gxL * gxL    SLyy = sum gyL * gyL    SLxy = sum gxL * gyL
   SNxx = sum gxN * gxN    SNyy = sum gyN * gyN    SNxy = sum gxN * gyN
   SCx  = sum gxL * gxN    SCy  = sum gyL * gyN

Each channel's energy is the larger eigenvalue of its 2x2 structure
tensor, approximated without a square root. The cross energy is the sum
of the two cross products:

.. code-block:: text

   EL    = (SLxx + SLyy + max(|SLxx - SLyy|, 2 * |SLxy|)) >> 1
   EN    = (SNxx + SNyy + max(|SNxx - SNyy|, 2 * |SNxy|)) >> 1
   cross = SCx + SCy
   total = EL + EN

EL and EN are at most 294,912 and total at most 589,824 (20 bits).

The agreement A8 is 256 times cross over total, as an 8-bit fraction,
computed by leading-one normalization and a 64-entry reciprocal table:

.. code-block:: text

   if cross <= 0 or total = 0:  A8 = 0
   else:
     p     = position of the leading one of total       (0 .. 19)
     i     = floor(total * 2^6 / 2^p) - 64               (0 .. 63)
     RECIP = floor((2^20 + floor((64 + i) / 2)) / (64 + i))
     A8    = min(255, rnd(cross * RECIP, 6 + p))

RECIP is 16,384 for i = 0 and 8,257 for i = 63. The energy index is the
leading-one position of EL / 8, a number from 0 to 15:

.. code-block:: text

   eidx = 0 if (EL >> 3) = 0, else floor(log2(EL >> 3))

4.6 Fusion
----------

Fusion acts on the luma detail D_L with the NIR detail D_N, the agreement
A8 and the energy index of the same window. THRESHOLD_l (12 bits, in
1/16 code) and ENERGY_TABLE[eidx] (8 bits, 128 is unity) come from the
configuration of the stripe.

.. code-block:: text

   if seed row or FUSION_ENABLE[l] = 0:
     F = D_L
   else:
     B = D_L + rnd(A8 * (D_N - D_L), 8)
     t = rnd(THRESHOLD_l * ENERGY_TABLE[eidx], 7)
     S = sign(B) * max(|B| - t, 0)
     F = clamp(rnd(S, q_l) << q_l, -65536, 65536 - 2^q_l)

B lies between D_L and D_N, so it needs no saturation. F of level 0
holds in 13 bits (whole codes) and F of level 1 in 14 bits (half codes).

4.7 Collapse
------------

The collapse runs from the residual up. Each level adds its fused detail
to the prediction from the collapsed coarser level, with the rule of
section 4.4, and saturates to the sample range on its grid.

.. code-block:: text

   C_3[m][x] = clamp(F_3[m][x] + P_3(R)[m][x],    0, 65535)
   C_2[y][x] = clamp(F_2[y][x] + P_2(C_3)[y][x],  0, 65535)
   C_1[y][x] = clamp(F_1[y][x] + P_1(C_2)[y][x],  0, 65528)
   OUT[y][x] = clamp(F_0[y][x] + P_0(C_1)[y][x],  0, 65520) >> 4

The residual is used as it is, so the color low band passes unchanged.
With every FUSION_ENABLE bit at 0, OUT equals the input luma exactly.

4.8 Output
----------

The output stripe has the same 512 x H raster as the input, in raster
order. TUSER is set on the first pixel of the stripe and TLAST on the
last pixel of every line (column 511). TDATA[11:0] carries OUT and
TDATA[15:12] is zero.

5. Stripe handling
==================

5.1 Input framing
-----------------

The configured geometry decides where each pixel belongs. TUSER and TLAST
are checked against it and never move the counters.

When the input stage expects the first pixel of a stripe, it accepts and
discards every pixel whose TUSER is 0. The first pixel with TUSER set
starts the stripe, its counters and its configuration. This is the state
after ``rst_core_n`` and after every stripe has drained, so after a core
reset in mid-stripe the rest of the interrupted stripe is discarded until
the next stripe start.

Inside a stripe every accepted pixel is taken at the next raster position
whatever its TUSER and TLAST. A TLAST that is missing on column 511 or
present on another column, and a TUSER inside a stripe, set the sticky
LINE_ERROR status bit. The stripe then completes with the pixels as
received, so the output keeps its 512 x H raster.

5.2 Stripe start and drain
--------------------------

Before the first pixel of a stripe is accepted, the configuration set of
section 8 is copied into the core if a new set has been committed or the
core has none since its reset. Each stripe runs entirely on one set.

The top rows of every level are mirrored from the stripe's own rows 1 and
2, and predictions start from the seed rows of section 4.4, so nothing
that the stores hold of the previous stripe reaches the new one.

After the last input row, ``s_axis_tready`` stays low while the scheduler
runs the mirrored bottom rows of every level and the collapse, until the
last pixel of the stripe and its TLAST have been written to the output
FIFO. Only then is the next TUSER pixel accepted.

6. Architecture
===============

The units are one SystemVerilog module each. The SRAMs, the clock gates
and the synchronizers stand behind wrappers (``dnr_sram_*``,
``dnr_clock_gate``, ``dnr_sync``).

The remaining subsections are completed with the RTL.

7. Memories
===========

The eight macros are the kit's single-port SRAMs, with full-word writes.

============================= ================== ================================
Role                          Macro              Word
============================= ================== ================================
Level-0 row banks 0 to 3      fakeram_256x64     two columns of one row, luma and
                                                 NIR each in a 16-bit field
Level-1 rows                  fakeram_256x128    one column, four rows
Level-2 and level-3 rows,     fakeram_256x128    one column, four rows (128 + 64
collapse and residual rows                       words), then 64 words of
                                                 collapsed level-2 and level-3
                                                 rows and residual rows
Fused level-1 coefficients    fakeram_256x128    nine 14-bit values in raster
                                                 order
Fused level-0 coefficients    fakeram7_2048x39   three 13-bit values in raster
                                                 order, a ring of 12 rows
============================= ================== ================================

The stored fields have the ranges in the following table.

============================ ============ ============================ ==============
Field                        Store        Range                        Stored bits
============================ ============ ============================ ==============
G_0 luma, NIR                level-0      0 .. 4095 codes              12 of 16
G_1 luma, NIR                level-1      0 .. 4095.5 in 1/2 code      13 of 16
G_2, G_3 luma, NIR           level-2/3    0 .. 65535 in 1/16 code      16
R luma, NIR                  level-2/3    0 .. 65535 in 1/16 code      16
C_2, C_3 luma                level-2/3    0 .. 65535 in 1/16 code      16
F_1                          fused L1     -8192 .. 8191 half codes     14, signed
C_1                          fused L1     0 .. 8191 half codes         14
F_0                          fused L0     -4096 .. 4095 codes          13, signed
============================ ============ ============================ ==============
