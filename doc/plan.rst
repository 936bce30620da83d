Gypsophila-CCM specification
============================

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor. It sits right after demosaic. The RCCB sensor's clear channel drifts with the illuminant and with
near-infrared content, so we measure that drift per tile, fit it by least squares, smooth the fit across frames and
convert every pixel with a matrix interpolated from the four nearest tiles. Near clipping, and where clear disagrees
with its fit, the chroma is pulled toward luma. The block also carries a 136-bit raw-capture bus from the sensor
receiver to the frame-store writer on its own clock.

The block is one flat level, ``ccm``, in IHP SG13G2. Its ports, registers and the order of events that can meet are
in the Gypsophila-CCM interface document. This document gives the structure, the numerics, the pipeline and the
physical plan. The Python reference model (``model/ccm_model.py``) follows it bit for bit.

Units and data flow
-------------------

============ ================= ======================================= =========================================
unit         module            runs                                    memories
============ ================= ======================================= =========================================
front end    ``ccm_frontend``  every beat                              none
statistics   ``ccm_stats``     every pixel                             STAT0 to STAT5, 256x64
solver       ``ccm_solver``    once a refit, 96 tiles and the luma ref none
smoother     ``ccm_smoother``  per tile, behind the solver             STATE0 to STATE5, 256x48; GRID0 to GRID2,
                                                                       256x64
apply        ``ccm_apply``     every pixel                             reads GRID0 to GRID2 through the smoother
crossing     ``ccm_crossing``  every ``clk_fab`` cycle                 none
============ ================= ======================================= =========================================

Wrappers hold every cell that is not plain logic: ``ccm_sram_256x64`` and ``ccm_sram_256x48`` (the kit's
``RM_IHPSG13_1P_*_c2_bm_bist`` macros with BIST inputs tied off and ``A_DLY`` tied to 1, read data captured on the
cycle after the read and held until the next read), ``ccm_clock_gate`` (``sg13g2_slgcp_1``, test enable from
``scan_en``) and ``ccm_reset_sync``. The capture flops of a memory wrapper are a clock-gated bank whose gate is
enabled by the registered read, because an enable on every flop would span the macro's whole pin edge.

Notation
~~~~~~~~

All arithmetic is on integers. ``x >>> n`` is an arithmetic shift right (floor division by 2^n), ``x >> n`` the
same on a value known to be non-negative. ``sat16(x)`` clamps to -32768..32767. ``bitlen(x)`` is the number of bits
of ``|x|`` (0 for 0). ``clamp(x, lo, hi)`` limits x to the range. Fields are two's complement where marked s.

Geometry
--------

For a frame of W x H pixels the tile width is ``tw = floor(W / 12)`` and the tile height ``th = floor(H / 8)``.
Tile column j (0 to 11) starts at ``x0_j = j * tw`` and is ``tw`` wide, except column 11, which takes the remainder
``W - 11 * tw``. Rows work alike with ``th`` and the remainder ``H - 7 * th``. Pixel (x, y) lies in tile
``(row i, column j)`` with ``j = min(11, floor(x / tw))`` and ``i = min(7, floor(y / th))``. The tile index is
``t = 12 * i + j``.

Tile centres are ``cx_j = x0_j + floor(w_j / 2)`` and ``cy_i = y0_i + floor(h_i / 2)``, where ``w_j`` and ``h_i``
are the tile's width and height. Centres are ``tw`` apart, except the last pair. The front end's sequential divider
computes four reciprocals whenever a size register is written:

- ``RX = floor(65536 / tw)`` and ``RX_LAST = floor(65536 / (cx_11 - cx_10))``
- ``RY = floor(65536 / th)`` and ``RY_LAST = floor(65536 / (cy_7 - cy_6))``

At the reset size (1920 x 1200) this gives tw = 160, th = 150, RX = RX_LAST = 409 and RY = RY_LAST = 436. The limits
of 192 x 64 make ``tw`` at least 16 and ``th`` at least 8, so every tile is at least 16 pixels wide.

Front end
---------

The front end registers each beat, separates configuration beats from pixels, writes the shadow register set (see
the interface document for the map) and keeps the x, y, tile column and tile row counters. When a start-of-frame
pixel is taken, the shadow set, including the divider's results, becomes the set in force, and the set travels down
the pipeline with that pixel. Pixels outside a frame are dropped here. The divider is a radix-2 restoring divider
shared by the six quotients (tw, th and the four reciprocals), so no divider sits in the pixel path.

Statistics
----------

A pixel passes the mask when ``R < SAT_R``, ``C < SAT_C`` and ``B < SAT_B``. For a passing pixel the unit forms the
products that the regression needs and adds them, with the pixel count and the plain sums, into segment accumulators.
A segment is the run of pixels of one line inside one tile column. At the end of each segment the sums are added into
the tile's word by one read-modify-write of all six STAT macros at once, at address ``128 * bank + t``. On the first
line of a tile row the old word is taken as zero, so a bank never needs clearing. Segment accumulators are double
buffered, so the next segment accumulates while the last one is written back. Fields wrap modulo their width; within
the frame limits they never overflow (a tile holds at most 46,374 pixels).

Word layout, ``TERMS`` = 2 or 3. Bit i of the word is stored as bit ``floor(i / 6)`` of macro STAT(i mod 6), so
the six macros hold the word in turn and every macro carries a share of it, also at three terms, where the word
has 300 bits:

============ ======= ======== ======================================
field        bits    width    content
============ ======= ======== ======================================
``n``        15:0    16       masked pixel count
``sr``       43:16   28       sum of R
``sb``       71:44   28       sum of B
``sc``       99:72   28       sum of C
``qrr``      139:100 40       sum of R*R
``qrb``      179:140 40       sum of R*B
``qbb``      219:180 40       sum of B*B
``qrc``      259:220 40       sum of R*C
``qbc``      299:260 40       sum of B*C
============ ======= ======== ======================================

With ``TERMS`` = 4 the fourth regressor is ``m = min(R, B)``. The word holds ``n`` (16 bits), ``sr``, ``sb``,
``sc``, ``sm`` (28 bits each, from bit 16 in that order) and the nine second moments ``qrr, qrb, qbb, qrc, qbc, qrm,
qbm, qmm, qmc`` (28 bits each, from bit 128 in that order), 380 bits in all. The second moments are kept in units of
2^12: each write-back adds ``segment_sum >> 12``, so the low 12 bits of every segment are dropped.

At ``TERMS`` = 3 the unit has five 12x12 multipliers (RR, RB, BB, RC, BC) in two pipeline stages.

Banks and refit requests
~~~~~~~~~~~~~~~~~~~~~~~~

The statistics unit keeps the bank being written, the completed bank and whether one exists. It flips the bank when
the last pixel of a complete frame passes the decode stage, drops a frame whose bank the solver is reading, and raises
the refit requests, all as the interface document states. Every write-back carries its bank, so the first write-backs
of the next frame can follow the last ones of the frame before without a gap. Read-modify-writes own the STAT ports from read to write-back. The solver's read
port is served in the free cycles between them.

Solver
------

An accepted refit latches the register set in force. For each tile ``t`` from 0 to 95 the solver reads the tile's
word from the completed bank, fits ``C`` by least squares and derives the tile's 12 coefficients. It then computes the
luma reference as tile 96. Every result goes to the smoother. The datapath is one shared, pipelined signed multiplier
of 36 x 36 bits and one radix-2 divider whose step (subtract, compare, select the quotient bit) completes in one
cycle. The divider's step is the design's critical loop, because the refit budget fixes it to one cycle.

The fit at three terms is ``C ~ (a * R + b * B) / 2^14 + c`` with ``a``, ``b`` in Q2.14 and ``c`` in counts. It is
computed as follows; every step is exact integer arithmetic.

Division
~~~~~~~~

``DIV(num, den, f)`` is the divider's operation: if ``|num| * 2^f >= 32768 * den`` the magnitude saturates at 32767,
otherwise it is ``floor(|num| * 2^f / den)``; the result takes the sign of ``num`` (0 when ``num`` is 0). The
divider runs 15 steps, one a cycle, after the saturation check.

Fit at three terms
~~~~~~~~~~~~~~~~~~

1. Fall back to the reference fit if ``n < MIN_COUNT`` or ``n = 0``.
2. Scale the second moments: ``Q_uv = q_uv >> 8`` (``TERMS`` = 4: ``Q_uv = q_uv << 4``).
3. Centre: ``E_uv = n * Q_uv - ((s_u * s_v) >> 8)`` for uv in rr, rb, bb, rc, bc.
4. Normalize: ``sh = max(0, bitlen(max |E_uv|) - 34)`` over the five, and ``e_uv = E_uv >>> sh``.
5. ``det = e_rr * e_bb - e_rb * e_rb``, ``na = e_rc * e_bb - e_bc * e_rb``, ``nb = e_bc * e_rr - e_rc * e_rb``.
   Fall back if ``det <= DET_MIN * 2^44``.
6. ``sh2 = max(0, bitlen(max(det, |na|, |nb|)) - 35)``; ``a = DIV(na >>> sh2, det >>> sh2, 14)`` and
   ``b = DIV(nb >>> sh2, det >>> sh2, 14)``.
7. ``c = DIV(sc * 2^14 - a * sr - b * sb, n * 2^14, 0)``.

At two terms (no offset) step 3 is left out, ``E_uv = Q_uv``, step 7 too, and ``c = C_REF``. ``MIN_COUNT``
applies at every ``TERMS``.

``DET_MIN`` is compared after the normalizing shift. A tile whose entries need no shift (small tiles, or little
spread of colour) is therefore held to an absolute floor on its determinant, and a larger tile to a floor relative to
its largest entry. At the reset value, tiles of 128 pixels (the 192 x 64 frame) need channel spreads of about 500
counts to be fitted, so tests on small frames use full-scale pixels or program ``DET_MIN`` lower.

Fit at four terms
~~~~~~~~~~~~~~~~~

Step 3 adds ``rm, bm, mm, mc``, and step 4 normalizes all nine entries with one shift. The cofactors of the symmetric
3 x 3 matrix are ``A11 = e_bb*e_mm - e_bm^2``, ``A12 = e_bm*e_rm - e_rb*e_mm``, ``A13 = e_rb*e_bm - e_bb*e_rm``,
``A22 = e_rr*e_mm - e_rm^2``, ``A23 = e_rb*e_rm - e_rr*e_bm``. They are normalized together,
``sh3 = max(0, bitlen(max |A|) - 34)`` and ``a_ij = A_ij >>> sh3``. Then ``det3 = e_rr*a11 + e_rb*a12 + e_rm*a13``,
``xr = a11*e_rc + a12*e_bc + a13*e_mc`` and ``xb = a12*e_rc + a22*e_bc + a23*e_mc``. If ``det3 <= DET_MIN * 2^44``
the tile is fitted with three terms from step 4 (its own shift over the five entries), and falls back only if that
fails too. Otherwise ``sh4 = max(0, bitlen(max(det3, |xr|, |xb|)) - 35)``, ``a = DIV(xr >>> sh4, det3 >>> sh4, 14)``,
``b = DIV(xb >>> sh4, det3 >>> sh4, 14)``. The coefficient of ``m`` is folded into the offset with the tile's mean,
which turns step 7 into the same formula, so ``c`` is computed as at three terms.

Matrix derivation
~~~~~~~~~~~~~~~~~

With ``da = a - A_REF``, ``db = b - B_REF`` and ``dc = c - C_REF`` (all 0 for a tile on the reference fit) the
corrected green input is ``G' = C - (1 + da) R - (1 + db) B - dc``, and the tile's matrix over ``[R, C, B]`` is the
base matrix ``M`` applied to ``[R, G', B]``. For each output row i:

- ``T_i0 = sat16(M_i0 - ((M_i1 * (16384 + da)) >>> 14))``
- ``T_i1 = M_i1``
- ``T_i2 = sat16(M_i2 - ((M_i1 * (16384 + db)) >>> 14))``
- ``o_i = sat16((-M_i1 * dc) >>> 12)``

The 12 coefficients are, in order, ``T_00, T_01, T_02, T_10, ..., T_22, o_0, o_1, o_2``; gains in Q4.12, offsets in
counts. The reference matrix is the same derivation with ``da = db = dc = 0``.

Luma reference (tile 96)
~~~~~~~~~~~~~~~~~~~~~~~~

The corrected luma of a pixel that lies on its tile's fit is a fixed linear form of R and B, because the base matrix is
global. With luma weights 77, 150 and 29 (in 1/256):

- ``L_j = (77 * M_0j + 150 * M_1j + 29 * M_2j) >>> 8`` for j = 0, 1, 2
- ``p = sat16(L_0 + ((L_1 * (A_REF - 16384)) >>> 14))``, ``q = sat16(L_2 + ((L_1 * (B_REF - 16384)) >>> 14))``
- ``r = sat16((L_1 * C_REF) >>> 12)``

Tile 96's coefficients are ``[p, q, r, 0, ..., 0]``. They pass through the smoother like a tile and are swapped with
the grid, so the luma reference is always filtered exactly as the matrices it is compared against. A change of the base
matrix or of the reference fit then moves both alike and does not show up as a disagreement in a fitted tile. A tile
on the reference fit (too few pixels, or a small determinant) has no fit of its own: its matrix does not depend on
the reference fit, so after a change of ``A_REF``, ``B_REF`` or ``C_REF`` its pixels that lie on the new reference
fit show a disagreement that decays with the smoother's time constant, as a fitted tile does after a change of its
scene.

Smoother
--------

For each result ``x_0 .. x_11`` of tile ``t`` (0 to 96) the smoother reads the tile's state word, one 24-bit value
per coefficient, and updates it with the latched ``k = SMOOTH_K``:

- if the tile's loaded flag is clear: ``s = x * 256``, and the flag is set
- otherwise: ``s = s + ((x * 256 - s) >>> k)``

It writes the state back and writes ``g = sat16((s + 128) >>> 8)`` for every coefficient into the back half of the
grid. Coefficient j of the state lies in bits ``24j+23 .. 24j`` of the 288-bit word across STATE0 to STATE5 (STATE0
holds bits 47..0), and in bits ``16j+15 .. 16j`` of the 192-bit grid word across GRID0 to GRID2 (GRID0 holds bits
63..0). The state lives at address ``t``, the grid halves at ``t`` and ``128 + t``.

The smoother also keeps the grid control: which half is the front, whether the back half is complete (set by the
write of tile 96), and whether a grid exists. The halves swap when a start-of-frame pixel is taken while the back half
is complete.

Each half also has its own copy of the luma reference in flops. When the smoother writes tile 96 into the back half,
it keeps ``p, q, r`` (coefficients 0 to 2 of the tile, 48 bits) for that half, and the copies swap with the halves.
The front half's copy goes to apply as ``grid_luma``. The grid word of tile 96 is written like that of any other
tile, so the grid keeps all 97 words.

Apply
-----

Coefficients
~~~~~~~~~~~~

Until the first grid exists, every pixel uses the reference matrix of the frame's register set, offsets 0, and no
disagreement term. Otherwise, with ``G[i][j]`` the front-half word of tile ``(i, j)``:

- Vertical, once a line for every column: ``V_j = G[0][j]`` if ``y < cy_0``; ``V_j = G[7][j]`` if ``y >= cy_7``;
  otherwise, with i the largest row index up to 6 for which ``cy_i <= y``, ``fy = (y - cy_i) * ry_i`` and
  ``V_j = G[i][j] + (((G[i+1][j] - G[i][j]) * fy) >>> 16)``. Here ``ry_i`` is ``RY`` for i < 6 and ``RY_LAST`` for
  i = 6.
- Horizontal, every pixel: ``h = V_0`` if ``x < cx_0``; ``h = V_11`` if ``x >= cx_11``; otherwise, with j the
  largest column index up to 10 for which ``cx_j <= x``,
  ``h = V_j + (((V_{j+1} - V_j) * (x - cx_j) * rx_j) >>> 16)``, with ``rx_j`` = ``RX`` for j < 10 and ``RX_LAST``
  for j = 10.

Both apply to each of the 12 coefficients alone. In hardware the horizontal form is an accumulator per coefficient that
starts at ``V_j * 2^16`` at ``x = cx_j`` and adds ``(V_{j+1} - V_j) * rx_j`` every pixel, which is the same number.
Per line, the unit reads the two grid words of each column ahead of the column's centre and interpolates them
vertically once. At a start of frame it reads only tiles 0 and 1.

The luma reference ``p, q, r`` of a frame is the front half's ``grid_luma``, which apply samples one step after the
start of frame, in the same step as ``grid_valid``. It does not pass through the grid read port, so a frame keeps the
luma reference of its own grid however soon the next start of frame follows.

Pixel datapath
~~~~~~~~~~~~~~

With the interpolated ``T`` and ``o`` and the input ``R, C, B``:

1. ``P_i = ((T_i0 * R + T_i1 * C + T_i2 * B + 2048) >>> 12) + o_i`` for i = 0, 1, 2
2. ``Y = (77 * P_0 + 150 * P_1 + 29 * P_2 + 128) >>> 8``
3. ``a_clip = min(256, (max(0, max(R, C, B) - CLIP_KNEE) * CLIP_SLOPE) >> 4)``
4. with a grid: ``Y_ref = ((p * R + q * B + 2048) >>> 12) + r`` and
   ``a_dis = min(256, (max(0, |Y - Y_ref| - DIS_THR) * DIS_SLOPE) >> 4)``; without one ``a_dis = 0``
5. ``alpha = max(a_clip, a_dis)``
6. ``out_i = clamp(Y + (((256 - alpha) * (P_i - Y)) >>> 8), 0, 4095)``

The output word is ``out_0`` (red) in [35:24], ``out_1`` (green) in [23:12] and ``out_2`` (blue) in [11:0].

Pixel pipeline
--------------

=============================================================== ======
stage                                                           cycles
=============================================================== ======
input register                                                  1
beat decode, counters, register set                             1
clip excess, then clip pull factor                              2
coefficient accumulators, reference luma                        1
matrix products and offsets                                     1
luma                                                            1
chroma differences                                              1
disagreement above the threshold, then blend factor             2
chroma pull                                                     1
clamp                                                           1
output delay                                                    1
output skid buffer                                              1
total (limit 16)                                                14
=============================================================== ======

The grid words that the first pixel of a frame needs are read while that pixel passes the clip stages, so it uses
the tile (0, 0) word of the grid chosen at its own start of frame. The luma reference is sampled as that pixel
enters the second clip stage and is used in the next stage, where the reference luma is formed and then carried to
the disagreement stage. The output skid buffer's state drives the stall, which reaches every stage through a buffer
tree. The statistics branch leaves the pipeline after the decode stage and never stalls.

Unit boundaries
---------------

These are the signals between units inside ``ccm``. ``advance`` is the pipeline enable: a stage moves only when it is
1. Every ``*_valid`` below is already qualified by ``advance``.

================== ========================= ==================================================================
from -> to         signals                   meaning
================== ========================= ==================================================================
frontend -> stats, ``pix_valid``,            decoded pixel (stage 2 output): R, C, B, x, y, tile column and row,
apply              ``pix_rgb[35:0]``,        first pixel of frame, last pixel of line, last pixel of frame
                   ``pix_x``, ``pix_y``,
                   ``pix_col``, ``pix_row``,
                   ``pix_sof``, ``pix_eol``,
                   ``pix_eof``
frontend -> all    ``cfg_*``                 the register set in force and the geometry (``tw``, ``th``, last
                                             widths, the four reciprocals); changes only with a start-of-frame
                                             pixel at the decode stage
apply -> frontend  ``advance``               from the output skid buffer
stats -> solver    ``refit_req``,            refit request (a pulse) and the completed bank to read
                   ``refit_bank``
solver -> stats    ``refit_busy``,           a refit runs on that bank (drop rule); it falls as ``grid_pending``
                   ``refit_read_bank``       rises, which is the refit's end for every unit
solver <-> stats   ``stat_rd_req``,          solver read request and grant; the 384-bit word is valid on
                   ``stat_rd_addr[7:0]``,    ``stat_rd_valid`` exactly two cycles after the grant
                   ``stat_rd_grant``,
                   ``stat_rd_data[383:0]``,
                   ``stat_rd_valid``
solver -> smoother ``res_valid``,            one tile result (0 to 96) with the latched ``k``; ``res_ready`` from
                   ``res_tile[6:0]``,        the smoother
                   ``res_coef[191:0]``,
                   ``res_k[3:0]``,
                   ``res_ready``
smoother -> solver ``grid_pending``          the back half is complete and waits for a start of frame
apply -> smoother  ``grid_rd_req``,          read of the front-half word of tile 0 to 95; data on
                   ``grid_rd_tile[6:0]``,    ``grid_rd_data`` exactly two cycles after the request, always served
                   ``grid_rd_data[191:0]``
smoother -> apply  ``grid_valid``            a grid exists (sampled by apply with each start of frame)
smoother -> apply  ``grid_luma[47:0]``       ``p`` (15:0), ``q`` (31:16) and ``r`` (47:32) of the front half,
                                             sampled by apply with ``grid_valid``
frontend ->        ``frame_start``           a start-of-frame pixel leaves the decode stage (swap point)
smoother
================== ========================= ==================================================================

Cycle budgets
-------------

- Throughput: one pixel per cycle, 133.3 Mpixel/s, which carries 1920 x 1200 at 45 frames/s with 22% blanking. The
  150 MHz speed grade runs the same design with ``clk_pix`` at 6.666 ns, 150 Mpixel/s, which carries 50 frames/s
  with the same blanking. Every budget below is in cycles and holds in both.
- Refit: at most 120, 200 and 300 cycles a tile at ``TERMS`` = 2, 3 and 4, in blanking or beside frames of at least
  192 pixels a line, so 11,640, 19,400 and 29,100 cycles for 97 tiles against the requirement's 86,400 (900 a tile).
  Per tile the solver needs about 25 products from the pipelined multiplier and three divisions of 16 cycles. The
  products that form b's numerator are issued while a divides, so the divider takes b in the cycle that a's quotient
  is ready. The numerator of c (``TERMS`` = 3 and 4) needs both quotients and follows b.
- STAT ports: one read-modify-write per segment of at least 16 pixels, each holding the ports for about 5 cycles,
  leaves the solver at least two thirds of the cycles during a frame.
- GRID ports: apply reads two words a column, at least 16 pixels apart, plus two at a start of frame.

Sizing parameter
----------------

``TERMS`` (2 to 4, default 3) sets the regressors: R and B at 2, plus the offset at 3, plus ``min(R, B)`` at 4. It
changes the statistics multipliers and word, and the solver's system size. Cells are counted at the first synthesis and
``TERMS`` is set to the value that comes nearest 31,000 placed cells.

The trial synthesis corrected that estimate. The block synthesizes to about 50,500 cells at 2 and 3 terms and
57,200 at 4, and places as about 55,000 before the clock tree, because the apply unit alone holds about 25,000
cells (nine matrix products, the luma reference, blend and chroma-pull products, and twelve coefficient
accumulators with their interpolation lanes). Two terms save 0.6% and lose the offset that follows near-infrared
content, so ``TERMS`` stays 3, and the planned size is the measured one: about 55,000 placed cells before the clock
tree and 65,000 routed. The synthesis ceiling of the specification's limits (62,000 cells) stands.

Clocks, resets and scan
-----------------------

``clk_pix`` clocks every unit of the pixel path and the 15 SRAMs, ``clk_fab`` only the crossing's 272 flops and its
reset synchronizer. No data crosses between them. Register banks with an enable sit behind ``ccm_clock_gate``
instances (statistics accumulators, solver, smoother, apply coefficients, configuration). Full scan stitches every
flop onto nine chains by location after the first global placement, eight on ``clk_pix`` of about equal length and
one on ``clk_fab``, and orders each chain again along the clock tree once that is built. No chain ends on a
synchronizer's first stage. The physical plan, with the floorplan, power grid,
taps and clock trees, is in the Gypsophila-CCM physical design notes.
