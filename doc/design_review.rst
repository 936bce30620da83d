Design review
=============

The plan was reviewed before any design work by readers who had no part in it and were given only the requirements
and the plan. Each row below is a fault that they showed with a concrete case, or one found later while the
specification was written. The fix is in the specification (Gypsophila-CCM specification and interface documents).
The last column names the testbench run or check that covers it. Runs are described in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - Comparing corrected luma with a multiple of clear cannot tell drift from disagreement. With a 400-count
       near-infrared offset, two pixels on their fits differ by 133 in that measure, while a real 200-count residual
       moves it by 74.
     - Compare ``Y`` with a fixed linear form ``Y_ref = p R + q B + r``. Because the base matrix is global,
       ``Y - Y_ref`` is the green column's luma weight times the interpolated fit's residual.
     - model self-check; run ``disagree``
   * - R2
     - high
     - A refit outlasts a reduced frame. At 128 x 96 with refit line 48, frame 2 rewrote bank A after the solver had
       read 7 of its tiles, later tiles mixed two frames, and no refit ever finished inside the virus run.
     - The bank flips after a frame's last write-back. A frame that would write the bank being read has its
       statistics dropped and raises no request. A request during a refit is dropped. The solver was sized for
       about 150 cycles a tile, and the virus run builds a grid first.
     - run ``refit``; assertion in the statistics unit; run ``virus``
   * - R3
     - high
     - A new frame size took effect at the start of frame, but the divider needs about 24 cycles, so line 0 was
       stepped with the old reciprocal, and tile 95's last write-back landed after the bank flip.
     - The divider runs when a size register is written, a start of frame waits for it with ``s_axis_tready`` low,
       and the register set and bank travel with the start-of-frame pixel.
     - run ``config``
   * - R4
     - medium
     - With the refit line set, a stalled read-modify-write let the solver use the STAT port between its read and its
       write-back, so tile j's moments were written into tile k.
     - A read-modify-write owns the STAT ports from read to write-back. The statistics branch never stalls, and the
       solver reads only in free cycles.
     - run ``stall`` with the refit line set
   * - R5
     - medium
     - ``tw = ceil(W / 12)`` leaves the last column empty for 66 widths up to 121 (W = 40 gives an empty column 10
       and a reciprocal of zero). At tw = 1 every pixel needs a STAT read and write.
     - ``tw = floor(W / 12)`` and ``th = floor(H / 8)``, the last column and row take the remainder, and sizes
       outside 192 x 64 to 2047 x 2047 are ignored.
     - run ``config``; model self-check
   * - R6
     - medium
     - STATE macros are never cleared, so the first smoother update after reset kept 7/8 of random state. After
       ``rst_fab_n`` a word captured one edge before stage 2 left reset was lost.
     - A loaded flag for each tile, cleared by ``rst_pix_n``. The crossing takes its first word on the edge that
       releases stage 1 and shows it two edges later.
     - runs ``reset_pix`` and ``reset_fab``; gate-level runs from random starts
   * - R7
     - medium
     - The end-of-frame refit read the other bank while the flip waited for the next start of frame, so it fitted
       frame N-1, and the first refit after reset read an unwritten bank.
     - As R2: the completed bank is always the one read, and no request is accepted before a bank is complete.
     - run ``refit``
   * - R8
     - medium
     - At four terms a tile under one illuminant has ``min(R, B) = B`` everywhere, so the determinant is exactly 0 and
       nearly the whole grid falls back.
     - A singular four-term tile is solved with three terms before it falls back to the reference fit.
     - model self-check; solver unit test at ``TERMS`` = 4
   * - R9
     - medium
     - A core sized from synthesized area sits at 56% once the tree, repair and SRAM hold padding are added.
     - The core is estimated from expected placed area and fixed at RTL freeze from the measured placed area.
     - floorplan check on the placed database
   * - R10
     - medium
     - Pixel-out in the south centre third left 0.75 um of free edge for ``scan_out``, and scan pins on the north were
       planned over STAT0.
     - Pin spans are given in um inside the macro-free parts of the north and south edges, and scan pins lie inside
       them.
     - floorplan check
   * - R11
     - medium
     - The locked ``cells = 62000`` lets synthesis reach 93,000 cells against a 31,000-cell requirement.
     - No change. The lock's figure is a ceiling on synthesis. The 31,000 placed-cell target is tracked by our own
       count and the ``TERMS`` parameter.
     - cell count in the README and run records
   * - R12
     - high
     - Found while writing the specification. A refit accepted while a completed grid waits for its start of frame
       overwrites the back half. With refits longer than a frame and requests at every frame end, the grid would
       never swap.
     - A request is also dropped while a completed grid waits. The grid then updates every other frame in that case.
     - run ``refit``
   * - R13
     - high
     - Second review. With the grid settled, k = 4, a threshold of 32 and a green luma weight of 0.6, a packet
       changes ``C_REF`` from 0 to 200. ``Y_ref`` uses 200 at once while the grid was built with 0, so a pixel on its
       fit gives ``Y - Y_ref = -120`` and loses its colour for about 21 frames. A new base matrix does the same.
     - The solver computes ``p, q, r`` from the register set it latches at refit start, as a 97th tile that passes
       through the smoother and swaps with the grid. Both sides of the comparison are then filtered alike.
     - model self-check; run ``disagree``
   * - R14
     - medium
     - Found while writing the specification. At 11 cycles of latency the first pixel of a frame reaches the matrix
       product two cycles after the grid swap, before the new tile (0, 0) word can be read and captured.
     - Three more stages ahead of the matrix product (the clip stages and the coefficient accumulators), 14 cycles
       in all, within the 16-cycle limit. The grid reads of a start of frame happen while its first pixel passes them.
     - run ``stream`` (latency figure)
   * - R15
     - medium
     - Found by the model's self-check. After ``C_REF`` goes from 0 to 200 with k = 4, a tile that falls back to the
       reference fit shows ``|Y - Y_ref|`` of 128, 99 and 72 after 1, 5 and 10 refits for a pixel on the new
       reference fit, above a threshold of 64. Its matrix does not depend on the reference fit, while the luma
       reference is smoothed.
     - No change. Such a tile has no fit of its own, and the disagreement decays with the smoother's time constant as
       it does after a change of a fitted tile's scene. Listed as a known weakness in the specification.
     - model self-check (prints the decay)
   * - R16
     - medium
     - Found while writing the model. The end-of-frame request was raised after the last write-back, about ten cycles
       after the last pixel. With a short configuration packet and the next frame right behind, the next frame's
       register set was already in force, so the refit of frame N used frame N+1's reference fit and matrix.
     - The request is raised, and the bank flips, when the frame's last pixel is taken. Write-backs in flight carry
       their bank.
     - run ``config`` (packet between back-to-back frames)
   * - R17
     - low
     - Found by the testbench while mutants were being answered. A frame that starts on a grid swap and is ended two
       pixels later by the next start of frame lost its read of tile 96 to the next frame's read of tile (0, 0), so
       its two pixels used a luma reference that was never loaded. A four-state simulator had hidden it, because
       the bench compared output data with ``==``.
     - The smoother keeps p, q and r for each grid half, taken when it writes tile 96 and swapped with the halves, and
       the apply unit takes them at each start of frame instead of reading tile 96. The bench compares output data
       with four-state equality.
     - run ``lumaswap``
