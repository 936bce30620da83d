Sizing runs: cell count against TERMS
=====================================

The requirement expects about 31,000 placed cells, and the architecture sets ``TERMS`` to the value that comes
nearest. We synthesized the whole block at each value and placed two of them on the planning outline
(2,449.92 x 1,636.74 um core). Synthesis is ``make synth`` with ``SYNTH_PARAMETERS=TERMS=N``, and placement is
``make place`` in a build folder of its own, at commit ``7805244`` (the RTL of commit ``a75f225``).

=====  ===============  =====  ============  ===============  ===========  ==========
TERMS  synthesis cells  flops  placed cells  cell area (um2)  utilization  WNS placed
=====  ===============  =====  ============  ===============  ===========  ==========
2      50,393           8,261  55,116        952,596          55.3%        0.00 ns
3      50,539           8,345  55,427        961,235          55.5%        0.00 ns
4      57,218           9,500  not placed
=====  ===============  =====  ============  ===============  ===========  ==========

The first synthesis of the complete RTL (before the apply unit's coefficient path was rebuilt) gave 62,247 cells at
``TERMS`` = 3. The rebuilt coefficient path took the apply unit from 32,470 to 25,479 cells.

What we saw
-----------

- ``TERMS`` is not what moves the area. Two and three terms differ by 146 cells at synthesis and 311 when placed
  (0.6%). The statistics word and its adders have the same width at both, and the solver differs only in its
  program. Four terms add 6,700 cells: four more multipliers and nine wider moments in the statistics unit, and a
  longer program in the solver.
- The apply unit is half of the block: nine matrix products, two for the luma reference, two blend factors and three
  chroma-pull products a pixel, and twelve coefficient accumulators with two multiplier lanes for the
  interpolation.
- Every placed count is about 1.8 times the requirement's estimate.

Decision
--------

We keep ``TERMS`` = 3. Two terms come 311 placed cells nearer to 31,000, which is less than synthesis settings move
the count, and they drop the offset term, which is how the fit follows near-infrared content (design review R1 works
with a 400-count offset). No value comes within 20,000 cells of the estimate, so the planned size is corrected to the
trial-synthesis count (about 55,000 placed cells before the clock tree and 65,000 routed at ``TERMS`` = 3) rather than
met by giving up function. The specification (section Sizing parameter) carries the corrected figure, and the estimate
is no longer a pending miss. With the gated capture banks of the SRAM wrappers the block synthesizes to 48,362 cells and
routes to 67,802 on the locked outline (Closure on the locked outline, run R6).
