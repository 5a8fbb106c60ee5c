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
1.125 GHz (888.8 ps) on ``clk_core``, or at 1.25 GHz (800 ps) in the faster
speed grade. One layout serves both grades (section 12). A 32-bit
AHB-Lite slave on the 400 MHz ``clk_fab`` holds the configuration and
status. The three sensor heads of the chip share the one instance stripe by
stripe. A stripe is 512 columns wide and its height is configured.

One shared engine computes one 5x5 window a cycle of whichever level the
scheduler names. A group of 64 level-0 pixels needs 64 + 16 + 4 + 1 = 85
windows, so the throughput is 64 pixels per 85 cycles (847 Mpixel/s at
1.125 GHz, 941 Mpixel/s at 1.25 GHz). This covers three 4K25 heads, or
three 4K30 heads in the faster grade, with the stripe overlap and the drain
at the end of each stripe.

The RTL is frozen at commit 64edb67. A later change to the RTL needs a
reason from a report, a review or a failing test, which its commit gives.
Since the freeze, commit 5fa323c changed the reset select and the port gate
for the crossings failure of run r04 (section 9.3).

2. Clocks, modes and resets
===========================

The clocks and modes are listed in the following table.

=========== ============ =============== =========================================
Clock       Functional   Scan shift      Notes
=========== ============ =============== =========================================
clk_core    888.8 ps     10 ns           pixel path, engine, SRAMs; enters at SW;
                                         800 ps in the 1.25 GHz grade
clk_fab     2.5 ns       10 ns           AHB-Lite slave and register file
=========== ============ =============== =========================================

The two clocks are asynchronous. In the functional mode (``func``)
``test_mode`` and ``scan_en`` are 0, and each clock runs at its period in the
table, ``clk_core`` at the period of its speed grade. Other periods are not
supported. In the scan shift mode (``shift``)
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
both directions, centred on the even rows and columns of the finer level.
Columns are mirrored at both sides of the stripe. Rows above the top and
below the bottom of the level are extended linearly about the border row,
so a vertical ramp stays a ramp on every level. For l = 0, 1, 2 and each
channel:

.. code-block:: text

   E_l[y][x] = 2 G_l[0][x] - G_l[-y][x]                         y < 0
   E_l[y][x] = 2 G_l[H_l - 1][x] - G_l[2 (H_l - 1) - y][x]      y > H_l - 1
   E_l[y][x] = G_l[y][x]                                         otherwise

   w = (1, 4, 6, 4, 1) for offsets -2 .. 2
   S = sum over a, b of w[a] * w[b] * E_l[2i + a][mir(2j + b, W_l)]
   G_{l+1}[i][j] = rnd(S, 8 + q_{l+1}) << q_{l+1}

An extended sample can lie outside the sample range, but S cannot. Folded
onto the rows of the level, the vertical weights on rows 2i - 2 to
2i + 2 are those of the following table. They are never negative, so S
lies in 0 to 256 * 65535 as it does away from the borders.

========================= ======================= ============================
Coarse row                Weights on rows         Vertical sum
                          2i - 2 .. 2i + 2
========================= ======================= ============================
i = 0                     0, 0, 16, 0, 0          16 G_l[0]
2i = H_l - 2 (last row)   1, 4, 5, 6, 0           row H_l is the extended row
every other row           1, 4, 6, 4, 1
========================= ======================= ============================

The residual rows are reduced from level 3 in the same way, centred on
level-3 row 2h, with the top border extended linearly. Only rows h = 0 to
H_4 - 2 are used, so the bottom border is never reached. Row H_4 - 1
would need the level-3 row below the stripe and is never formed.

.. code-block:: text

   R[h][j] = rnd(S over E_3 centred on (2h, 2j), 8)      0 <= h <= H_4 - 2

4.3 Window and detail row
-------------------------

The window of level l is a 5x5 block of samples W[r][s], r and s from -2
to 2. For levels 0 to 2 the window is centred on the detail row c, so
W[r][s] = G_l[mir(c + r, H_l)][mir(x + s, W_l)] and the detail sample is
G_l[c][x]. Unlike the reduce, the window mirrors its rows at both borders.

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

A is coarse row a and B is coarse row a - 1. When a is 0, B is row a as
well, and the detail row is a single-row row, predicted from one coarse
row. When a is negative, the detail row is a seed row and its prediction
is 0. Fusion passes the detail of seed rows and single-row rows unchanged
(section 4.6). These rows are given in the following table.

======== ============ =================
Level    Seed rows    Single-row rows
======== ============ =================
0 to 2   0            1 and 2
3        0 to 2       3 and 4
======== ============ =================

The weights are exact on linear ramps, so a smooth gradient leaves no
detail away from the side columns of section 5.3, except in the
single-row rows, whose prediction is flat. Fusion is kept off on these
rows because the rows below them are predicted by extrapolation from
them, so a change that fusion made to their ramp detail would be carried
down the collapse into the finer levels. The cost is that the single-row
rows are not denoised in their own band, as on seed rows. On the flat
noise field of the model's testbench (section 11.1), rows 1 and 2 of the
512 x 256 output keep a variance of 1417 codes squared, about that of the
input (1366 over the stripe), while rows 3 to 255 fall to 1037.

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

   if seed row, single-row row or FUSION_ENABLE[l] = 0:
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
section 8 is copied into the core if the core has none since its reset or
sees the new mark of a committed set (section 8.2). Each stripe runs
entirely on one set.

Above its top row, every level takes the stripe's own rows 0 to 2, which
the windows mirror and the reduce extends (section 4.2), and predictions
start from the seed rows of section 4.4, so nothing that the stores hold
of the previous stripe reaches the new one.

After the last input row, ``s_axis_tready`` stays low while the scheduler
runs the bottom border rows of every level and the collapse, until the
last pixel of the stripe and its TLAST have been written to the output
FIFO. Only then is the next TUSER pixel accepted.

5.3 Side columns
----------------

The sides of a stripe stay mirrored on every level. The mirror bends the
reduced samples of the first two columns and of the last column of each
coarse level. The reduce, the expand of the prediction and the 5x5 window
then widen the bent band at every finer level to twice its width and one
or two columns more. The columns of each level that depend on the sides
are given in the following table.

======= ================ ================
Level   Left side        Right side
======= ================ ================
3       0 to 4           60 to 63
2       0 to 10          118 to 127
1       0 to 22          234 to 255
0       0 to 46          466 to 511
======= ================ ================

Output columns 47 to 465 do not depend on the sides. Two stripes cut from
one frame at columns that differ by a multiple of 16 keep the same
sampling grid on every level, so they give exactly the same output in the
frame columns that both hold among their columns 47 to 465. The left side
is one column wider than the right because the coarse samples sit on the
even columns, so column 0 is a sample position and column 511 is not.

6. Architecture
===============

6.1 Units
---------

Every unit is one SystemVerilog module in a file of its own name. The
SRAMs, the clock gate and the synchronizers stand behind wrappers, so the
kit's cells are named in those wrappers only. The units are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Module
     - Clock
     - Job
   * - ``ndola_dnr``
     - both
     - top level, clock control, control units, configuration copy, status,
       pixel path and port gating
   * - ``dnr_core``
     - clk_core
     - pixel path of the core clock domain
   * - ``dnr_core_pkg``
     - 
     - window descriptor shared by the scheduler, the window and the engine
   * - ``dnr_input_stage``
     - clk_core
     - AXI4-Stream slave, four-entry pixel FIFO, framing of section 5.1,
       stripe state
   * - ``dnr_scheduler``
     - clk_core
     - pass and step counters of the four levels, readiness, choice, bank
       requests, column loads and window issue
   * - ``dnr_row_banks``
     - clk_core
     - the four level-0 row banks
   * - ``dnr_coarse_store``
     - clk_core
     - level-1 store and level-2/3 store with their readers, gathers and
       port arbitration
   * - ``dnr_column_reader``
     - clk_core
     - sweeps of coarse column words into a prediction FIFO and a window
       FIFO
   * - ``dnr_row_reader``
     - clk_core
     - reads of two ring rows (residual or collapsed level 3) into a FIFO
   * - ``dnr_hold_fifo``
     - clk_core
     - small register FIFO whose pops are reserved ahead of time
   * - ``dnr_window``
     - clk_core
     - row rotation, level-0 hold register, window registers, live FIFOs,
       prediction rows and engine input register
   * - ``dnr_engine``
     - clk_core
     - shared engine of all four levels, collapse of levels 2 and 3
   * - ``dnr_gradient``
     - clk_core
     - gradients of section 4.5
   * - ``dnr_tensor``
     - clk_core
     - 72 products and the eight tensor sums of section 4.5
   * - ``dnr_agreement``
     - clk_core
     - energies, agreement A8 and energy index of section 4.5
   * - ``dnr_reduce``
     - clk_core
     - reduce of section 4.2
   * - ``dnr_predict``
     - clk_core
     - prediction of one channel, section 4.4
   * - ``dnr_fusion``
     - clk_core
     - blend and soft threshold of section 4.6
   * - ``dnr_collapse_add``
     - clk_core
     - fused detail plus prediction, saturated to the grid (section 4.7)
   * - ``dnr_reconstruct``
     - clk_core
     - collapse side, the four units below wired together
   * - ``dnr_level0_ring``
     - clk_core
     - fused level-0 store, a FIFO of twelve F0 rows
   * - ``dnr_level1_store``
     - clk_core
     - fused level-1 store with the F1 FIFO, the C2 ring, the C1 rows and
       an eight-requester arbiter
   * - ``dnr_level1_collapse``
     - clk_core
     - C1 rows from F1 and C2
   * - ``dnr_output_stage``
     - clk_core
     - OUT from F0 and C1, output FIFO, AXI4-Stream master
   * - ``dnr_lane_unpacker``
     - clk_core
     - two-word read queue that hands out one field a pop
   * - ``dnr_ahb_slave``
     - clk_fab
     - AHB-Lite slave, shadow set, STATUS bits and read data
   * - ``dnr_config_fabric``
     - clk_fab
     - committed set, new mark and copy grant
   * - ``dnr_config_core``
     - clk_core
     - copy request, core copy of the committed set, ``config_ready``
   * - ``dnr_status_fabric``
     - clk_fab
     - status synchronizers, event edges and stripe counter
   * - ``dnr_status_core``
     - clk_core
     - status levels and stretched events
   * - ``dnr_clock_control``
     - clk_core
     - core reset synchronizer and engine clock gate
   * - ``dnr_clock_gate``
     - clk_core
     - wrapper of the kit's integrated clock gate
   * - ``dnr_sync``
     - either
     - two-flop synchronizer of one level signal
   * - ``dnr_sram_256x64``
     - clk_core
     - wrapper of ``fakeram_256x64``, requester select, one-request check
   * - ``dnr_sram_256x128``
     - clk_core
     - wrapper of ``fakeram_256x128``, requester select, one-request check
   * - ``dnr_sram_2048x39``
     - clk_core
     - wrapper of ``fakeram7_2048x39``, requester select, one-request
       check

6.2 Passes and schedule
-----------------------

The engine takes one window a cycle. In every cycle the scheduler decides
which levels load a window column and which level issues a window.

Each level runs passes in order. Pass n of a level has the live row n,
which is the row that the finer level is producing (the input row at
level 0), and the window rows n - 4 to n, mirrored at both borders of the
level. Levels 0 to 2 centre their windows on row c = n - 2. Level 3 takes
its detail at the newest row m = n (section 4.3). The reduce takes the
same mirrored rows, together with two flags that the scheduler issues
with the window, ``top_border`` in pass 2 (centre row 0) and
``bottom_border`` in pass H_l (centre row H_l - 2). With them it applies
the border weights of section 4.2, so the extension is linear although
the window is mirrored. The passes are given in the following table.

======= ============== =============================== ==================== ================================
Level   Passes         Live row of pass n              Passes with windows  Rows written
======= ============== =============================== ==================== ================================
0       0 to H + 2     input row n (n < H)             2 to H + 2           row n into the banks
1, 2    0 to H_l + 1   reduce in pass 2n + 2 of l - 1  2 to H_l + 1         row n into the coarse store
3       0 to H_3 - 1   reduce in level-2 pass 2n + 2   all                  row n into the level-3 words
======= ============== =============================== ==================== ================================

Level-0 pass H + 2 holds only the two tail windows of pass H + 1. Passes
n >= H_l are the mirrored bottom rows, which have no live row and write
nothing. Level-3 windows with m = 0 and m = 1 are formed but belong to
seed rows (section 4.4).

Step k of a pass loads column k of the window (k < W_l) and issues the
window at x = k - 2 (k >= 2). The two tail windows x = W_l - 2 and
W_l - 1 load nothing and take their right columns through the mirror
select. Level 0 runs its two tail steps together with the first two loads
of the next pass, so a level-0 row costs exactly 512 slots. A coarse
level loads its first two columns in steps without a window, beside a
window of another level. The prediction rows (A and B at the coarse
columns j - 1, j and j + 1) slide with the steps, and a new coarse column
enters at every even step k <= W_l - 2.

A window on an even centre row and an even column also produces a sample
of the next coarser level, or of the residual at level 3 (centre n - 2
even and not negative). The sample is pushed into the live FIFO of that
level, and a coarse window runs right behind the reduce that makes the
newest sample of its column. The windows of each level therefore run in
the input rows of the following table.

================================ =================
Windows                          Input row
================================ =================
level 0, centre row c            c + 2
level 1, centre row c            2c + 6
level 2, centre row c            4c + 14
level 3, newest row m            8m + 14
================================ =================

In every cycle the next step of each level is checked against the needs
in the following table. Only the needs of the step's own kind apply (a
load-only step needs no result space, for example).

=========================== ============================= =====================================
Need                        Level 0                       Levels 1 to 3
=========================== ============================= =====================================
live sample                 pixel in the input FIFO       entry in the live FIFO of the level
stored rows                 bank read within the step     entry in the window FIFO of the level
prediction rows (even step) entry in the prediction FIFO  entry in the prediction FIFO, and at
                                                          level 2 in the collapsed-row FIFO
result space (window step)  ``f0_space_ok``               ``f1_space_ok`` at level 1,
                                                          ``c2_space_ok`` at level 2, none at 3
room for the reduced sample live FIFO of level 1 not full live FIFO of the next level not full,
                            with samples in flight        with samples in flight counted
                            counted
=========================== ============================= =====================================

The choice rule is as follows. One coarse level acts a cycle. It is the
highest ready level whose step issues a window or, when no such level is
ready, the highest ready level whose step only loads. Level 0 acts in the
same cycle unless both level 0 and the chosen coarse level would issue a
window. An input bubble or a missing credit therefore idles only the level
concerned, and coarse levels whose inputs are ready go on.

With the input always valid and the sink always ready, the engine is never
idle inside a stripe. An input row on which all four levels run windows
carries 512 level-0, 256 level-1, 128 level-2 and 64 level-3 windows. That
is 960 slots, or the pattern 8 : 4 : 2 : 1 in 15 cycles, and such a row
accepts 8 pixels in 15 cycles. These are the input rows 8m + 6, which hold
a level-2 pass on an even centre and a level-3 pass. Odd input rows carry
almost only level-0 windows. From row 7 on, odd input rows stall briefly
inside the row and take 519 to 529 cycles for their 512 pixels. Rows 1, 3
and 5 take 512. A
group of eight input rows holds 4096 + 1024 + 256 + 64 = 5440 windows,
which is 85 slots per 64 pixels.

The rows of one period, measured in the identity testbench of the core
(512 x 64 stripe, rows 16 to 32), are given in the following table. The
cycles of a row run from its first pixel to the first pixel of the next
row. The coarse passes do not start and end with the input rows, so a few
windows of a pass fall into the next input row.

============ ======= ========= ========= ========= =========
Input row    Cycles  Level 0   Level 1   Level 2   Level 3
============ ======= ========= ========= ========= =========
8m           761     513       248       0         0
8m + 1       519     511       8         0         0
8m + 2       883     513       249       121       0
8m + 3       525     511       7         7         0
8m + 6       943     513       249       122       59
8 rows       5440    4096      1024      256       64
============ ======= ========= ========= ========= =========

From row 7 on, rows 8m + 5 and 8m + 7 take 519 and 529 cycles, and row
8m + 4 makes up the rest of the period. The throughput figures are given in the following
table.

================================================= ===================================
Figure                                            Value
================================================= ===================================
cycles per 64 accepted pixels, rows 24 to 56 of   85.00
512 x 64, sink always ready
512 x 2160 stripe, first pixel to end of drain    1,474,338 cycles (85.32 per 64
                                                  pixels, 1.31 ms)
drain, last input pixel to end of drain           6,756 cycles
================================================= ===================================

The first pixel and the last input pixel are measured at their handshakes.
The drain ends in the first cycle in which ``s_axis_tready`` is high again,
with no new set waiting to be copied.

Everything that depends on the pass number alone (live row, window rows,
last pass, seed rows, single-row rows, reduce border flags, mirrored row
sources) is decoded for the next pass in a three-stage pipeline and taken
over at the end of the pass. The seed, single-row and border flags travel
with each window in its descriptor, and the seed and single-row flags
switch fusion off for that window. A pass lasts at least 64 steps, and an
assertion checks that the decode is ready at every pass end.

After input row H - 1 the input stage holds ``s_axis_tready`` low
(section 5.2). The scheduler then runs the passes without a live row,
level-0 passes H to H + 2, level-1 and level-2 passes H_l and H_l + 1 and
the remaining level-3 passes, until level 0 has reached centre row H - 1,
level 1 centre row H_1 - 1, level 2 centre row H_2 - 1 and level 3 newest
row H_3 - 1. The stripe ends when the collapse side reports that the last
pixel and its TLAST are in the output FIFO. The drain of a 512 x 2160
stripe lasts about 13 output rows, and its length is set by the collapse
side.

6.3 Engine pipeline
-------------------

A step is decided in cycle D, and its window reaches the engine input
register in cycle E0 = D + 4. The cycles from the decision to the results
are given in the following table.

========= ========= =========================================================
Cycle     Engine    Action
========= ========= =========================================================
D                   choice, input FIFO pop, reservation of the FIFO entries
                    that the step uses
D + 1               bank address and enable from registers (level 0), bank
                    write of the live pixel pair
D + 2               macro data through the row rotation into the window
                    register (level 0), FIFO heads into the window register
                    and the write-back word (coarse levels), prediction rows
                    shift and reserved entries pop
D + 3               level select and column mirror of the issued window
D + 4     E0        engine input register valid
D + 5     E0 + 1    gradients
D + 7     E0 + 3    reduced sample, pushed into the live FIFO of the next
                    level, and predictions of both channels
D + 8     E0 + 4    tensor sums and details of both channels
D + 18    E0 + 14   agreement A8 and energy index
D + 23    E0 + 19   fused detail F
D + 24    E0 + 20   collapsed value of levels 2 and 3
D + 25    E0 + 21   F0, F1, C2 and C3 valid at the engine outputs
========= ========= =========================================================

The arithmetic units have the latencies in the following table. Each stage
of a unit holds at most one 8x8 product, one adder-tree level pair, one
table look-up or one barrel shift.

===================== ========= ========== ===========
Unit                  Latency   Input at   Output at
===================== ========= ========== ===========
dnr_gradient          1         E0         E0 + 1
dnr_tensor            3         E0 + 1     E0 + 4
dnr_agreement         10        E0 + 4     E0 + 14
dnr_reduce            3         E0         E0 + 3
dnr_predict (3 uses)  3         E0         E0 + 3
detail register       1         E0 + 3     E0 + 4
dnr_fusion            5         E0 + 14    E0 + 19
dnr_collapse_add      1         E0 + 19    E0 + 20
result registers      1         E0 + 20    E0 + 21
===================== ========= ========== ===========

The three predictions are of luma, of NIR and, for level-2 windows, of the
collapsed level-3 rows. The details wait for the agreement in a delay line
of ten stages. Datapath registers have no reset and load only with the
valid of their stage, and the valid chain resets. An assertion compares
the valid output of every unit with its latency. The engine keeps no state
between windows other than its pipeline, so windows of different levels
follow each other in consecutive cycles.

6.4 Read-cycle path
-------------------

A level-0 window takes its four stored rows straight from the banks. The
bank address and enable leave registers in cycle D + 1, the macros launch
their data at the edge that starts D + 2, and the data enters the window
register at the end of D + 2. The path runs from the macro output through
a 4-to-1 selection of the bank that holds each window row, then the select
between bank data, hold register and live pixel, and the load enable of
the window register, to its D pin. Nothing else is on it. The odd column of
each word is kept in the level-0 hold register at the even step and loaded
from there at the odd step, so it never follows the macro in the same
cycle.

This is an ordinary single-cycle path without a timing exception. Its
budget at the slow corner is given in the following table.

=================================================== ==========
Item                                                Budget
=================================================== ==========
macro clock to output, typical view                 218 ps
macro late derate (50%)                             109 ps
wire from the macro pins to the rotation            60 ps
bank selection, source select and load enable       90 ps
derate on cells and wires (5%)                      8 ps
setup of the window register                        30 ps
clock uncertainty                                   25 ps
clock arrival difference, macro to register         40 ps
Total                                               580 ps
=================================================== ==========

The path takes about 580 ps of the 888.8 ps period, and of the 800 ps
period of the faster grade. The macro's Liberty
view is typical only and gives 218 ps from clock to output. The kit's own
flip-flops are 1.41 to 1.58 times slower at the slow corner than at the
typical one, so the macros take a late derate of 1.50 and an early derate
of 0.50, and their setup and hold times a derate of 1.50, in both modes.
The budget rests on that view and is an estimate. The coarse stores and the fused stores capture
their read data directly in holding FIFOs or read queues in the cycle
after the read edge, so their read paths are shorter.

6.5 Streams and credits
-----------------------

The analysis side passes three streams to the collapse side. Every signal
is driven from a register on ``clk_core``. The signals are listed in the
following table.

====================== ====== ========= ====================================================
Signal                 Width  To        Meaning
====================== ====== ========= ====================================================
stripe_start           1      collapse  pulse in the cycle the TUSER pixel is accepted
stripe_height          12     collapse  H, stable until stripe_output_done
f0_valid, f0_value     1, 13  collapse  F0 in whole codes, level-0 raster order
f1_valid, f1_value     1, 14  collapse  F1 in half codes, level-1 raster order
c2_valid, c2_value     1, 16  collapse  C2 luma in 1/16 code, level-2 raster order
f0_space_ok            1      analysis  the level-0 ring takes 64 more F0 values
f1_space_ok            1      analysis  the F1 FIFO takes 64 more F1 values
c2_space_ok            1      analysis  the C2 ring takes 64 more C2 values
stripe_output_done     1      analysis  pulse, the last pixel and its TLAST are in the
                                        output FIFO
====================== ====== ========= ====================================================

Each stream carries at most one value a cycle, strictly in raster order of
its level, and has no handshake. The three valids can be 1 in the same cycle.
The collapse side counts positions from ``stripe_start`` and clears all
its pointers there. Nothing of an earlier stripe is then in flight,
because the previous stripe has ended with ``stripe_output_done``.

The scheduler issues a level-0 window only while ``f0_space_ok`` is 1, a
level-1 window only while ``f1_space_ok`` is 1 and a level-2 window only
while ``c2_space_ok`` is 1. Level-3 windows feed no stream. Each credit is
registered from the occupancy register,

.. code-block:: text

   space_ok = (occupancy <= capacity - 64 - 4)

and a value is counted from its valid until the cycle after its consumer
has taken it (a C2 value until its row is released). The margin covers
the pipeline. A window decided in cycle D delivers its value in cycle
D + 25, so at most 25 values of a stream are in flight, and the credit is
two registers behind the stream, which the 4 covers. The capacities are
given in the following table.

======== ============ =========== ================================================
Stream   Capacity     Threshold   Peak need
======== ============ =========== ================================================
F0       6144         6076        10 rows plus the C2 tail (section 7.4)
F1       1152         1084        1024, F1 rows 2k + 1 to 2k + 4 before C1 row
                                  2k + 1 can start
C2       328          260         255, row k - 1 and row k but its last value
======== ============ =========== ================================================

No stream can deadlock. Output row y needs only input rows up to y + 11,
that is F0 rows up to y + 9. C1 row 2k + 1 needs C2 row k, which needs
the level-1 windows of row 2k + 4, and 1024 + 64 + 4 <= 1152. C2 row
k - 2 is released by C1 row 2k, which needs only C2 row k - 1. The collapse
side may also drop a credit because the output is held back, and this
stalls only the level concerned.

6.6 Collapse side
-----------------

The collapse side keeps F0 in the fused level-0 store and F1, C2 and C1
in the fused level-1 store (section 7). It computes each C1 row as soon as
its C2 rows are complete, and each output row as soon as its C1 rows are
complete. Every store is a FIFO or a small ring with row counters.

With a(y) = floor((y - 1) / 2), a fine row y uses the coarse rows a and
a - 1 (a for both when a = 0), and y = 0 is the seed row. This covers
both parities of section 4.4. The collapse starts its rows by the rules in
the following table. All counters are cleared by ``stripe_start``.

================================ =====================================================
Event                            Condition
================================ =====================================================
start of C1 row q                C2 rows complete >= floor((q + 1) / 2), and q < 3 or
                                 output rows read >= 2q - 1
start of output row y            C1 rows complete >= floor((y + 1) / 2)
release of C2 row r              C1 row 2r + 4 has read its last C2 word
row counted complete             the write of its last word is granted
================================ =====================================================

C1 row q overwrites the slot of row q - 3, which output row 2q - 2 reads
last, hence the second condition. The level-1 collapse reads the newer and
older C2 rows as a row pair through two-word queues and slides them
through a window of three columns with mirrored ends, so the prediction
sees the columns j - 1, j and j + 1. It computes

.. code-block:: text

   C_1[y][x] = clamp(F_1[y][x] + P_1(C_2)[y][x], 0, 65528)

with one ``dnr_predict`` (3 cycles) and one ``dnr_collapse_add`` (1
cycle), and the pipeline never stalls after issue. The C1 values are
packed nine to a word and written into the row slot.

The output stage reads the C1 row pair and the F0 values in the same way
and computes OUT of section 4.7 with its own ``dnr_predict`` and
``dnr_collapse_add``. The result enters an output FIFO of 8 entries, in
front of the port registers of ``m_axis_tdata``, ``m_axis_tuser``,
``m_axis_tlast`` and ``m_axis_tvalid``. An output pixel is issued only
when the FIFO count plus the pixels in flight is below 8, so the FIFO
never overflows. ``stripe_output_done`` is pulsed when the last pixel of
the stripe, with TLAST, enters the FIFO. The latencies of the collapse
side are given in the following table.

=============================================== ==================================
Path                                            Cycles
=============================================== ==================================
C1 issue to C1 value at the store               4
C1 value to its SRAM write                      up to 9 (word packing), then up
                                                to 3 (arbitration and port)
C2 row complete to first C1 issue               about 6
C1 row complete to first output issue           about 6
output issue to output FIFO                     4, then 1 into the port register
=============================================== ==================================

When the sink holds ``m_axis_tready`` low, the output FIFO fills, the
output stops issuing, the fused level-0 store fills and ``f0_space_ok``
falls. Level-0 windows then stop, the input FIFO fills and
``s_axis_tready`` falls. Coarse windows go on as long as their own inputs
and credits allow.

7. Memories
===========

The eight macros are the kit's single-port SRAMs, with full-word writes.
Each stands behind a wrapper, whose instance is listed in the following
table, and the macro inside each wrapper is ``u_macro``.

=========================== ========================================== ==================
Role                        Wrapper instance                           Macro
=========================== ========================================== ==================
Level-0 row banks 0 to 3    ``u_core.u_row_banks.u_bank0`` to          fakeram_256x64
                            ``u_bank3``
Level-1 store               ``u_core.u_coarse_store.u_level1_rows``    fakeram_256x128
Level-2/3 store             ``u_core.u_coarse_store.u_level23_rows``   fakeram_256x128
Fused level-1 store         ``u_core.u_reconstruct.u_level1_store``    fakeram_256x128
                            ``.u_fused1``
Fused level-0 store         ``u_core.u_reconstruct.u_level0_ring``     fakeram7_2048x39
                            ``.u_fused0``
=========================== ========================================== ==================

The level-0 banks hold the four rows before the live row. Row n is in bank
n mod 4. The level-1 store holds four level-1 rows. The level-2/3 store
holds four level-2 rows, four level-3 rows and rings of four residual rows
and four collapsed level-3 rows. The fused level-1 store holds the F1
FIFO, three rows of collapsed level 1 and a ring of collapsed level-2
values. The fused level-0 store holds a FIFO of twelve F0 rows.

7.1 Word maps
-------------

Word w of a level-0 bank holds the columns 2w and 2w + 1 of one row, with
the fields in the following table. The remaining bits are written as 0.

========== =======================
Bits       Field
========== =======================
[11:0]     luma of column 2w
[27:16]    NIR of column 2w
[43:32]    luma of column 2w + 1
[59:48]    NIR of column 2w + 1
========== =======================

Word j of the level-1 store holds column j of four level-1 rows. Row r is
in slot r mod 4, bits [32s + 31 : 32s] for slot s, with luma in the low
and NIR in the high 16 bits. The level-2/3 store has the word map in the
following table.

=========== ================================================ =================================
Words       Contents                                         Word
=========== ================================================ =================================
0 to 127    word j is column j of four level-2 rows          four slots as in the level-1
                                                             store
128 to 191  word 128 + j is column j of four level-3 rows    four slots as in the level-1
                                                             store
192 to 223  word 192 + 8 (h mod 4) + g holds the columns     four (NIR, luma) pairs, column
            4g to 4g + 3 of residual row h                   4g + i in bits [32i + 31 : 32i]
224 to 255  word 224 + 8 (m mod 4) + g holds the columns     eight 16-bit luma values, column
            8g to 8g + 7 of collapsed level-3 row m          8g + i in bits [16i + 15 : 16i]
=========== ================================================ =================================

The coarse rows are read once per sweep and written back with the live
sample in the slot of the new row. The ring rows are written whole from
gather registers, so no ring word is read and modified.

The fused level-1 store has the word map in the following table.

=============== ======================================== =======================================
Words           Contents                                 Word
=============== ======================================== =======================================
0 to 127        F1 FIFO of 1152 values in raster order,  nine 14-bit values, lane i in bits
                continuous across rows                   [14i + 13 : 14i], bits [127:126] zero
128 to 156,     C1 row slots 0, 1 and 2, row q in slot   nine 14-bit half codes, column 9w + i
157 to 185,     q mod 3, 29 words a row                  in lane i, the last word holds the
186 to 214                                               columns 252 to 255
215 to 255      C2 ring of 41 words (328 values), row r  eight 16-bit values, column 8w + i in
                starts at word 215 + (16r mod 41)        bits [16i + 15 : 16i]
=============== ======================================== =======================================

The last F1 word of a stripe is partial and filled with zeros. Word w of
the fused level-0 store holds three 13-bit F0 values, lane 0 in bits
[12:0] being the first in raster order. The values run on continuously
across rows, so the 2048 words form a ring of 6144 values, or 12 rows.

7.2 Ranges
----------

The stored fields have the ranges in the following table.

============================ ============ ============================ ==============
Field                        Store        Range                        Stored bits
============================ ============ ============================ ==============
G_0 luma, NIR                level-0      0 .. 4095 codes              12 of 16
G_1 luma, NIR                level-1      0 .. 4095.5 in 1/2 code      13 of 16
G_2, G_3 luma, NIR           level-2/3    0 .. 65535 in 1/16 code      16
R luma, NIR                  level-2/3    0 .. 65535 in 1/16 code      16
C_3 luma                     level-2/3    0 .. 65535 in 1/16 code      16
F_1                          fused L1     -8192 .. 8191 half codes     14, signed
C_1                          fused L1     0 .. 8191 half codes         14
C_2 luma                     fused L1     0 .. 65535 in 1/16 code      16
F_0                          fused L0     -4096 .. 4095 codes          13, signed
============================ ============ ============================ ==============

7.3 Port use
------------

Every macro has one port and takes at most one request a cycle, which an
assertion in each wrapper checks. The level-0 banks are read at the even
step of column 2w, all four at once, and the live pixels 2w and 2w + 1 are
written into the bank of the oldest row, already read, at the odd step of
column 2w + 1. The level-1 store and the level-2/3 store give write-backs
the first place, because a write-back arrives from the window and never
waits. The level-2/3 store then serves the ring writes and last the reads.
The fused level-0 store gives writes the first place. The fused level-1
store has the fixed priority C1 write, F1 write, C2 write, newer C1 read,
older C1 read, F1 read, newer C2 read and older C2 read. Each of its write
sources completes a word at most every 8 cycles and waits at most two
cycles, and every reader holds at most two words, so no requester starves.

The port use on the busiest row is given in the following table. The
figures of the banks and the coarse stores are measured in the identity
testbench of the core. The figures of the fused stores are derived from
the 8 : 4 : 2 : 1 pattern under the worst assumption that a C1 row is
collapsed and the output runs at one pixel a cycle through the whole row,
which never happens at once in steady state.

.. list-table::
   :header-rows: 1
   :widths: 24 16 32 28

   * - Macro
     - Busiest row
     - Accesses in 15 cycles of the busiest pattern
     - Accesses on the busiest row
   * - bank of the oldest row
     - odd row (8m + 1)
     - 4 reads, 4 writes (8 of 15)
     - 256 reads, 256 writes in 519 cycles (99%)
   * - the other three banks
     - every row
     - 4 reads (4 of 15)
     - 256 reads a row
   * - level-1 store
     - 8m
     - 4 reads, 4 write-backs (8 of 15)
     - 257 reads, 250 writes in 761 cycles (67%)
   * - level-1 store
     - 8m + 6
     - 4 reads, 4 write-backs (8 of 15)
     - 257 reads, 251 writes in 943 cycles (54%)
   * - level-2/3 store
     - 8m + 6
     - about 5.9 reads, 3.2 writes (9.1 of 15)
     - 372 reads, 199 writes in 943 cycles (61%)
   * - fused level-0 store
     - 8m + 6
     - 2.67 word writes, 5 word reads (7.67 of 15)
     - 171 writes, 320 reads in 960 cycles (51%)
   * - fused level-1 store
     - 8m + 6
     - 0.44 F1, 0.25 C2 and 1.67 C1 word writes, 1.67 F1, 1.88 C2 and
       1.67 C1 word reads (7.57 of 15)
     - 29 F1 and 16 C2 words a row, 29 C1 words, 29 F1 and 32 C2 reads
       a C1 row, 58 C1 reads an output row

On an odd input row the F0 stream and the output can both run at one value
a cycle, and the fused level-0 store is then busy in at most two of every
three cycles, since each access moves three values.

7.4 Occupancy
-------------

The fused level-0 store limits how far the analysis side can run ahead of
the output. The worst output row is y = 4k + 3. It needs C1 row 2k + 1,
hence C2 row k, which is complete after input row 4k + 14 = y + 11 plus
the time T that the last C2 values take through the pipeline and the C1
row takes to start (the C2 tail). When output row y starts, the store
holds the F0 rows y to y + 9 (5120 values), since F0 row r is produced in
input row r + 2, plus what input row y + 12 has produced by then. The
output rows y to y + 3 then run back to back at one pixel a cycle, faster
than any input row, so the occupancy only falls until the next worst row
y + 4. The peak is 5369 + T values, and the credit threshold of 6076 with
its 68 values of margin for the 25-cycle pipeline holds for T up to about
700 cycles. A longer tail costs throughput, never correctness.

The occupancy over one period of four input rows is given in the
following table. It was traced in the unit testbench of the collapse
side, whose emulated analysis side has a C2 tail of 150 cycles, with the
sink always ready.

================== ====== ========= ======== =============== ======= ======= =========
Input row starts   Cycle  F0 held   F0 rows  Output row,     C1      C2      F1 held
                                             column          rows    rows
================== ====== ========= ======== =============== ======= ======= =========
31 (y + 12, y=19)  19010  5105      9.97     19, 0 (waits    9       4       1018
                                             for C1 row 9)
32                 19522  5518      10.78    19, 90          10      5       674
33                 20290  5279      10.31    20, 337         11      5       760
34                 20802  5281      10.31    21, 327         11      5       768
35 (y + 12, y=23)  21698  5105      9.97     23, 0           11      5       1017
================== ====== ========= ======== =============== ======= ======= =========

The peak in the trace is 5519 values (10.78 rows) of the 6144 that the
store holds. The F1 FIFO peaks at 1018 of its 1152 values and the C2 ring
never holds more than its peak need of 255 values. In the unit testbench
the F1 and C2 credits never fall before the drain, and the F0 credit never
falls with the sink always ready. In the drain, rows carry no level-0
work and the credits do bind.

8. Control
==========

8.1 Configuration set
---------------------

The configuration set has the fields in the following table. The register
map is given in the Ndola-DNR block interface, section 3.

===================== ================== ============ ===============
Field                 Register           Stored bits  Reset
===================== ================== ============ ===============
HEIGHT                GEOMETRY [11:4]    8            135 (2160 rows)
FUSION_ENABLE         FUSION_ENABLE      4            0
THRESHOLD0 to 3       THRESHOLD0 to 3    4 x 12       0
ENERGY_TABLE 0 to 15  ENERGY_TABLE0 to 3 16 x 8       128 each
===================== ================== ============ ===============

The set of 188 bits exists three times. The shadow set in the AHB slave is
written by software. The committed set on ``clk_fab`` is loaded only by a
COMMIT. The core copy on ``clk_core`` is loaded only from the committed
set and is the set in use. The core copy has no reset. It keeps its value
through a core reset, and a copy always comes before the next stripe.

8.2 Commit and copy
-------------------

A write of 1 to CONTROL [0] that gets the OKAY response commits. In its
data phase the committed set is loaded from the shadow set in one
``clk_fab`` cycle and the new mark is set. The response is decided in the
address phase, before HWDATA is valid, so every CONTROL write while the
copy grant is high gets the two-cycle ERROR response. COMMIT_ERROR is set
only when such a refused word write has bit 0 set.

The core copies the committed set at a stripe boundary, when the core has
no set since its reset or the new mark is set. The copy is a four-phase
handshake with the steps in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 10 60 22

   * - Step
     - Side
     - Action
     - Delay
   * - 1
     - core
     - ``config_request`` rises at a stripe boundary, with no copy or
       release running, the synchronized grant low, the hold-off after
       reset over, and no set loaded or the synchronized new mark set
     - 
   * - 2
     - fabric
     - the grant rises one cycle after the synchronized request and
       clears the new mark
     - 2 to 3 clk_fab cycles
   * - 3
     - core
     - on the synchronized grant the whole set is loaded in one cycle,
       the grant is watched for three more cycles, then LOADED is set and
       the request falls
     - 2 to 3, then 4 clk_core cycles
   * - 4
     - fabric
     - the grant falls one cycle after the synchronized request
     - 2 to 3 clk_fab cycles
   * - 5
     - core
     - the release ends on the synchronized grant low, and
       ``config_ready`` rises
     - 2 to 3 clk_core cycles

A copy therefore takes about 16 to 23 ns. The input stage takes the TUSER
pixel of a stripe only while ``config_ready`` is 1, which is the case
when a set is loaded, no copy or release runs and the synchronized new
mark is clear. ``config_ready`` can fall in any cycle, and a copy starts
only in a cycle where it is already 0.

The grant is watched after the load because a fabric reset in that window
drops it. When the grant falls inside the watch, the count restarts and
the set is loaded again when the grant returns, so a fabric reset that
lands on the load never leaves a mixed or stale set. A grant edge reaches
the core two to three cycles late, so the third watch cycle samples the
grant after the load edge.

After a core reset no request is raised for 15 ``clk_core`` cycles
(13.3 ns at 888.8 ps, 12.0 ns at 800 ps). In that time the fabric side
sees the aborted request fall, and a grant still on its way for it
reaches the core's synchronizer, so a new request never rises on a high
grant. The hold-off is set for ``clk_fab`` at its period of 2.5 ns
(section 2), and the grant-low term of step 1 keeps the request low for as
long as the core still sees a grant.

The grant does not rise in a cycle whose address phase is a CONTROL
write. Such a write was answered OKAY on a low grant, and its commit
lands at the next edge, which must not come after the grant has risen. A
commit on the same edge as the rising grant is taken by that copy, so the
rising grant clears the new mark and wins over the commit. Only an
unbroken stream of CONTROL writes can hold the grant off.

8.3 Status crossing
-------------------

The STATUS bits and STRIPE_COUNT come from the sources in the following
table.

=============== ======================================== ===================================
Field           Source                                   Crossing
=============== ======================================== ===================================
PENDING         new mark or grant on clk_fab             none
LOADED          level from the core copy                 synchronizer, 2 to 3 clk_fab late
ACTIVE          level from the input stage (inside a     synchronizer, 2 to 3 clk_fab late
                stripe, drain included)
LINE_ERROR      event, sent as a level of 16 clk_core    synchronizer, rising edge sets the
                cycles                                   sticky bit
STRIPE_DONE     event, sent as a level of 16 clk_core    synchronizer, rising edge sets the
                cycles                                   sticky bit and counts
COMMIT_ERROR    refused COMMIT on clk_fab                none
=============== ======================================== ===================================

An event is sent as a level of 16 ``clk_core`` cycles (12.8 ns at 800 ps)
and the fabric side counts rising edges of the synchronized level. After
each level the core holds the line low for at least 8 cycles (6.4 ns at
800 ps), which is two ``clk_fab`` periods and 1.4 ns for the synchronizer's
setup and the crossing's bound, so that the fabric sees every rising edge.
An event that the core takes while its level is high, or before the low
time has passed, is held pending and raises a new level as soon as the low
time ends. Every event is therefore followed by a rising edge that comes
after it, and a framing error that the core takes after a W1C clear of
LINE_ERROR has taken effect sets LINE_ERROR again, however close it follows
the error before it. Events that wait together give one level. Two
STRIPE_DONE events are a stripe apart, so STRIPE_COUNT counts each drained
stripe once. A toggle would return to 0 in a core reset and reach the
fabric as a false event. A core reset clears the level and the pending
event and starts the low time again, so a level cut by a reset is counted
at most once. An event in the edge of its W1C clear stays set.

8.4 Crossings
-------------

Every signal that crosses between ``clk_core`` and ``clk_fab`` is listed
in the following table by its RTL register name. The second stage of each
synchronizer is ``second_stage`` beside the listed ``first_stage``, and
every first stage feeds only its second stage. Every source is a single
register.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Scheme
     - From
     - To
     - Reset of the stages
   * - synchronizer
     - ``u_config_core.config_request`` (clk_core)
     - ``u_config_fabric.u_request_sync.first_stage`` (clk_fab)
     - rst_fab_n
   * - synchronizer
     - ``u_status_core.loaded_level``
     - ``u_status_fabric.u_loaded_sync.first_stage``
     - rst_fab_n
   * - synchronizer
     - ``u_status_core.active_level``
     - ``u_status_fabric.u_active_sync.first_stage``
     - rst_fab_n
   * - synchronizer
     - ``u_status_core.line_error_level``
     - ``u_status_fabric.u_line_error_sync.first_stage``
     - rst_fab_n
   * - synchronizer
     - ``u_status_core.stripe_done_level``
     - ``u_status_fabric.u_stripe_done_sync.first_stage``
     - rst_fab_n
   * - synchronizer
     - ``u_config_fabric.config_grant`` (clk_fab)
     - ``u_config_core.u_grant_sync.first_stage`` (clk_core)
     - none
   * - synchronizer
     - ``u_config_fabric.config_new``
     - ``u_config_core.u_new_sync.first_stage``
     - none
   * - qualified
     - ``u_config_fabric.committed_groups``,
       ``committed_fusion_enable``, ``committed_threshold``,
       ``committed_energy_table`` (clk_fab)
     - ``u_config_core.height``, ``fusion_enable``, ``threshold``,
       ``energy_table`` (clk_core)
     - loaded on ``copy_load``, the request and the synchronized grant
       with the watch count at 0
   * - reset
     - ``rst_core_n`` (port)
     - ``u_clock_control.reset_first``, ``reset_second``
     - asynchronous clear

The committed set is held while the grant is high, because a COMMIT is
refused then, and the core loads it only while it sees the synchronized
grant. The core-side synchronizers of grant and new mark have no reset,
so that after a core reset the grant of an interrupted copy is still seen.
In the constraints every path between the two clocks is bounded to one
``clk_core`` period from the launching register, without a hold check.

9. Resets and test
==================

9.1 Core reset
--------------

``rst_core_n`` asserts the synchronized core reset at once and releases it
on the second ``clk_core`` edge after the port rises. Every other
``clk_core`` register with a reset uses it synchronously, so ``clk_core``
must run while the reset is applied. A core reset alone has the effects in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Effect
   * - ports
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall in the cycle the
       reset is asserted (section 9.3)
   * - input stage
     - the pixel FIFO empties and the stage expects a stripe start, so
       after the copy it accepts and discards every pixel until one has
       TUSER set (section 5.1)
   * - scheduler and stores
     - all passes, FIFOs and counters restart, and the engine drops the
       windows in flight. The SRAMs keep their contents, and nothing of
       them reaches the next stripe (section 5.2)
   * - collapse side
     - pointers and counters are cleared and the output FIFO empties.
       ``m_axis_tvalid`` stays low until the first output pixel of the
       next stripe
   * - configuration
     - the core copy keeps its value but LOADED is cleared, so the core
       copies the committed set again before the next stripe, after the
       hold-off of 15 cycles. A copy in progress is abandoned, its
       request falls and the grant follows
   * - status
     - LOADED and ACTIVE fall and reach STATUS two to three ``clk_fab``
       cycles later. An event level in progress ends early and counts
       at most once
   * - fabric side
     - unaffected. Registers, STRIPE_COUNT and sticky bits keep their
       values, and every AHB transfer completes

9.2 Fabric reset
----------------

``rst_fab_n`` must be released synchronously to ``clk_fab``, as HRESETn
is, because it resets the ``clk_fab`` registers synchronously and passes
no synchronizer. A fabric reset alone has the effects in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Effect
   * - register file
     - the shadow set, the committed set, STATUS and STRIPE_COUNT return
       to their reset values. The reset values are not marked new
   * - AHB slave
     - HREADYOUT is 1 in reset, and a transfer whose address phase is
       sampled at the first ``clk_fab`` edge at which ``rst_fab_n`` is 1 is
       accepted
   * - pixel path
     - runs on with its copy of the set, and the stripe in progress
       completes
   * - copy in progress
     - the grant falls. If the core's request is still up at the release,
       the request is granted again and the core copies the reset values.
       If the core has finished its watch, it keeps the whole set it
       copied
   * - status
     - an event that reached the core up to 40 ``clk_core`` cycles before
       the release (a pending event waits up to 24 cycles for its level of
       16) can be counted just after it

Both resets must be applied at power-up. The core-side synchronizers of
grant and new mark have no reset and take their value from the fabric
side within two ``clk_core`` edges of an applied ``rst_fab_n``.

9.3 Port gating
---------------

``s_axis_tready`` and ``m_axis_tvalid`` are ANDed at the port with the
synchronized core reset, taken from the second synchronizer flop ahead of the
test-mode select. Both synchronizer flops are cleared asynchronously
as ``rst_core_n`` falls, so no transfer completes in the cycle in which a core
reset is asserted, even between clock edges, nor at the edges after it while
the synchronizer still holds the core in reset. A pulse shorter than the rest
of a cycle is high again at the next edge, and only the synchronized reset
then stops the handshake.

The path from ``rst_core_n`` to the two outputs passes the clear of the
second flop and is timed as an output path. The functional constraints let
the timer follow the flops' clear arcs, so the bound of one ``clk_core``
period on ``rst_core_n`` applies to both outputs, less the output budget of
their interface (310 ps for ``s_axis_tready``, 445 ps for ``m_axis_tvalid``).
The rest of the period is 355 ps at 1.25 GHz for ``m_axis_tvalid``, whose
port is on the east edge while ``rst_core_n`` enters at the south-west
corner. Global placement therefore puts the two flops on a shortest path
between these two pins, at the point nearest the core's centre, from where
they also drive the core's reset tree. The clear also reaches the core's
registers and the engine clock gate through the test-mode select. That
reset holds until the second ``clk_core`` edge after the release, so those
paths have no setup bound, and the release is timed from the second flop's
clock.

The test-mode select of the synchronized reset is one kit cell
(``AO22x2_ASAP7_75t_R`` in ``dnr_reset_select``). Written as a multiplexer,
it was mapped with a consensus term that gave ``rst_core_n`` a path into about
1,700 core registers with ``test_mode`` at 0. That path changed no value, but
it was an unsynchronized crossing in the netlist.

9.4 Clock gates
---------------

The engine root gate ``u_clock_control.u_engine_gate`` is an integrated
clock gate of the kit. Its enable is ``engine_enable`` ORed with the
synchronized reset, so a gated group always sees its reset edges, and its
test enable is ``scan_en``, which holds it open in shift. ``dnr_engine``
and its arithmetic units run on the gated ``engine_clock``.
``engine_enable`` is a register in ``dnr_core``, set by the issue of a
window into the engine input register and held while any engine stage
holds a valid, so the gate closes only when the engine is empty and no
window is coming. An assertion in ``dnr_core`` fails if a valid is in the
engine while the enable is 0. The engine input register, the live FIFOs,
the credits and the streams stay on the ungated clock. In the top-level
testbench the gate is closed in 22% of the cycles of the identity run and
14% of the workload run.

The datapath registers load only with the valid of their stage, so
synthesis infers further clock gates on them (section 10).

9.5 Scan
--------

The modes are set by the test ports as given in the following table.

=========== =========== ========= ============= ======================================
Mode        test_mode   scan_en   Clocks        Resets
=========== =========== ========= ============= ======================================
functional  0           0         888.8 ps (or  as in section 2
                                  800 ps) and
                                  2.5 ns
shift       1           1         10 ns each    held inactive by the tester
=========== =========== ========= ============= ======================================

The block has eight scan chains. Chains 0 to 6 hold the ``clk_core``
registers, split into equal lengths, and chain 7 holds the ``clk_fab``
registers, so no chain crosses a clock domain. Every flop but the two of
the reset synchronizer is a scan flop. The flops are swapped for scan
flops after the floorplan and stitched by location after the first global
placement, so the chains exist only in the netlist, and the RTL drives
``scan_out`` with 0. Each chain's functional flops climb a vertical slab of
the core in seven strips, and the chain ends with a tail of spare flops
(section 13.2). The scan flop has only an inverted output, and repair
may add inverters, so the parity of each chain is taken from the netlist.
No chain ends on the first stage of a synchronizer. ``scan_en`` reaches
the flops through a buffer tree of at most 24 loads a buffer.

With ``test_mode`` at 1 the ``clk_core`` registers take their reset from
the ``rst_core_n`` port and not from the synchronizer, so the tester
controls the core reset directly.

10. Floorplan and clocking
==========================

10.1 Outline
------------

The core holds the standard cells and the eight macros at 46% utilization
and is a 2:3 rectangle standing on its short side. The 2048x39 macro is
166.6 um tall and the kit's macros are never turned, so a landscape outline
could not hold it. With A the standard-cell area of the synthesized netlist
and 10,409 um2 of macros, the core area is (A + 10,409) / 0.46, the width is
the square root of two thirds of that area, and the height is 1.5 times the
width. The width is rounded up to whole placement sites (0.054 um) and the
height to whole row pairs (0.54 um), so that both rails end the core. The
die extends 2.16 um beyond the core on every side.

The plan's 7,500 um2 of cells would give a core of 161.1 um by 241.9 um. The
clock-gated netlist of run r02 (75,310 cells, 22,596 um2 with macros) gave
181.7 um by 272.7 um. The netlist of the RTL freeze (commit 64edb67, 12,259
um2 of cells and 10,409 um2 of macros) gives 181.278 um by 272.160 um, and
this outline is frozen in the flow settings (``FLOOR_CORE_SIZE``), so a later
netlist no longer moves it. The die is 185.598 um by 276.480 um.

10.2 Size
---------

The plan estimated about 50,000 standard cells with 7,500 um2 of cell area.
It left out the holding FIFOs of the ready-driven schedule and the
register arrays that each level keeps, so the planned size is corrected to
the closing synthesis (commit 2e9c896, run r06): 76,900 cells, of which
21,775 are registers and 2,563 clock gates, with 12,533 um2 of cells and
10,409 um2 in the eight macros. Placement adds repair, hold and clock-tree
buffers, and run r06 placed 87,054 cells. Release 1.1 synthesizes the same RTL
against the 800 ps period of the faster grade into 79,076 cells with
12,704 um2 of cells (commit 9cb3e5a), 1,262 of the 2,176 more cells in the
tensor and agreement unit, with the same 21,775 registers
(``runs/size_breakdown.txt``). The table below is that of release 1.0.

The following table gives the size of each unit in that netlist, as
counted by ``make size-breakdown``. Registers and macros are counted by
their instance names. Every other cell is counted in the unit that holds
most of the registers, clock gates and macro pins that it reaches first in
its fanout, and a clock gate in the unit of the registers that it clocks. A
tie splits the cell evenly. The 38 cells with no such fanout are counted by
their fanin. The 8 drivers of ``scan_out`` reach no register either way and
are listed apart, since the scan stitch replaces them.

=========================== ======== ========== ========== ====== ==========
Unit                        Cells    Registers  Cell area  Macros Macro area
                                                (um2)             (um2)
=========================== ======== ========== ========== ====== ==========
input stage                    346        149       63.6      0        0.0
row banks                      349          0       31.3      4     2809.0
scheduler                    5,087      1,062      723.5      0        0.0
window network              17,955      5,905    3,105.5      0        0.0
tensor and agreement        17,770      2,728    2,569.7      0        0.0
fusion                       1,502        255      216.2      0        0.0
reduce and prediction        9,722      1,820    1,365.0      0        0.0
level-1 store and collapse   9,216      2,936    1,525.5      1     1404.5
coarse stores                9,766      5,476    2,134.1      2     2809.0
level-0 ring                   822        237      126.5      1     3387.0
output stage                 2,254        542      346.5      0        0.0
control                      2,104        665      325.5      0        0.0
scan_out drivers                 8          0        0.6      0        0.0
total                       76,900     21,775   12,533.4      8    10409.4
=========================== ======== ========== ========== ====== ==========

Level 3 alone takes 10,040 cells (13.1%), 4,296 registers (19.7%) and
1,914 um2 of cell area (15.3%), in the pieces of the following table. Logic
that the levels share, such as the level select in front of the engine, is
not counted, and words 128 to 255 of the level-2/3 store serve level 3.

========================================== ======= ========== ========== ===========
Piece                                      Cells   Registers  Area (um2) Fifth level
========================================== ======= ========== ========== ===========
level-3 column reader                       1,841      1,346      472.1  repeated
level-3 write-back counters                   102         26       14.4  repeated
residual reader                               618        336      132.8  moved
residual gather and writes                    463        257       93.7  moved
collapsed level-3 reader                      468        195       87.7  repeated
collapsed level-3 gather and writes           518        274      101.4  repeated
level-3 window, live FIFO, prediction rows  3,316      1,266      608.0  repeated
collapsed level-3 rows in the window          227         96       43.1  repeated
collapsed rows at the engine input            253         96       42.4  shared
level-3 scheduler entries                     914        196      132.7  repeated
prediction from collapsed level-3 rows      1,290        191      179.6  shared
level-3 collapse result                        28         17        5.9  repeated
========================================== ======= ========== ========== ===========

A fifth level would repeat the pieces marked so. Level 3 would then take
its collapse prediction from collapsed level-4 rows, as level 2 does from
level 3, so a second collapsed-row reader, gather and set of window rows is
needed. The residual reader and gather move to level 4, and the engine's
collapse prediction and its input registers serve levels 2 and 3 in turn.
This estimate is 7,400 cells, 3,420 registers and 1,470 um2. The level-2/3
store has no free word, and levels 2 to 4 with the residual and both
collapsed levels need 288 words (128 + 64 + 32 + 16 + 32 + 16), so a
second fakeram_256x128 (1,404.5 um2) is added. That is 2,870 um2 in all,
12.5% of the present cells and macros. The estimate leaves out the deeper
level-0 ring and fused level-1 store that the later level-3 collapse would
need, and the wider level fields. A fifth level also takes 341 windows per
256 level-0 pixels, 85.25 cycles per 64 pixels, above the specification's
85. The depth stays 4, because the engine is shared by all levels, the
level-2/3 store carries the level-3 rows, and the 85-slot schedule is the
sum of the four levels.

10.3 Macros and pins
--------------------

The macros stand at the core edges with their pin edges towards the logic
that uses them, as the following table gives. The kit's SRAMs have all pins
on their west edge, so an MY macro has its pins on the east.

============================= ================================================ ===========
Macros                        Lower-left corner                                Orientation
============================= ================================================ ===========
Level-0 banks 0 to 3          west core edge, a column centred on mid-height,  MY
                              bank 0 lowest, four rows (1.08 um) between banks
Fused level-0 store           east core edge, top at the north core edge       R0
Level-1 rows                  x = 0.45 W - 16.72 um, top at the north edge     R0
Level-2/3 rows                x = 0.45 W, top at the north edge                MY
Fused level-1 store           x = 0.55 W, on the south core edge               MY
============================= ================================================ ===========

Rows stop 1.08 um short of every macro. Along each pin edge a soft placement
blockage 4.32 um wide keeps global placement out, so that legalization can
put the hold buffers of the SRAM inputs there. A 256x128 macro has 139 inputs
on an 84 um edge, and five buffers an input take about 51 um2, a strip of
2 um at 30% local density. The channel is twice that because the same strip
carries the read data out. The banks stand four rows apart because abutted
banks left the lowest read pin of each upper bank within M4 spacing of the
supply stripe of the bank below.

The ports are placed as the following table gives. Horizontal pins are on M4
and vertical pins on M5.

============================================== ======= =====================================
Ports                                          Edge    Span
============================================== ======= =====================================
clk_core, rst_core_n                           west    the lowest 2 um of the core
s_axis_*                                       west    3 um above the south edge to 1 um
                                                       below bank 0
m_axis_*                                       east    3 um above the south edge to 1 um
                                                       below the fused level-0 store
test_mode, scan_en, scan_in, scan_out          south   3 um from the west edge to 0.25 W
ahb_*, clk_fab, rst_fab_n                      south   0.25 W to 1 um west of the fused
                                                       level-1 store
============================================== ======= =====================================

10.4 Supply
-----------

Signals use M1 to M7, and the supply mesh uses M8 and M9 above the M1 and M2
rails. The M9 straps are 4.0 um wide at a pitch of 10.8 um, so VSS and VDD
alternate every 5.4 um, and they are the supply pins of the block. M8 runs
parallel to the rails, so a wide M8 strap would cover rails of the other net.
M8 therefore carries one tie over every rail, of the rail's own net, 0.216 um
wide, across the whole core and over the macros. Ties of the two nets
alternate every 0.27 um with 0.054 um between them, so each net has 40% of M8
for lateral current.

Over a macro, the stacks of the other net stand on the macro's M4 stripes
under that net's straps. A tie whose centre lies within 0.218 um of such a
stripe is broken over the strap, 0.2 um clear of it on each side. A piece of
a tie that reaches no strap of its own net is left out, and a tie that passes
within 0.266 um of a stripe of its own net is joined to that stripe's stack.

Every crossing of an M9 strap with a rail of its own net has a via stack two
cuts wide, every crossing with a macro's M4 stripe of its own net a stack of
up to two by two cuts, and every crossing of a tie with a strap of its own net
a row of M8 to M9 cuts. The stacks use a cut pitch of 0.144 um, which keeps
the kit's V6 and V8 cut spacing and makes the two-cut M5 pad 0.168 um wide, an
odd number of M5 minimum widths as the kit's rules require.

The macro grids take no halo of their own, since the rows already stop a
halo short of each macro. With a halo, the grid builder left out 1,185
stacks as obstructed, 1,072 of them at the row ends beside the macros,
which were then fed along their rails from a stack 9.4 to 12.4 um away.
Each rail stack ends in a full M8 to M9 array where a tie of its own net
covers it (2 by 35 cuts, as over the macros), rather than the stack's own
two cuts, because the grid builder adds no array where a via already
stands. The floorplan stops if the builder leaves out a via or a stack site
gets no array.

The bank column draws the densest current (four banks, 16.72 um wide), and
the nearest VSS bumps of the assumed grid lie 30 um east of it, so its VSS
current crosses the core laterally on the M8 ties. The first layout, with
1.6 um straps and one 0.288 um tie in 22 rows that stopped at the macros, fed
the column only along one M9 strap from its ends, and its drop was 24.5%
(VDD) and 22.2% (VSS) at bank 1.

Until the SoC gives its bump map, the static drop analysis feeds each rail at
bumps on a 50 um grid (VDD at 25 + 50i um, VSS at 50 + 50i um in both
directions) with 16 um pads. Each bump feeds the M9 straps of its rail under
the pad at points 2 um apart, never along a whole strap.

10.5 Clock tree
---------------

``clk_core`` enters at the SW corner and is built as one tree from its root,
so gated and ungated branches are balanced together. The root nets and the
first branch net carry a non-default rule of double width and spacing on M6
and M7, and the tree is estimated with the M5 resistance. Its buffers are
SLVT, BUFx8 to BUFx24 at a slew aim of 45 ps, while the clock gates stay
LVT, and repair may not size a gate back to RVT or any other cell to SLVT.
The SLVT buffers took the estimated latency of the placed design from 307
to 329 ps in LVT to 263 to 285 ps, most of it in the branches. SLVT clock
gates gained nothing, because the tree builder sizes the gates itself.

The SRAM clock pins are taken off the net before the tree is built, and each
macro then gets a BUFx12f of its own beside its clock pin. It is fed from
the net on the path from the root to the nearest ungated leaf buffer whose
estimated arrival, plus the wire to the macro at 0.2 ps/um and 35 ps for the
macro buffer, comes closest to the mean arrival at the registers. Without
the wire term the routed macro pins came 2 to 21 ps later than predicted,
and bank 0 set the latest arrival of the LVT tree at 800 ps (351.6 ps). A
fixed choice of two levels above the leaf buffer had given 85 ps of skew
once the netlist changed, and a pin hung directly on a register leaf net
reached 97 ps of slew at the far store.

The insertion budget is 85 ps for the trunk to the centre, 180 ps for the
tree and 85 ps for gate and leaf, 350 ps in all. The trunk from the SW
corner still takes about 114 ps to the level-2 buffers at the slow corner,
29 ps over its share, the branches take about 108 ps and gate and leaf
about 90 ps (``runs/clock_branches.txt`` gives both corners). The following
table gives the project's clock check on the layout of commit b030021 at
the slow corner on extracted parasitics, with the 5% late derate. The
figures rest on the typical-only SRAM views and are estimates, and they are
the same under the constraints of either grade.

================================================ ========= ===========
Figure                                           Measured  Limit
================================================ ========= ===========
latest sink arrival (level-2/3 store clock pin)  310.2 ps  350 ps
mean arrival                                     295.3 ps
earliest sink arrival (a level-1 collapse reg.)  278.7 ps
skew, registers and macro clock pins             31.5 ps   80 ps
macro clock pins                                 290.0 to
                                                 310.2 ps
far store (u_fused0) arrival                     300.0 ps  350 ps
top bank (u_bank3) arrival                       301.1 ps  350 ps
================================================ ========= ===========

Release 1.0 (run r06, LVT tree) had a latest sink of 341.4 ps and a skew
of 36.8 ps.

``clk_fab`` has a tree of its own, with a latency of about 116 ps at the
slow corner.

10.6 Power
----------

The plan put the power at the typical corner at 30 to 50 mW of logic and
28 mW of macros, 58 to 78 mW in all. The planned power is corrected to the
workload figure of run r06, 90.7 mW at the typical corner, of which 54.0 mW
are the macros (28.0 mW of it the specification's fixed per-macro figure,
the rest their typical Liberty view) and 36.7 mW the logic. It is an
estimate, since the SRAMs have typical views only. The following table
gives the power by group, with the leakage at the typical and the slow
corner, as written by ``make power-breakdown``.

=================== ========= ======= ============ ============
Group               Power     Share   Leakage, TT  Leakage, SS
=================== ========= ======= ============ ============
clock network       12.56 mW  13.9%   0.011 mW     0.105 mW
registers           14.78 mW  16.3%   0.009 mW     0.105 mW
combinational logic  9.35 mW  10.3%   0.015 mW     0.168 mW
macros              53.97 mW  59.5%   1.031 mW     1.031 mW
total               90.66 mW  100%    1.066 mW     1.409 mW
=================== ========= ======= ============ ============

The macros' leakage comes from their typical view at both corners. By unit,
the row banks take 25.3 mW, the coarse stores 18.8 mW, the tensor and
agreement 11.7 mW, the level-1 store and collapse 9.3 mW, the window network
8.1 mW and the level-0 ring 7.7 mW. Of the registers, 92.5% are behind a
clock gate, and the gates' mean enable over the workload is 29.9%.

Release 1.1 takes 91.5 mW at 1.125 GHz and 101.4 mW at 1.25 GHz on its one
layout (run r08), as section 12.4 gives by group.

11. Verification
================

11.1 Reference model
--------------------

The reference model is a SystemVerilog class (``dnr_model`` in
``tb/dnr_model_pkg.sv``) that computes sections 3 to 5 bit for bit from a
configuration set and the input planes of a stripe. It also returns per
level the band energy (mean of D_L squared), the fused energy (mean of F
squared), both in codes squared, and the largest fused value in 1/16
code. The seed rows are left out of these figures, since their D_L is the
whole sample. The single-row rows are kept, since their D_L is a detail,
and their F equals it. The model forms no window on a seed row or a
single-row row. Its own testbench checks the identity with fusion off,
that every level and the residual of a vertical ramp lie exactly on the
ramp from the first row to the last, that horizontal and vertical ramps
stay within one code in every row and in columns 47 to 465, that stripes
cut from one frame 16 and 32 columns apart agree in the columns that both
keep and stripes 8 apart do not, band energies and output variance on
flat noise, that fusion leaves F equal to D_L on the seed and single-row
rows of every level and changes every other row of a noise field, the
range of F on a bright edge and hand-computed spot values.

11.2 Top-level testbench
------------------------

The top-level testbench drives ``ndola_dnr`` through its ports, with an
AXI4-Stream source and sink, an AHB-Lite master and configuration sets
read from ``tests/cases``. Every stripe is compared pixel by pixel with the
model under each set that may apply, and it must match one of them
exactly. The sink checks TUSER, TLAST, TDATA[15:12] = 0, the stability of
the output while it is held back, and that no output appears after a core
reset before a new stripe. Every AHB transfer is checked against the
register map and a mirror of the shadow set. A run is selected with
``+test=NAME`` and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and
the number of failed checks. The runs are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Coverage
   * - workload
     - a stripe with fusion on, input always valid and sink always ready.
       Prints the figure ``cycles_per_64_pixels`` over the rows 16 to 39.
       The input may stall at most 32 cycles inside an odd row
   * - identity
     - fusion off on a random stripe and on a stripe of extreme codes,
       with 5% input bubbles and 80% sink ready. The output must equal the
       input luma
   * - ramps
     - planar and horizontal ramps on a 32-row and a 112-row stripe, the
       set changed between them. In every row 0 to H - 1 and in the
       columns 47 to 465 that the sides leave exact (section 5.3), the
       output must be within one code of the input (design review of the
       plan, finding R-6). Prints the largest error in row 0, rows 1 to
       20, 21 to 30, 31 to 60 and 61 on, and in the side columns
   * - noise
     - flat noise field with fusion on, band energies and the change of
       the output against the input variance, with 25% input bubbles, the
       sink always ready and the odd-row stall bound of the workload run
   * - bright_edge
     - vertical and horizontal bright edges with a strong NIR edge, the
       largest change of the output
   * - stripes
     - three stripes of two heads back to back with different sets, a
       COMMIT inside a stripe, PENDING, ACTIVE, LOADED, STRIPE_DONE and
       STRIPE_COUNT after the drain
   * - core_reset
     - ``rst_core_n`` alone, mid-stripe under bubbles and back-pressure,
       with a stripe start offered as the reset ends and right after a
       COMMIT. The rest of the interrupted stripe must be discarded.
       STATUS.LOADED stays 0 while CONTROL writes hold the copy off after
       the reset, a COMMIT right after the next stripe start gets OKAY,
       and a pulse between two clock edges, with an input pixel and an
       output beat offered, completes neither transfer
   * - fab_reset
     - ``rst_fab_n`` alone in a stripe, a transfer whose address phase is
       sampled at the first ``clk_fab`` edge at which ``rst_fab_n`` is 1,
       reset values, and the stripes before and after a new COMMIT
   * - backpressure
     - two stripes under sink stalls of 10% to 100% ready and input
       bubbles of up to 60%, changed at random, then a third with the sink
       held at 0% in mid-stripe, which must stop the input
   * - malformed
     - TLAST early and late and TUSER inside a stripe. The stripe keeps
       its raster, LINE_ERROR is set and cleared by W1C
   * - ahb
     - register map, masks and reset values, ERROR responses and the
       transfer behind them, COMMIT rules, shadow writes while a copy is
       pending, STATUS read behind a W1C write, a refused COMMIT, and
       bounded transfers while the sink is held and while ``rst_core_n``
       is held
   * - commit_sweep
     - COMMITs swept in ``clk_fab`` cycles across stripe starts. Each
       stripe must run on exactly one whole set, the right one

The sign-off command runs all twelve, each with its plusargs from the
design description, in about 8 s of simulation together in Verilator,
with a build of about 40 s.

11.3 Unit testbenches
---------------------

The unit testbenches in ``tests/unit`` are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Testbench
     - Script
     - Coverage
   * - dnr_gradient_tb, dnr_tensor_tb, dnr_agreement_tb, dnr_reduce_tb,
       dnr_predict_tb, dnr_fusion_tb, dnr_collapse_add_tb
     - ``run.sh``
     - each arithmetic unit against its own reference of section 4,
       directed corner cases and random inputs, clamps and rounding
       ties, the reduce inside the level and at both vertical borders,
       and the latency of ``valid_out``
   * - dnr_model_tb
     - ``run.sh``
     - the reference model (section 11.1)
   * - dnr_core_identity_tb
     - ``run_core.sh``
     - ``dnr_core`` with fusion off on five stripes, with bubbles and
       back-pressure, identity exact, throughput figure and measured
       port use
   * - dnr_core_model_tb
     - ``run_core.sh``
     - ``dnr_core`` with fusion on and random sets against the model,
       with bubbles and back-pressure, from random register start values
   * - dnr_reconstruct_tb
     - ``run_reconstruct.sh``
     - the collapse side with emulated streams and credits, six
       configurations (identity, ramp, random F, 60% and 30% ready with
       bubbles, long holds, stripes of different heights), every pixel,
       TUSER, TLAST and the timing of ``stripe_output_done``
   * - dnr_scheduler_credit_tb
     - ``make live-credit``
     - ``dnr_scheduler`` with its three live FIFOs, a reduce four cycles
       after the issue and readers that are always ahead. It holds the F1
       credit twice (once so that the level-1 FIFO fills as level 0 reaches
       its tail window), the C2 credit and the level-3 window reader, so
       that each live FIFO fills. Every sample must be taken once and in
       order, no FIFO may hold more than 8, and each hold must fill its FIFO
   * - dnr_control_tb
     - ``make control-check``
     - AHB slave, configuration copy and status, in four states. Reset
       values, a first transfer after ``rst_fab_n``, every ERROR case,
       every row of the outcome table of the interface, COMMIT swept
       across the grant, ``rst_core_n`` swept over the copy, the reset
       synchronizer and the clock gate. It passes only on a zero exit
       and a summary line with no failed check

11.4 Four-state reset check
---------------------------

The reset check (``tests/reset``) simulates the whole of ``ndola_dnr`` in
four states with simulation models of the SRAMs and of the clock gate. It
checks that no control output is unknown after the power-on reset, in
idle, during register accesses, through a stripe and through
``rst_core_n`` alone and ``rst_fab_n`` alone in mid-stripe. It also forces
the engine gate's enable low to check that the gate stops and that it
still passes the reset edges. Its fault case removes the reset of the
``m_axis_tuser`` port register and must fail on an unknown output. The
make targets are ``reset-check`` and ``reset-check-fault``.

11.5 Assertions
---------------

The RTL holds assertions that run in every simulation. They check one
request a cycle on every macro, no read and write of a bank in one cycle,
level-0 fields of at most 4095, samples and fused values on their grids,
no push into a full holding FIFO, one coarse level and one window a cycle,
the pass decode ready at every pass end, the latency of every arithmetic
unit, no gather overrun, the occupancy of the fused level-0 store, the F1
FIFO and the C2 ring, C1 and OUT within their ranges, no unknown value
written to a store or driven with ``m_axis_tvalid``, and no stripe start
while the schedule runs.

Gate-level simulation is not part of the verification. The synchronizers
resolve at once in RTL simulation, so metastability is not simulated.

11.6 Mutants
------------

The mutants check of the sign-off command must catch 26 of 30 mutants
drawn over all modules and 14 of 20 in control logic. Its run with the RTL
and testbench of commit 62e58ba caught 28 of 30 and 18 of 20, and left the
four survivors of the following table. Three of them change no output
under any input, which a proof shows for each, so no test can catch them.

====== ================= ============================================== ==================
Mutant Module            Change                                         Answer
====== ================= ============================================== ==================
11     dnr_collapse_add  bit 0 of the constant of ``sum < 0``           proved equivalent
                         (``sum < 1``)
12     dnr_gradient      bit 7 of the difference (bit 2 of ``rounded``) proved equivalent
                         inverted at the low clamp, in one use
94     dnr_scheduler     ``space_next[0]`` stuck at 1                   killed at module level,
                                                                        survives the check
109    dnr_row_reader    reset value 4 of ``column`` in                 proved equivalent
                         ``u_collapsed_reader``
====== ================= ============================================== ==================

The proofs use Yosys and SymbiYosys. ``make mutant-proofs`` compares the
RTL with a copy that carries the mutant, and ``make mutant-proofs-fault``
compares it with a copy that carries an observable change at the same
place, which must be found different. The changes are listed in
``tests/mutants/proofs.toml``. No proof assumes anything about the inputs.
Both targets print one line a proof, here on commit 62e58ba.

.. code-block:: text

   collapse_add_sign (change): equivalent
   gradient_low_clamp (change): equivalent
   row_reader_column_reset (change): equivalent
   3 passed, 0 failed
   collapse_add_sign (fault): different
   gradient_low_clamp (fault): different
   row_reader_column_reset (fault): different
   3 passed, 0 failed

The methods and results are given in the following table.

====== ======================================= ======================= ==================================
Mutant Method                                  Mutant                  Fault and result
====== ======================================= ======================= ==================================
11     registers paired, every register input  51 of 51 points equal   ``sum < 2``: ``collapsed[0]``
       and output equal from any common state                          differs
12     as for 11, with the change in all 36    289 of 289 points equal bit 7 of ``rounded`` at the clamp:
       uses at once                                                    288 points differ
109    both readers with the parameters of the equal in every cycle    ``active`` reset to 1: the
       instance, every output compared in      (PDR, 9 s)              outputs differ in cycle 1
       every cycle from a start of zeros
====== ======================================= ======================= ==================================

At a sum of 0 both arms of the collapse clamp give 0. The low clamp of the
gradient compares with -128, a multiple of 8, so bit 2 of the rounded
difference never moves a value across it. Each use of the gradient
function drives its own output register, so the proof of all 36 uses
covers the one mutated use. The column counter of the reader is cleared by
the stripe start that activates the reader, and its bit 2 reaches only the
field select of a read, which is always requested after that clear. The
reader proof starts both copies from zeros, as the mutants check does, so
it does not cover unequal power-up contents of registers without reset.

Mutant 94 holds the credit of the level-1 live FIFO at 1. No run of the
testbench makes that credit bind. In every run level 1 took each sample of
level 0 as soon as the reduce had delivered it. A count added to a copy of
the scheduler found at most 5 of the 8 entries used or in flight when
level 0 decided a producing step. This held in all twelve runs, in the
backpressure run with eleven more seeds, with the sink held for 300 to
8000 cycles at points across an eight-row period, and with the sink ready
3% to 95% of the time. A held sink stops level 0 through the F0 credit
before the F1 credit falls.

The scheduler credit testbench (section 11.3) holds the F1 credit itself
until the level-1 live FIFO fills, which it does (8 of 8 entries, full for
994 cycles), and the mutant then overruns the FIFO (9 of 8 entries) and
takes samples out of order. ``make live-credit-fault`` runs that testbench
on a copy with the mutant and must see it fail. The mutants check runs only
the top-level testbench, so the mutant still survives there, and that the
credit cannot bind from the block's ports is not proved.

12. Speed grades
================

12.1 Grades
-----------

One layout is signed off for two grades, so that one die serves both. The
1.25 GHz grade serves three 4K30 heads, which need 895.8 Mpixel/s with the
stripe overlap of section 5 (746.5 Mpixel/s for three 4K25 heads, times
30/25). At 64 pixels per 85 cycles, 1.25 GHz gives 941.2 Mpixel/s, and
counted by stripe time with the drain (85.32 cycles per 64 pixels) the
margin is about 4.5%. The grades differ only in the period of ``clk_core``
and in what follows from it, as the following table gives.

============================== ================================ ================================
Item                           1.125 GHz grade                  1.25 GHz grade
============================== ================================ ================================
``clk_core`` period            888.8 ps                         800.0 ps
configuration                  ``signoff/ndola_dnr.toml``       ``signoff/ndola_dnr_1250.toml``
design description             ``design.json``                  ``design_1250.json``
clock file of the constraints  ``constraints/clock_1125.sdc``   ``constraints/clock_1250.sdc``
crossing bound                 888.8 ps                         800.0 ps
scan ports, functional mode    25% of the period                25% of the period
fixed macro power              3.0 and 4.0 mW                   3.333 and 4.444 mW
============================== ================================ ================================

The port budgets of the pixel and AHB interfaces keep their values in
picoseconds in both grades, since the neighbours' delays do not scale with
the clock. Both configurations include ``signoff/ndola_dnr.common.toml``,
which holds the modes, the project's port entries, the crossings and the
macros, and the assumed bump feed points. Each grade names its clock file
through ``[vars] grade``, and both modes read it ahead of ``func.sdc`` or
``shift.sdc``. The layout is closed at 800 ps.

12.2 Closure at 800 ps
----------------------

The RTL, its latency tables (section 6.3) and the throughput are those of
release 1.0. Before the placement's timing repair, 117 setup endpoints fail
at 800 ps, the worst by 132.6 ps at the level-1 reader's window FIFO count,
followed by the output FIFO count from ``m_axis_tready`` (99.8 ps) and the
tensor products from the gradients (77.7 ps). No scheduler endpoint and no
SRAM pin fails (``runs/placed_paths.txt``). The repair sizes cells and
swaps RVT for LVT, and the placed design meets 800 ps with 11.6 ps to
spare, so the register stages that the plan named were not added. The
worst routed setup path at sign-off is the output FIFO's read pointer from
``m_axis_tready``, whose 445 ps input budget leaves 355 ps inside the
block. The clock tree is
SLVT (section 10.5), and the ECO stage pads every hold end under 12 ps.

12.3 Margins
------------

The following table gives the sign-off figures of both grades on the one
layout, beside those of release 1.0. Timing, drop and power rest on the
typical-only SRAM views and are estimates.

===================================== ============ ============ ============
Figure                                1.0 (r06)    1.125 GHz    1.25 GHz
===================================== ============ ============ ============
setup slack, slow corner              +11.9 ps     +100.8 ps    +12.0 ps
hold slack, fast corner               +7.3 ps      +9.8 ps      +9.8 ps
clock insertion with macro pins       341.4 ps     310.2 ps     310.2 ps
skew with macro pins                  36.8 ps      31.5 ps      31.5 ps
static drop VDD, VSS                  1.75, 1.87%  1.27%, 1.55% 1.41%, 1.72%
workload power, typical corner        90.7 mW      91.5 mW      101.4 mW
===================================== ============ ============ ============

12.4 Cost
---------

The following table gives what the faster grade costs, from the sign-off
power of run r08 and ``make power-breakdown`` for each grade
(``runs/power_breakdown.txt``, ``runs/power_breakdown_1250.txt``). Power is
the workload figure at the typical corner and rests on the typical-only
SRAM views and the specification's fixed macro power (28.0 mW at
1.125 GHz, 31.1 mW at 1.25 GHz), so it is an estimate. Leakage at the slow
corner is that of the one layout, the same in both grades.

==================================== ============ ============ ============
Figure                               1.0 (r06)    1.125 GHz    1.25 GHz
==================================== ============ ============ ============
clock network                        12.56 mW     12.88 mW     14.28 mW
registers                            14.78 mW     14.81 mW     16.43 mW
combinational logic                  9.35 mW      9.82 mW      10.90 mW
macros                               53.97 mW     53.95 mW     59.80 mW
total power                          90.66 mW     91.46 mW     101.41 mW
leakage, slow corner                 1.409 mW     1.515 mW     1.515 mW
cells after synthesis                76,900       79,076       79,076
cells placed                         87,054       90,332       90,332
cell area, placed                    15,151 um2   15,416 um2   15,416 um2
SLVT share                           0%           0.4%         0.4%
die area                             51,314 um2   51,314 um2   51,314 um2
==================================== ============ ============ ============

By unit, the 1.25 GHz grade takes 28.0 mW in the row banks, 20.9 mW in the
coarse stores, 13.8 mW in the tensor and agreement, 10.3 mW in the level-1
store and collapse, 8.9 mW in the window network and 8.6 mW in the level-0
ring, each about 11% above its 1.125 GHz figure. The clock network's
leakage at the slow corner rose from 0.105 to 0.174 mW with the SLVT tree
(318 cells). The layout places 3,278 more cells than release 1.0, of which
2,176 come from synthesis at 800 ps.

13. Spares and metal-only revision
==================================

Release 1.2 places spare cells in islands over the standard-cell region and
a revision field of tie pairs, so that a later change of the logic can be made
in the metal and via layers alone. The islands and the revision pairs are
placed by a layout stage right after global placement. A change is applied to
the final database as an edit list (section 13.4). The release itself carries
no such change.

13.1 Islands
------------

A metal-only change is expected to be small, such as a register bit, an
address decode or an enable. The 2-input NAND and NOR gates are complete and
carry most decode and enable fixes. AOI22 and OAI22 take a two-term select or
a multiplexer bit in one cell, XOR2 and XNOR2 a compare or parity bit, and the
inverter and buffer a polarity change or a repeater. Four flops behind one
clock gate make one small register. Each island holds the cells in the
following table, which also gives the totals over the block and the largest
distance from any placed cell to the nearest spare of each kind, from the
spare report of the layout of run r10 (``make spare-report``,
``runs/spares.txt``).

======= ======================= ======== ======== ==============
Kind    Cell                    Island   Block    Farthest cell
======= ======================= ======== ======== ==============
inv     ``INVx1_ASAP7_75t_L``   2        112      28.1 um
buf     ``BUFx2_ASAP7_75t_L``   2        112      28.5 um
nand2   ``NAND2x1_ASAP7_75t_L`` 5        280      28.7 um
nor2    ``NOR2x1_ASAP7_75t_L``  5        280      27.8 um
aoi22   ``AOI22x1_ASAP7_75t_L`` 2        112      28.0 um
oai22   ``OAI22x1_ASAP7_75t_L`` 2        112      28.8 um
xor2    ``XOR2x1_ASAP7_75t_L``  1        56       28.5 um
xnor2   ``XNOR2x1_ASAP7_75t_L`` 1        56       28.7 um
dff     ``SDFHx1_ASAP7_75t_R``  4        224      28.2 um
icg     ``ICGx1_ASAP7_75t_L``   1        56       28.7 um
tielo   ``TIELOx1_ASAP7_75t_L`` 2        112      28.3 um
tiehi   ``TIEHIx1_ASAP7_75t_L`` 1        56       28.4 um
total                           28       1,568
======= ======================= ======== ======== ==============

The gates are x1 LVT cells. A minimum-size RVT gate at the slow corner takes
90 to 100 ps into 20 um of wire, with an output slew of about 180 ps, which
is too slow for most fixes on ``clk_core`` paths. The flop is the design's own scan
flop, so a spare flop stands on a chain like any other (section 13.2).

The standard-cell region is the core of 49,337 um2 less the macros and their
halos, about 37,000 um2. About 50 islands of 28 cells (about 1,400 cells)
give each island about 740 um2, a square of 27 um, which is the pitch of the
island grid. Over the 181.3 um by 272.2 um core the grid has 7 columns and 11
rows of points. A point inside the keep-out of a macro, its halo or its pin
channel is dropped or moved to the nearest free place. An island is added
beside the pin edge of each macro and near each port group (``s_axis_*``,
``m_axis_*``, ``ahb_*``) where no island stands within half a pitch, and
further islands are added until every point of the region lies within 28 um
of one. On this floorplan that gives 56 islands and 1,568 cells. The
channels beside the macros set the largest distance to a spare, 27.8 to
28.8 um by kind. A fill to 20 um would take 61 to 70 islands.

Every net of a spare must stay under about 35 um or take a spare buffer,
because the output slew of an x1 gate reaches the kit's input limit of 320 ps
near 39 um. The reach of 28 um leaves about 7 um of that length for the
detour of the route.

The cells of an island are placed into free sites of the 12 rows nearest its
centre, within a span of 4.32 um that is widened when the rows are full, and
are fixed. The inputs of the gates are split over the island's two TIELO
cells, and every output is open. The gates, the ties and the tie nets are under dont_touch.
The flops and the clock gate are left for the scan stitch and the clock tree
builder. Spare cells are named by island, kind and index
(``spare_07_nand2_3``), and the islands are numbered from south to north and
west to east.

The following table gives the base layout of release 1.2 beside release 1.1,
from the sign-off runs r12 and r08, the sign-off ir, power and placement
checks that run r13 ran again on the layout of run r12, and the project's
clock and cell checks of run r13. Slack, power, drop and insertion rest on
the typical-only SRAM views and are estimates.

================================== ==================== ======================
Figure                             1.1 (run r08)        1.2 (runs r12, r13)
================================== ==================== ======================
setup slack, slow corner, 800 ps   +12.0 ps             +17.1 ps (r12)
setup slack, slow corner, 888.8 ps +100.8 ps            +105.9 ps (r12)
hold slack, fast corner            +9.8 ps              +10.1 ps (r12)
clock insertion with macro pins    310.2 ps             320.3 ps (r13)
skew with macro pins               31.5 ps              34.6 ps (r13)
power, workload, 1.25 GHz          101.4 mW             101.6 mW (r12)
power, workload, 1.125 GHz         91.5 mW              91.7 mW (r12)
static drop VDD / VSS, 1.125 GHz   1.27% / 1.55%        1.31% / 1.55% (r13)
static drop VDD / VSS, 1.25 GHz    1.41% / 1.72%        1.46% / 1.72% (r13)
leakage, typical corner            not recorded         1.08 mW (r13)
utilization                        52.7%                53.3% (r13)
cells after synthesis              79,076               79,471 (r13)
cells placed                       90,332               92,207 (r13)
cell area, placed                  15,416 um2           15,709 um2 (r13)
SLVT share                         0.4%                 0.4% (r13)
================================== ==================== ======================

Setup and hold are no worse than in release 1.1. The latest clock sink is
10.1 ps later, because the tree was built again over the placement that
the islands changed, with 56 more clock gates and 224 more flops.

13.2 Spare flops and scan
-------------------------

The four flops of an island are clocked through the island's clock gate,
whose CLK takes the clock of most of the 20 registers nearest the island.
Island 03, at (92.8, 14.6) um beside the AHB-Lite slave, serves ``clk_fab``,
and the other 55 islands serve ``clk_core``. A change on ``clk_fab`` therefore
has the four spare flops of island 03 only.

An unused spare flop holds an unknown state from power-up on, so its
output reaches no functional cell. Each chain carries its spare flops as
one tail after its last functional flop, and an unused spare's output
reaches only the next spare's scan input or the chain's ``scan_out``. The
55 ``clk_core`` islands are cut into seven runs of 7 or 8 islands from west
to east, one run a chain, and island 03 goes to chain 7, as the following
table gives.

========= ========== ========= ============
Chains    Clock      Islands   Spare flops
========= ========== ========= ============
0         clk_core   7         28
1 to 6    clk_core   8 each    32 each
7         clk_fab    1         4
========= ========== ========= ============

An island's four flops sit consecutively in its chain. The tail is the
shortest path from the last functional flop, at the top of the chain's
slab, through the chain's islands to its ``scan_out``, and every tail link
over 35 um gets an RVT BUFx2 buffer. The chains keep equal lengths, 3,077
or 3,078 flops on ``clk_core``, since a chain with fewer spares takes more
functional flops. The scan report (``runs/scan_chains.txt``) gives each
chain's functional part and tail with the tail's wire and buffers: on the
layout of runs r12 and r13 the tails hold 3,145 um of links by Manhattan
length, 45 tail buffers and 3 hold buffers. The
project's scan check fails when an unused spare's output reaches any pin
but another unused spare's scan input or a ``scan_out`` port.

Each spare clock gate has its test enable SE and its functional enable ENA
on ``scan_en`` through buffers alone, and the D input of each spare flop is
tied low. The design repair of the global route stage may split the fan-out
of ``scan_en`` between the two pins of one gate. On the layout of run r12
it did so once: ``spare_45_icg_0`` has ENA on ``scan_en_buffer_1025`` and SE
one buffer further on, behind ``load_slew13915``. The spare report traces
each pin of each gate to the port and counts the gates by the nets of their
enables (55 with both pins on one net, 1 on two buffered branches).
The spare flops therefore stop in the functional mode and shift in scan. ENA
is not tied by a TIELO cell, because the timer then stops the clock at the
gate even with SE high. In that form the constrained check of the sign-off
command found 120 scan inputs behind spare flops that were timed in no mode.
With ENA on ``scan_en`` they are timed in shift. In the functional mode the
pins of the spare flops and the scan input behind each of them are untimed,
and the project's constraint check lets these pins through in that mode
alone. The clock check leaves the spare flops out of its insertion and skew
figures, since they have no arrival in the functional mode.

The spare clock gates are held under dont_touch from the scan stitch on. The
clock tree stage lifts the hold while it rewires their clock pins.

An ECO that uses a spare flop moves the gate's ENA from ``scan_en`` to the
new enable and the flop's D to the new data, and splices the flop into the
functional part of its chain (section 13.4), so that no functional flop's
scan input comes from an unused spare.

13.3 Revision field
-------------------

ID[15:0] is the revision field of the ID register (Ndola-DNR block
interface, section 3). Each of its bits is driven by one of a pair of RVT
tie cells, ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``, which
``dnr_revision`` instantiates behind a kept wrapper with the revision value
as its parameter. Both cells of every pair stay in the netlist, and only the
one that gives the bit's value is connected. The spare stage places the 16
pairs abutting, the TIEHI cell to the west, near the read multiplexer of the
AHB-Lite slave (around x 83 to 87 um and y 9 to 22 um), and fixes them under
dont_touch. Release 1.2 reads 0x4E440102, so bits 1 and 8 are on their TIEHI
cells and the other fourteen on their TIELO cells.

A revision changes the field in metal alone. The bit's net moves from one
cell of its pair to the other, and the cell left without a connection stays
in place. The spare report lists the place of each pair and the cell that is
connected.

13.4 Metal-only ECO
-------------------

A change is written as a patch of the RTL and one of the testbench against
the released sources. It is carried into the released layout by the steps in
the following table, which the make targets run in order into
``build/eco_trial``. The targets carry the name of the trial of section 13.5,
whose figures are given in the last column. No cell is created, moved,
resized or removed.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Step
     - Action
     - Result of the trial
   * - ``eco-source``
     - copies the RTL and testbench and applies ``eco/trial_rtl.patch`` and
       ``eco/trial_tb.patch``
     - patched sources and their design description
   * - ``eco-synth``
     - synthesizes the patched RTL with every cell barred but the island
       kinds, the base's flop kinds, the flop of the reset synchronizer and
       the macros
     - 107,288 cells
   * - ``eco-patch``, compare
     - compares the base layout netlist with the patched netlist by
       functional signatures of the data and clock enable of every register
       and of every output, so register and output cones alike are compared.
       The revision pairs are compared and rewired first
     - 2 changed points, revision bit 0 moved
   * - ``eco-patch``, blockers
     - lists from the base's final database, for every spare pin, the
       routed nets with a wire or via within a spacing of the pin on M1 or
       M2, which the layout stage would route again
     - 1,455 pin and net pairs over the 1,568 spares
   * - ``eco-patch``, map
     - walks the cone of each changed point back to nets equal to base nets,
       which are reused, and maps the gates passed onto free spares. The
       count of each kind within 35 um of the change is checked before
       routing, and the mapping stops when it is short. Each gate takes the
       spare that adds the fewest rerouted nets, counting the island's
       TIELO nets and the nets over the spare's pins, and of those the
       nearest. Each gate then moves to a free spare of its kind wherever
       that reroutes fewer nets, until none does
     - 23 gates on 25 spares, 27 base nets reused, 177 edits
   * - ``eco-patch``, dead gates
     - ties off every base gate whose outputs reach only dead gates: the
       fewest of its inputs from live logic that hold its output constant,
       with the dead cone's own nets at their constant values, go to the
       nearest island TIELO net. The other inputs stay as routed, since
       each rewired pin reroutes its net. The gate is never removed
     - 6 gates tied off by 9 inputs
   * - ``eco-patch``, self-check
     - applies the edits to the base netlist model and requires every
       register and output to match the patched netlist
     - pass
   * - ``eco-splice``
     - applies the edits to the base's final database and, for each spare
       flop that they use, takes it out of its chain's tail, joins its tail
       neighbours, and times the eight nearest functional links of its
       chain with the spare between their ends, in shift with ``scan_en``
       free at both corners. The nearest link whose three changed scan
       inputs keep 12 ps of hold is taken, directly or through a free spare
       buffer. A spare flop that the edits leave unused goes back to the
       tail. The scan edits follow the functional ones in the edit list
     - spare_03_dff_0 spliced ahead of
       ``u_ahb_slave.shadow_energy_table[8]``, 6 edits added
   * - ``eco-trial``
     - reads the final database of the base, starts incremental global
       routing, applies the edits, destroys the wires of the changed nets and
       of the nets whose wires cover a joined pin on M1 or M2 (design
       review, finding EB-5), ends incremental routing, routes in detail and
       writes the DEF, the netlist and the database
     - 68 nets routed again, 0 router markers, 8 s (run r15)
   * - ``eco-trial-gds``
     - streams the GDS of the edited layout
     - ``build/eco_trial/6_final.gds``

The signatures of the comparison and of the self-check are simulated, with
``scan_en`` held at 0 and ``scan_out`` left out, so they are no proof. The
formal comparison of the edited base netlist with the patched RTL (``make
eco-equivalence``) has no decided result recorded for the trial. ``make
test-eco-patch`` requires the self-check to fail on a patched netlist with
one gate changed and the mapping to stop when the NAND2 spares are taken
away, and ``make test-eco-trial`` requires the layout stage to stop on three
edit lists that it cannot apply. ``make test-eco-repeat``, which ``make
signoff`` runs, maps the trial again under two string-hash seeds and
requires the build's edit list; it failed while the mapping read the spare
cells in hash order, which chose among an island's spare flops. ``make
test-scan-splice``, which ``make signoff`` runs as well, puts a spare flop
of chain 0's tail in use, splices it in and returns it, and requires the
chains to trace and shift after each and the copy freed but left in place
to fail the trace.

The mapping prefers a spare flop whose two tail neighbours sit on its own
island, so that the rejoined tail link stays short. A rejoined link over
35 um takes a free spare buffer of the island. The goal on rerouted nets is
set before a change's runs, as the count of its functional edits alone plus
8 for each new register: the two scan nets that the splice rejoins, two of
a spare buffer and four over its new scan pins.

The patched RTL is synthesized twice: on the spare kinds, for the mapping
(``build/eco_trial/1_synth_spares.v``), and with the base's libraries, as
the reference netlist of the sign-off equivalence check of the trial
(``build/eco_trial/1_synth.v``, files.synth of the ECO configurations), so
that the logic that the patch leaves alone keeps the base's structure.

The sign-off configuration of an ECO layout compares the base layers, the
pins and the outline with the DEF of the base and allows no added cell, in
both grades (``signoff/ndola_dnr_eco_trial.toml`` and
``signoff/ndola_dnr_1250_eco_trial.toml``).

13.5 Trial change and its figures
---------------------------------

The trial adds STATUS bit 11, COMMIT_DONE, on ``clk_fab``. It is set by a
COMMIT that gets the OKAY response and cleared by writing 1 to it, and the
trial's ID reads 0x4E440103. The trial is never part of a release. Its
figures are given in the following table, from the trial's ECO report of
run r15 (``runs/eco_trial.txt``, ``make eco-trial-excerpt``), on the layout
of run r14.

============================================ ===============================================
Figure                                       Trial
============================================ ===============================================
changed points                               2, the new register
                                             ``u_ahb_slave.commit_done`` and
                                             ``ahb_hrdata[11]``
islands within 35 um of the change           4, around the change at (86.7, 11.1) um
gates mapped                                 23
spares used by the change                    25: 8 NAND2x1, 7 NOR2x1, 5 AOI22x1, 3 INVx1,
                                             1 SDFHx1, 1 ICGx1
islands used                                 02 (6 spares), 03 (14), 09 (5)
base nets reused                             27
functional edits                             177: 23 nets created, 66 pins disconnected,
                                             88 pins connected
scan splice                                  spare_03_dff_0 ahead of
                                             ``u_ahb_slave.shadow_energy_table[8]``,
                                             its tail neighbours spare_03_dff_1 and
                                             spare_03_dff_3 joined: 6 edits
edits in all                                 183: 23 nets created, 69 pins disconnected,
                                             91 pins connected
dead gates tied off                          6, by 9 of their 27 inputs
revision                                     bit 0 moved from its TIELO to its TIEHI cell
changed nets over 35 um                      8 by half-perimeter, 14 of 63 routed
worst slack on the changed nets, slow corner +646.7 ps setup, +54.1 ps hold
nets routed again                            68: 63 changed by the edits, 5 covering a
                                             joined pin
router markers                               0
ECO stage time                               8 s, of which 1 s in detailed routing
============================================ ===============================================

The nets over 35 um were left without a spare buffer. By half-perimeter
they are four new nets between spares of islands 02 and 09 (48.2 to
51.6 um) and four base nets that the change reuses. Routed, six more base
nets pass 35 um, among them a branch of ``scan_en`` (``net13880``, 126.5
um) that lost the clock gate's ENA, which is untimed in the functional
mode. They carry ``clk_fab`` paths at 2.5 ns, where the changed nets keep
+646.7 ps of setup at the slow corner. A change on ``clk_core`` would need
the buffer of section 13.1 on each of them. Slack rests on the
typical-only SRAM views and is an estimate.

The sign-off command judged the trial's layout in whole runs with
``--record`` at both grades in run r15, with the figures in the following
table.

================================ ========= ================================
Figure                           Limit     Trial
================================ ========= ================================
cells_added                      0         0
cells_moved                                0
cells_resized                              0
cells_removed                              1
nets_rerouted                    76        75
router markers                             0
setup, slow corner, 1.125 GHz    >= 0      +103.4 ps
setup, slow corner, 1.25 GHz     >= 0      +14.6 ps
hold, fast corner                >= 0      +10.3 ps
run at 1.125 GHz                           SIGNOFF PASS, 29 checks
run at 1.25 GHz                            SIGNOFF PASS, 29 checks
================================ ========= ================================

The removed cell is the TIELO cell of revision bit 0, which stays in place
but has no connection left, so sign-off counts it as removed. The layout
stage destroyed the wires of 68 nets, and sign-off counted 75 as rerouted
at both grades, since the router moves further nets beside the new wires.
The limit of 76 was set before the trial's first runs, from its functional
edits alone (68 nets as sign-off counted them on release 1.2's first
layout) and 8 for the splice of its one new register (section 13.4).
Against the patched RTL synthesized with the base's libraries, the
equivalence check proves all 21,778 registers' next states and all 54
outputs equal at both grades, and ``signoff/pending`` is empty.
