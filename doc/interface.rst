Gypsophila-CCM interface
========================

The block ``ccm`` takes a 36-bit pixel stream in, returns a colour-corrected 36-bit pixel stream, and carries a
136-bit raw-capture word from west to east on its own clock. Everything a user sees at the ports is specified here.
The numerics behind the pixel values are in the specification (Gypsophila-CCM specification, sections "Solver",
"Smoother" and "Apply").

Ports
-----

=================== ====== ===== ========= =====================================================================
port                dir    width clock     meaning
=================== ====== ===== ========= =====================================================================
``clk_pix``         in     1               pixel clock, 7.5 ns, or 6.666 ns in the 150 MHz grade (40 ns in shift)
``rst_pix_n``       in     1     async     pixel-domain reset, active low
``s_axis_tdata``    in     36    clk_pix   red [35:24], clear [23:12], blue [11:0]; a configuration beat carries
                                           the register address in [31:24] and the data in [23:0]
``s_axis_tvalid``   in     1     clk_pix   beat offered
``s_axis_tready``   out    1     clk_pix   beat taken when high together with tvalid; driven by a flop
``s_axis_tlast``    in     1     clk_pix   ends a configuration packet; ignored on pixel beats
``s_axis_tuser``    in     2     clk_pix   [0] first pixel of a frame, [1] configuration beat
``m_axis_tdata``    out    36    clk_pix   red [35:24], green [23:12], blue [11:0]
``m_axis_tvalid``   out    1     clk_pix   pixel offered
``m_axis_tready``   in     1     clk_pix   pixel taken when high together with tvalid
``m_axis_tlast``    out    1     clk_pix   last pixel of a line
``m_axis_tuser``    out    1     clk_pix   [0] first pixel of a frame
``clk_fab``         in     1               fabric clock, 8.0 ns (40 ns in shift)
``rst_fab_n``       in     1     async     fabric-domain reset, active low
``cross_in``        in     136   clk_fab   raw-capture word from the sensor receiver
``cross_out``       out    136   clk_fab   the same word two ``clk_fab`` cycles later
``scan_en``         in     1               scan shift enable, 0 in functional mode
``test_mode``       in     1               1 in test modes: bypasses the reset synchronizers
``scan_in``         in     9               scan chain inputs (chains 0 to 7 on clk_pix, 8 on clk_fab)
``scan_out``        out    9               scan chain outputs
=================== ====== ===== ========= =====================================================================

Both streams follow AXI4-Stream rules. Once ``m_axis_tvalid`` is high, it and ``m_axis_tdata``, ``tlast`` and
``tuser`` hold until the beat is taken. No path runs combinationally from an input port to an output port.

Pixel stream
------------

A beat with ``s_axis_tuser[1]`` high is a configuration beat and never reaches the output. Every other beat is a
pixel. A pixel with ``s_axis_tuser[0]`` high starts a frame. Pixels of a frame follow in raster order, ``WIDTH``
pixels a line and ``HEIGHT`` lines, where ``WIDTH`` and ``HEIGHT`` are the values in force for that frame. The block
counts pixels itself and does not read ``s_axis_tlast`` on pixel beats.

- Every pixel of a frame produces one output pixel, in the same order. ``m_axis_tuser[0]`` is high on the output of
  the start-of-frame pixel, and ``m_axis_tlast`` on the last pixel of each line.
- A start-of-frame pixel that arrives before the previous frame is complete ends that frame: the pixels already taken
  are output, and the unfinished frame's statistics are dropped (no bank flip and no end-of-frame request; a refit
  already requested at ``REFIT_LINE`` goes on).
- Pixels after the last pixel of a frame, and pixels before the first start of frame after reset, are taken and
  dropped. They produce no output.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

While ``m_axis_tready`` has been high since the block last held no pixel, a pixel taken on a rising edge *e* of
``clk_pix`` is offered on ``m_axis`` so that its handshake falls on edge *e* + 14. The one exception is a
start-of-frame pixel that arrives while the tile-geometry divider is still running (see "Frame size" below). It waits
inside the block until the divider finishes, and its output, and every later one, is delayed by that wait. After a
stall the block can keep up to 16 pixels while one goes in and one comes out, so the latency stays above 14 cycles
until it runs empty. For every other pixel the output handshake falls at most 16 cycles after the pixel was taken,
plus the cycles in between with ``m_axis_tready`` low and any divider wait.

Within a frame, and from the last pixel of one frame to the first of the next, ``s_axis_tready`` stays high while
``m_axis_tready`` is high, so the block takes and returns one pixel every cycle. While ``m_axis_tready`` is low the
pixel path keeps moving until a pixel waits behind the held output in the skid buffer, and then stops as one
pipeline. ``s_axis_tready`` falls within two cycles of the stop, and outside reset and divider holds it is high
again once ``m_axis_tready`` has been high for two cycles. The block never holds more than 16 pixels that it
has taken and not yet output (14 pipeline positions, the skid buffer and a second input register). No beat is lost
or repeated, and the values of the output pixels do not depend on the stall pattern.

Configuration packets
---------------------

A configuration packet is a run of configuration beats, the last with ``s_axis_tlast`` high. Each beat writes one
24-bit register of the shadow set: address in ``tdata[31:24]``, data in ``tdata[23:0]`` (``tdata[35:32]`` is
ignored). A beat to an address that is not in the table is taken and ignored. Each field takes the low bits of the
data and ignores the rest, except ``WIDTH`` and ``HEIGHT``, whose whole data must lie in range (below). Signed fields
are two's complement.

The shadow set is copied into the set in force when a start-of-frame pixel is taken, so a frame always runs with one
register set from its first pixel to its last. A packet may arrive at any time, including during a frame or a refit.
It changes only the shadow set.

Frame size
~~~~~~~~~~

A write of ``WIDTH`` whose 24-bit data lies outside 192 to 2047, or of ``HEIGHT`` outside 64 to 2047, is ignored and
the previous value kept, so ``WIDTH`` data 0x8E1 is ignored and not taken as 225. An accepted size write starts the
tile-geometry divider when the write leaves the input register (an output stall delays it), and the divider takes at
most 128 cycles. If a start-of-frame pixel is
taken while it runs, the block holds that pixel and keeps ``s_axis_tready`` low until the divider has finished, and
the frame then runs with the new geometry. A second size write restarts the divider.

Register map
~~~~~~~~~~~~

======= ============== ====== ======== ================================================================
address name           bits   reset    meaning
======= ============== ====== ======== ================================================================
0x00    ``WIDTH``      11     1920     pixels a line, 192 to 2047
0x01    ``HEIGHT``     11     1200     lines a frame, 64 to 2047
0x02    ``SAT_R``      13     4032     a pixel passes the mask when R < SAT_R, C < SAT_C and B < SAT_B
0x03    ``SAT_C``      13     4032
0x04    ``SAT_B``      13     4032
0x05    ``MIN_COUNT``  16     64       a tile with fewer masked pixels takes the reference fit
0x06    ``DET_MIN``    24     16       a tile whose normalized determinant is at most DET_MIN x 2^44 takes the
                                       reference fit
0x07    ``A_REF``      16 s   16384    reference fit, red gain, Q2.14
0x08    ``B_REF``      16 s   16384    reference fit, blue gain, Q2.14
0x09    ``C_REF``      16 s   0        reference fit, offset, counts
0x10    ``M00``        16 s   4096     base colour matrix, Q4.12, row = output (R, G, B),
...     ...                            column = input (R, G', B); address 0x10 + 3 x row + column;
0x18    ``M22``        16 s   4096     reset value is the identity
0x19    ``SMOOTH_K``   4      3        smoother time constant k
0x1A    ``CLIP_KNEE``  12     3584     chroma pull starts when the largest input channel exceeds this
0x1B    ``CLIP_SLOPE`` 8      16       pull per count above the knee, Q4.4 (in 1/256 of full pull)
0x1C    ``DIS_THR``    12     64       disagreement below this pulls nothing
0x1D    ``DIS_SLOPE``  8      16       pull per count of disagreement above the threshold, Q4.4
0x1E    ``REFIT_LINE`` 11     0        0: refit at the end of each frame; L: refit at the start of line L
======= ============== ====== ======== ================================================================

All registers are write-only. A reset of ``rst_pix_n`` returns both the shadow set and the set in force to the reset
values, with the geometry of 1920 x 1200 already computed.

Refits and the grid
-------------------

The statistics of a frame are written into one of two banks. When a frame's last pixel is taken, its bank becomes
the completed bank and the next frame writes the other bank. The write-backs still in flight carry their bank, and
they end long before the solver reads the tiles they touch (the last row of tiles is read last).

A refit request is raised by a frame whose statistics are not dropped:

- when its last pixel is taken, if its ``REFIT_LINE`` is 0;
- when its line ``REFIT_LINE`` starts (first pixel of that line taken), when ``REFIT_LINE`` is not 0 and less than
  ``HEIGHT``. This refits the completed bank, which holds the last completed frame, not the current one.

A request is dropped when no bank has been completed since reset, when a refit is running, or when a completed grid is
waiting for its start of frame. A frame whose ``REFIT_LINE`` is ``HEIGHT`` or more raises no request. An accepted
refit latches the register set in force at that moment, which is always the set of the frame that raised the request,
fits the 96 tiles of the completed bank in order, then derives the luma reference, and writes the results through the
smoother into the back half of the grid. It takes at most 120 cycles a tile with ``TERMS`` = 2, 200 with ``TERMS`` = 3
and 300 with ``TERMS`` = 4, so a refit ends within 12,000, 20,000 and 30,000 cycles of its request. The bounds hold in
vertical blanking and while frames of at least 192 pixels a line stream at one pixel a clock, because the solver reads
each tile's word while it fits the tile before. The first frame whose start-of-frame pixel is taken after the bound
therefore runs on the new grid.

The grid halves swap when a start-of-frame pixel is taken after the back half has been completed. The frame then runs
on the new grid, and every later frame too until the next swap. A refit still running at a start of frame leaves the
old grid in use for that frame. Until the first swap after reset, every pixel is converted with the reference matrix
of the register set in force, and the disagreement term of the chroma pull is off.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================ =====================================================================================
case                             outcome
================================ =====================================================================================
statistics write-back and a      a read-modify-write owns the six STAT ports from its read to its write-back; the solver
solver read on the STAT ports    reads in free cycles and retries when refused. The solver never sees a partly written
                                 tile, because it reads only the completed bank.
a frame that would write the     checked when the start-of-frame pixel is taken: if a refit is running on the bank
bank the solver is reading       that the frame would write, the frame's statistics are dropped, it raises no refit
                                 request, and the bank does not flip at its end
smoother write and apply read    the apply read always wins; the smoother write waits. They never touch the same half.
on the GRID ports
configuration packet during a    the refit keeps the set it latched; the packet changes only the shadow set
refit
size write near a start of       the start-of-frame pixel waits for the divider (above); a size write after the
frame                            start-of-frame pixel is taken affects only later frames
refit request during a refit,    dropped
or while a completed grid waits
refit completion and a start of  a refit ends with its last grid write. A start-of-frame pixel taken on the edge
frame in nearby cycles           before that write, or later, finds the refit ended: the grid halves swap, and a
                                 frame that would write the refit's bank is kept. One taken earlier finds the refit
                                 running. The exact cycle of the last grid write is free.
output stall during an SRAM read read data is captured in the memory wrapper's clock-gated bank on the cycle after
                                 the read and held until the next read, so a stall never loses it
================================ =====================================================================================

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer clocked by its own domain. With
``test_mode`` at 1 the synchronizer is bypassed and the port drives the flops' resets directly. A reset of one domain
leaves the other running. SRAM contents survive a reset, and every flag that refers to them is cleared.

Pixel domain (``rst_pix_n``)
   While ``rst_pix_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0, and pixels in flight are discarded.
   The register sets return to their reset values, no bank is completed, the grid is invalid (reference matrix in
   use), every tile's smoother loaded flag (97 of them) is clear, and no refit runs. Let P0 be the first rising edge
   of ``clk_pix`` at which ``rst_pix_n`` is sampled high. ``s_axis_tready`` rises after edge P2, so the first beat is
   taken at P3. The first pixel taken should start a frame. Earlier pixels are dropped.

Fabric domain (``rst_fab_n``)
   While ``rst_fab_n`` is low, ``cross_out`` is 0. Let F0 be the first rising edge of ``clk_fab`` at which
   ``rst_fab_n`` is sampled high. The word on ``cross_in`` at edge F2 is the first one taken, and it appears on
   ``cross_out`` so that it is sampled at F4. Words at F0 and F1 are not taken, and ``cross_out`` stays 0 until
   after F3.

Crossing bus
------------

``cross_in`` is taken on every rising edge of ``clk_fab`` and the word taken at edge *E* is on ``cross_out`` at edge
*E* + 2. There is no handshake. The word passes unchanged.

Modes
-----

========= =========== ============= ================================================================
mode      ``scan_en`` ``test_mode`` clocks
========= =========== ============= ================================================================
``func``  0           0             ``clk_pix`` 7.5 ns (6.666 ns in the 150 MHz grade), ``clk_fab`` 8.0 ns,
                                    asynchronous to each other
``shift`` 1           1             both clock ports at 40 ns
========= =========== ============= ================================================================

In ``shift`` every flop is on one of nine chains, eight on ``clk_pix`` and one on ``clk_fab``, from ``scan_in[k]``
to ``scan_out[k]``. Chain lengths and order are listed in the scan report of the layout. ``scan_out`` is 0 in the
RTL, before the chains are stitched.
