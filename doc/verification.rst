Gypsophila-CCM verification
===========================

The block is checked at its ports by one self-checking testbench, ``ccm_tb`` in ``tb/ccm_tb.sv``, written from the
interface document and the specification. It instantiates ``ccm`` once as ``dut`` with the kit's SRAM models
(``-DFUNCTIONAL``) and the clock-gate model in ``tb/cells``, and never looks inside it. Expected outputs come from
the reference model (``model/ccm_model.py``) through the case generator ``tests/gen_cases.py``, which writes one
program and one expected-output file per run into ``tests/cases``. The bench reads both with ``$readmemh``.

Testbench
---------

``clk_pix`` runs at ``+period_ns`` (7.5 ns by default) and ``clk_fab`` at 8.0 ns, started 1.37 ns later, so the two
edges drift past each other through a run. All bench inputs change on falling edges, and each falling edge decides
both handshakes of the next rising edge from settled values. Resets are asserted and released an eighth of a period
after a rising edge. Both resets are low from time 0, and no output is judged before the fourth edge of its clock,
so a gate-level run from a random state is judged only after the reset has acted.

The program is a list of operations that the bench interprets in order:

=============== ====================================================================================================
operation       meaning
=============== ====================================================================================================
scene           per-tile pixel source: ``C = ((a R + b B) >> 14) + c`` plus noise and optional off-fit pixels, or
                full-scale random channels
frame           pixels of one frame in raster order, made by a 32-bit xorshift that the generator mirrors (the
                bench checks a checksum against the generator's), start of frame on pixel 0
beats           explicit beats, configuration packets among them
idle            ``s_axis_tvalid`` low for a number of cycles
ready, gaps     ``m_axis_tready`` pattern (always high, random bursts, periodic, held low, or low for one cycle at
                a set distance after each probe's start of frame) and random input bubbles
reset           ``rst_pix_n`` or ``rst_fab_n`` low after a delay for a given length, and the pixel traffic up to
                the matching resume point is cut where the reset falls
probe           short frames (a start of frame and three pixels) every 64 cycles, or back to back, until one shows
                the new grid
measure, mark   windows and marks for the figures of the ``stream`` run
load            opens and closes the load window that ``virus`` prints for the power analysis
=============== ====================================================================================================

Every pixel the bench offers has an expected word (output or dropped, ``tuser``, ``tlast``, data). A taken pixel that
produces output goes into a scoreboard with its edge number, and every output handshake is compared with the head
of the scoreboard. The first mismatches are printed with the edge, the expected and the received word. A run ends
with ``BENCH PASS`` only if the program finished, every expected output came out and nothing failed. A watchdog of
5/4 of the generator's cycle estimate plus 5,000 cycles ends a hung run with ``BENCH FAIL``.

Port rules checked in every run
-------------------------------

- Output data, ``m_axis_tlast`` and ``m_axis_tuser`` of every pixel, bit for bit against the model.
- No output without a pixel in flight, and every pixel's output arrives (no loss, no repeat).
- Latency exactly 14 cycles when ``m_axis_tready`` was high from 16 cycles before the input handshake to the output,
  never less than 14, and at most 154 for a frame whose start of frame was taken within 140 cycles of a size write.
- ``m_axis_tvalid``, data, ``tlast`` and ``tuser`` hold until taken.
- ``s_axis_tready`` is 0 when ``m_axis_tready`` was low at the two previous edges, and 1 when ``m_axis_tready`` was
  high at the four previous edges, except after a start of frame that may wait for the divider (up to 140 cycles
  after the size write). The first rule reads "falls within two cycles" as at most two beats taken once
  ``m_axis_tready`` is sampled low, whether or not an output is waiting.
- A start of frame that waits for the divider shows the wait W as latency above 14. When ``m_axis_tready`` was high
  throughout, ``s_axis_tready`` must be 0 at exactly the W edges after that start of frame's handshake and 1 at the
  next one, so nothing is taken while the start of frame is held and the frame resumes as the hold ends.
- While ``rst_pix_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0. After release, ``s_axis_tready`` is 0
  at P0, P1 and P2 and 1 at P3. Every run offers a beat from the first cycle, so its first beat is taken at P3.
- While ``rst_fab_n`` is low, ``cross_out`` is 0. After release it is 0 as sampled at F0 to F3, and from F4 on it
  equals the word driven two edges earlier, so the word at F2 is the first one seen. ``cross_in`` changes every
  cycle, to a random word or, in ``virus``, to alternating ``55..``/``AA..`` patterns.

Runs
----

Frames are 192 x 64 (tiles of 16 x 8) unless stated. These runs set ``DET_MIN`` to 0, because a 128-pixel tile has a
normalized determinant near 2^46, under the reset value of 16 x 2^44. ``virus`` keeps the reset value, which its
full-scale pixels clear.

=============== ====================================================================================== ===============
run             stimulus and checks                                                                    covers
=============== ====================================================================================== ===============
``stream``      Three frames with ``m_axis_tready`` high and no input gaps, and probes between the     throughput,
                first two. Prints the four figures below.                                              latency, R14
``virus``       Full-scale random pixels with ``SAT_*`` = 4096. A frame builds the grid, 20,128 idle   IR workload,
                cycles let it refit, then a frame with ``REFIT_LINE`` = 16 runs on the new grid while  R2
                the forced refit of the first frame runs. ``cross_in`` toggles every cycle. 46,361
                cycles. Prints the load window below.
``config``      Pixels before the first start of frame, unknown addresses, junk in ``tdata[35:32]``, a R3, R5, R16
                packet straight before a start of frame (divider wait), 40 pixels past a frame's end,
                sizes out of range (191, 2048, 8,388,608, 63) ignored, ``REFIT_LINE`` = 2047 (no
                request), a packet inside a frame changing only the next one, back-to-back frames of
                256 x 72 and 200 x 64, a 2047 x 2047 frame cut after 6,658 pixels by a start of frame
                whose packet writes the size twice (the divider restarts). Then a frame that requests
                a refit is followed at once by a packet changing ``C_REF``, ``M01``, ``A_REF`` and
                ``SMOOTH_K`` and by the next frame, and a later frame must run on a grid fitted with
                the first frame's registers. Last, 20 frames of four pixels, each after a size write
                and 96 to 115 idle cycles, so the divider wait shrinks one cycle at a time to none and
                one start of frame is taken on the divider's last cycle.
``stall``       Random ``m_axis_tready`` bursts and input gaps, then a low of 3 cycles every 17        R4
                (walking across the 16-pixel tiles) with ``REFIT_LINE`` = 8 so the refit runs during
                stalls, then long bursts, a 60-cycle full stop in mid-frame and a release.
``reset_pix``   ``rst_pix_n`` for 12 cycles 2,884 cycles into a frame, while the refit of the previous R6
                frame runs and, at the design's refit pace, the smoother is half-way through its
                update of tile 17. First beat at P3 is a start of frame at the reset size
                (1920 x 1200, reference matrix), then a packet and a frame that must use the reference
                matrix (the grid was invalidated). Probes follow back to back until one shows a grid
                refitted from scratch, with ``m_axis_tready`` low at the third edge after each probe's
                start of frame, so the last pixel without a grid meets a stall right ahead of the
                first frame on a grid. A frame on that grid shows that the smoother's loaded flags
                were cleared and that its abandoned update left it ready for the next refit.
``reset_fab``   ``rst_fab_n`` for 7 cycles in mid-frame and for 1 cycle in blanking, with pixel        R6
                traffic checked throughout.
``refit``       Nine frames, ``SMOOTH_K`` = 0 so each grid is one frame's fit. A and B back to back    R2, R7, R12
                (B's request dropped during A's refit), C on A's grid, D whose refit-line request is
                dropped while C's refit runs, E on C's grid with a refit of D's bank at its line 63, F
                straight after E (its statistics dropped because the solver reads the bank F would
                write), G on D's grid (so F's pixels never reached it). H is 256 x 72, so its tiles
                are 21 and 25 pixels wide, and every other tile holds red near 4000, so a segment's
                red sum passes 2^16. Its channel spreads grow from 20 to 3,900 counts across the
                tiles, which takes the determinant through every normalizing shift, and I runs on H's
                grid.
``disagree``    A base matrix other than the identity. A frame with an offset of 350 to 700 counts     R1, R13
                builds the grid. The next frame has a sixth of its pixels 200 counts off the fit,
                while ``C_REF`` and the base matrix have changed. Two more frames follow a change of
                ``A_REF`` and ``B_REF`` and another of ``C_REF``, with ``SMOOTH_K`` = 2. Last, frames
                of one and two pixels on tile 0's fit, each ended at once by the next start of frame.
``lumaswap``    A two-pixel frame on tile 0's fit starts on the first grid swap and is ended at once   R17
                by the next start of frame. Its pixels must use the new grid's luma reference.
=============== ====================================================================================== ===============

Each run's premise is checked in the generator with the model, and the generator stops if it does not hold. In
``disagree`` no pixel on its fit has a disagreement pull, over 90% of the off-fit pixels do, and the same pixels would
be pulled against a luma reference taken from the frame's registers instead of the grid (10,248 of 10,248, 12,187 of
12,288 and 4,000 of 4,000 in the three frames), so the run tells the two designs apart. A luma reference taken from
the word of tile 0 or tile 1 would change an output of each of its frames of one or two pixels. ``refit`` checks the
outcome of every refit request and the frames at which the grid swaps, and at ``TERMS`` = 3 that the fitted tiles of H
need every determinant shift from 0 up to at least 16 (they reach 21). ``config`` checks that the packet after its
refit request would change every tile's coefficients. Every accepted refit fits at least 64 tiles.

Refit timing
~~~~~~~~~~~~

The model sees no cycles, so the generator keeps a lower and an upper bound of elapsed cycles and decides, at every
start of frame after a refit request, whether the refit has ended. It relies on two bounds:

- A refit has ended 20,000 cycles after its request or after the end of the last frame that ran beside it,
  whichever is later (at most 200 cycles a tile while no frame runs). Idle gaps meant for a refit are 20,128 cycles.
- A refit that fits at least 64 tiles lasts at least 2,000 cycles, since one divider serves the three divisions of
  16 cycles of every fitted tile (3,072 cycles for 64 tiles).

A schedule that falls between the two bounds is refused. Where a frame starts within 64 cycles of an end-of-frame
request, the refit-relevant registers are left unchanged between the two frames.

The exact cycles are taken by the refit unit test of the whole block (``tests/unit/ccm_refit``, part of ``make ci``)
on 192 x 64 frames whose 96 tiles are all fitted. It finds the first edge at which a start-of-frame pixel taken at
the port swaps in the grid of an end-of-frame refit, then replays from reset with a start of frame on each edge from
three before to three after it. Every trial must swap exactly as the interface's rule says, and the frames after it
must have every request accepted, every refit swapped in and every output pixel equal to the model's.

A second case makes the swapping frame meet the bank conflict. Frame B follows A 42 edges after A's last pixel and
completes while A's refit runs, so the next frame would write the bank that the refit reads. At ``TERMS`` = 2 a refit
is shorter than a frame, so B requests A's refit at its line 32, and a packet setting ``REFIT_LINE`` back to 0 follows
B. Frame C's start of frame is then taken on each edge from three before to three after the first swapping edge. A C
that swaps must be kept: its end flips the bank and its request is accepted, and frame D runs on C's grid. A C that
does not swap must be dropped, with no flip and no request, and D runs on A's grid.

Its run at commit ``3a8af75`` gave these figures, counted from the edge that takes frame A's last pixel (R) or, with
``REFIT_LINE`` = 1 on a frame streaming at one pixel a clock, from the edge that takes the first pixel of line 1 (Q).
The last two columns are the conflict case.

=========  ===========  ===============  =================  ===================  ======================
``TERMS``  first swap   last grid write  line 1 grid write  conflict first swap  conflict last write
=========  ===========  ===============  =================  ===================  ======================
2          R + 9,571    R + 9,572        Q + 9,667          R + 15,820           R + 15,821
3          R + 15,139   R + 15,140       Q + 15,355         R + 15,370           R + 15,371
4          R + 26,179   R + 26,180       Q + 26,180         R + 26,179           R + 26,180
=========  ===========  ===============  =================  ===================  ======================

A start-of-frame pixel reaches the decode stage, where the swap and the bank check are decided, two edges after the
port takes it, so the first swapping pixel is taken one edge before the last grid write.

Figures
~~~~~~~

``stream`` prints:

- ``FIGURE pixels_per_kcycle``: output pixels per 1000 cycles from the first to the last output handshake of each of
  the three frames, the smallest of the three. Below 1000 fails the run.
- ``FIGURE latency_cycles``: the largest input-to-output handshake distance over those frames.
- ``FIGURE crossing_cycles``: the distance at which ``cross_out`` matches an earlier ``cross_in`` word, searched
  over 1 to 6 edges on every checked edge. It must be the same everywhere.
- ``FIGURE refit_cycles``: from the last pixel of the first frame (``REFIT_LINE`` = 0) to the start of the first
  probe frame that shows the new grid. Probes start every 64 cycles, so the figure is an upper bound, at most 64
  cycles above the refit's true length.

``virus`` prints the window over which the power analysis takes its activity, in ns of simulation time:

- ``FIGURE load_from_ns``: the rising edge that takes the start of frame of the second frame, which runs on the
  first grid while the refit forced at its line 16 runs, rounded down.
- ``FIGURE load_to_ns``: the edge of that frame's last output handshake, rounded up.

The forced refit starts a quarter of the way into the frame and outlasts it, because a refit takes about 15,000
cycles even with no frame beside it (``refit_cycles``). The pixel path and the solver therefore work together from
line 16 to the end of the window, and only the solver works after it, so the window closes with the frame's last
output rather than with the refit. The program's ``load`` operation marks the frame. The run fails if the window
opens on a pixel that does not start a frame, takes no pixel, stays open at the end of the program or returns fewer
pixels than it took. In the bench run of ``signoff run signoff/ccm.toml --only lock,design,bench`` the window was
244,406 to 336,664 ns, which is 12,302 of the run's 46,361 cycles.

Running
-------

The cases are regenerated with ``python3 tests/gen_cases.py`` (all runs, a few seconds each). The bench builds with
``verilator --binary --timing -DFUNCTIONAL --top-module ccm_tb`` over ``design.json``'s RTL files, the kit's
``RM_IHPSG13_1P_256x64_c2_bm_bist.v``, ``RM_IHPSG13_1P_256x48_c2_bm_bist.v`` and
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, ``tb/cells/sg13g2_slgcp_1.sv`` and ``tb/ccm_tb.sv``, and runs from the
project root as ``ccm_tb +test=NAME +period_ns=7.5``. ``+cases=FOLDER`` reads the case files from another folder,
and ``+trace_from=E +trace_to=E`` prints both handshakes of every edge in that range.

The bench was checked against a pass-through stand-in of the design with the interface's port timing (14-cycle
latency, P3 and F4 reset release, two-stage crossing) and expected outputs equal to the inputs
(``gen_cases.py --identity``). All runs passed, and each of these faults failed its run: latency 15, one corrupted
output bit, ``s_axis_tready`` late to fall, a corrupted crossing word, reset released one edge early, and
``m_axis_tdata`` changing while stalled.

The testbench and its cases belong to the locked set, which ``signoff run --only lock`` compares with the lock.

Mutants
-------

The sign-off mutant check (``signoff run signoff/ccm.toml --only mutants -j 8``) was run on the nine runs. It
caught 30 of the 30 mutants drawn over all modules and 17 of the 20 drawn in control logic, proved three more
equivalent and set one aside by its own rule (a clock gate's test enable, which is held at 0 outside scan). The nine
runs take 12 s of Verilator together in the bench check. Some stimulus is aimed at mutants that the runs had
left alive, and each of these was seen to fail its run with the mutant in place:

- Frame H of ``refit`` catches an inverted carry between the two halves of a segment's red sum. In a 16-pixel segment
  the error is 16 x 2^16, which the 20-bit segment sum drops, so only tiles of another width show it. H's spreads
  also need a determinant shift of 4, where a wrong constant in the bit-length search had gone unseen.
- The divider-hold rule and the short frames at the end of ``config`` catch an inverted divider flag in the input
  ready logic. It lets one more beat in during a hold and drops ``s_axis_tready`` for a cycle when a start of frame
  is taken on the divider's last cycle.
- The reset of ``reset_pix`` catches a smoother state register without reset, which leaves the abandoned update
  unfinished and blocks every later refit.
- The stalled probes of ``reset_pix`` catch a grid flag of the coefficient path that moves on during a stall. It
  gives the last pixel without a grid a disagreement pull.
- The one- and two-pixel frames of ``disagree`` catch a held luma reference that is reloaded on every cycle.

Three survivors remain in that check, whose own proof of the whole block does not decide them. Each of them is
shown by proofs of our own to change no output. The proofs are SymbiYosys jobs in ``tests/formal``, run on
the RTL as written with its assertions left out. The mutants themselves are never built. Every job starts in reset
with both clock edges free (``multiclock on``), holds ``scan_en`` at 0, uses the clock-gate model of ``tb/cells`` and
leaves every other input free, later resets included. The SRAM macros are replaced by models whose read data takes
any value at the edge of a read and holds until the next read, as the kit's model does with its BIST port off. Each
job has a second task that drops or weakens one premise and must fail, and the job passes only when its proof passes
and that task fails. The proof times below are from one run of all five jobs in a row.

=================== ============================================================================== ==========
job                 property                                                                       proof time
=================== ============================================================================== ==========
``solver_result``   A solver result that waits for ``res_ready`` keeps ``res_valid`` and           41 s
                    ``res_tile``.
``smoother_flag``   In CALC, ``tile_loaded`` equals a flag that takes ``loaded[res_tile]`` in      21 s
                    every phase but READ, when the solver keeps its result as ``solver_result``
                    shows.
``state_capture``   In CALC at coefficients 10 and 11, the STATE memory that holds them has been   under 1 s
                    captured after its last read both by its wrapper and by a bank that captures
                    on every edge but the one after a read.
``frontend_tile``   The register set in force has a tile height (``tile_h``) of at least 8 lines.  287 s
``coef_lines``      While ``read_bottom`` is 0, ``read_lines_left`` is below 512, for tiles of at  1 s
                    least 8 lines as ``frontend_tile`` shows.
=================== ============================================================================== ==========

A job runs from the project root as ``sby -f --prefix build/formal/NAME tests/formal/NAME.sby``, and ``make formal``
runs them all in about six minutes, outside CI. The step from the
proofs to each mutant rests on where the mutated signal is read:

=============================================== ==================================================================
mutant                                          why the proofs cover it
=============================================== ==================================================================
``read_pending`` of the STATE5 wrapper          ``read_pending`` only enables the wrapper's capture gate, so the
inverted (``ccm_sram_256x48.sv``)               mutant's bank captures on every edge but the one after a read.
                                                The word is read only by the filter flops in CALC, at
                                                coefficients 10 and 11. There both banks have captured after the
                                                last read (``state_capture``), and the macro's read data has not
                                                changed since that read, so they hold the same word.
bit 9 of ``read_lines_left`` stuck at 0         The counter is read only by its own update and by ``row_enter``,
(``ccm_apply_coef.sv``)                         which also needs ``read_bottom`` at 0. Bit 9 is then 0
                                                (``coef_lines``), so the mutant reads the same value. Once
                                                ``read_bottom`` is set it stays set until a start of frame or a
                                                reset, which load the counter from the register set alone, so
                                                every other register follows the design.
``phase == READ`` inverted in the load of       ``tile_loaded`` is read only by the filter flops, whose clock
``tile_loaded`` (``ccm_smoother.sv``)           gate opens only in CALC. There the mutant's flag equals the
                                                design's (``smoother_flag``, with ``solver_result`` for the
                                                solver's side).
=============================================== ==================================================================

The second tasks fail as intended. Without the solver's promise the two loaded flags part in CALC, a frame of 64 to
71 lines gives tiles of exactly 8 lines, a tile height below 2 wraps the line counter, and at coefficient 0 the other
bank still holds the word from before the read. ``solver_result`` is checked against a claim that also spans the
result's handshake, which fails at once.

One fault outside the draw passed every CI test: the scoreboard's read of ``a`` in ``rtl/ccm_solver.sv`` inverted
(``step.y != Y_A`` in place of ``step.y == Y_A``). It holds every product that does not read ``a`` while ``a``
divides, and the one product that reads ``a`` comes after them and finds it ready. Every result is unchanged, and
only the refit gets longer. These figures come from the RTL of commit ``5fe9145`` (unchanged since) and from a copy
of it with the fault in place:

=================================================== ============================ ============================
figure (``TERMS`` = 2, 3, 4 where three are given)  design                       fault
=================================================== ============================ ============================
refit unit test, last grid write                    R + 9,572, 15,140, 26,180    R + 10,436, 16,004, 27,332
solver unit test, budget run, cycles a tile at most 99, 160, 275                 108, 169, 287
``FIGURE refit_cycles`` of ``stream`` (Verilator)   15,041                       15,937
=================================================== ============================ ============================

The nine bench runs pass with the fault in place. The refit stays inside the interface's 12,000, 20,000 and 30,000
cycles, and the interface leaves the exact cycle of the last grid write free, so no check at the ports of ``ccm``
can fail this fault without holding the block to a cycle that the specification does not fix. The solver unit test
therefore checks the overlap that the specification states (section Cycle budgets): the divider must take b in the
cycle that a's quotient is ready. With the fault it fails at every ``TERMS``, first at cycles 359, 113 and 228. On
the design at commit ``2908cbc`` it passes 332, 429 and 361 divisions of a in the random runs and 35, 96 and 96 in
the budget runs.

Not covered
-----------

- Anything inside the block: the STAT port ownership of R4 and the drop rule of R2 are seen only through the output
  values they would corrupt, and no assertion in the bench watches the memories.
- ``TERMS`` other than the built value (R8). The bench overrides no parameter, so four terms need a build at that
  value and regenerated cases (``--terms 4``).
- The exact cycle at which a refit ends, in the bench. Schedules stay clear of it, and ``refit_cycles`` is known to
  64 cycles. The refit unit test takes it exactly, on reduced frames only (section Refit timing).
- The length of the divider wait, which is bounded (140 and 154 cycles) rather than measured. The bench checks only
  that ``s_axis_tready`` is low for the wait that the start of frame's output shows.
- Frames larger than 256 x 72 run to completion. The 2047 x 2047 and 1920 x 1200 sizes are seen on partial frames
  (three lines and a bit), so the lower tile rows of a large frame are not reached.
- The solver's schedule beyond the overlap of a and b. A product held without cause elsewhere in the program
  changes no result and lengthens the refit inside its bound. The solver unit test's budget run prints the cycles a
  tile but does not check them.
- Scan shift, ``test_mode`` and ``scan_out``, which are tied off here and belong to the scan simulation.
- The slow decay of the disagreement of a fallback tile after a change of ``C_REF`` (R15), which the specification
  lists as a known weakness.
- Physical findings (R9 to R11), which the floorplan checks and the cell count cover.
- The reset of ``reset_pix`` and the stall of its probes are placed for the present refit pace and pipeline (the
  smoother's update of tile 17, and the step that takes a frame's grid flag). A change of either can move them off
  their target without any run failing.
- The shift of the centred entries (step 4 of the fit) stays 0, because the fitted tiles hold at most 225 pixels.
  Only the determinant's shift is taken through its range.
- Gate-level runs and coverage. They reuse these runs, but neither was run with this plan.
- The SRAM macros in the proofs. Their models take the read behaviour of the kit's simulation model, and the three
  survivors are covered by those proofs only as far as the macros keep their read data between reads.

Scan, reset and clock tree checks
---------------------------------

The sign-off command does not trace scan chains, look for unknown values, measure the clock tree against the
specification's targets or place the crossing bus, so short checks of our own cover these. They read what the layout
flow has left in ``build/flow`` and never rebuild it, so the flow must have run first. A missing input, a crash or a
missing result line fails a check. Each check has a self-test target that breaks its input on purpose and passes
only when the check fails for that reason.

==========================  ==========================================  ============================================
target                      runs on                                     fails when
==========================  ==========================================  ============================================
``make scan-shift``         the netlist of the latest layout database   a bit reaches ``scan_out`` early, late, wrong
                                                                        or unknown
``make xcheck``             the RTL and the synthesized netlist         a control output is unknown after its reset
``make clock-report``       the database after the clock tree           ``clk_pix`` skew exceeds 0.6 ns or insertion
                                                                        delay exceeds 3.0 ns, or ``clk_fab`` skew
                                                                        exceeds 0.15 ns, at any corner
``make crossing-report``    the final DEF and the hand-off Liberty      a crossing flop stands more than 150 um from
                                                                        its core edge, or a pin reaches its flop on
                                                                        more than 300 um of routed wire
``make chain-ends``         the final database, shift mode              a chain cannot be followed from ``scan_in`` to
                                                                        ``scan_out`` or differs from the chain list
``make clock-causes``       the routed database and the one after the   a macro has no launching or capturing
                            clock tree, every corner                    register, or a register or macro has no
                                                                        clock arrival
``make slack-correlation``  the final database with the flow's nominal  an endpoint has no slack, more than 1% of the
                            and scaled extraction, and a sign-off run   endpoints do not join, or a sign-off table
                                                                        is cut short or has an unparsed line
==========================  ==========================================  ============================================

The gate-level runs use cell models that Yosys writes from the kit's slow Liberty, together with the scan clock-gate
model in ``tb/cells``, because Liberty gives that cell no function. These models update flops with non-blocking
assignments, so a flop behind a clock gate or a clock buffer samples in the same time step as the others, and no bit
is lost to a zero-delay race. The simulator runs in four states without timing.

Scan shift
~~~~~~~~~~

The netlist is written from the latest database (routed, after the clock tree, or after detailed placement, in that
order). The testbench ``tb/scan/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1 and both resets released,
so every flop starts unknown, and runs both clocks at 40 ns. Each of the nine chains is given its own pseudo-random
sequence. The bit driven ahead of edge *e* must appear on ``scan_out`` after edge *e* + *L* - 1, where *L* is the
chain's length in the stitching report. Every chain is compared over at least *L* bits. A length that is off by one
flop, a cut or crossed link, or a chain that comes out on another chain's port therefore fails. The self-test swaps
the scan inputs of two neighbouring flops (``tests/cases/break_chain.py``), so that one chain loses a flop.

Four-state reset
~~~~~~~~~~~~~~~~

The testbench ``tb/xcheck/xcheck_tb.sv`` starts from an unknown state and asserts both resets 1 ns in. From the first
rising edge after a reset falls, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are
sampled on every falling edge of ``clk_pix`` and ``cross_out`` on every falling edge of ``clk_fab``, and none of them
may be unknown. The traffic is a size packet of 192 x 64, a start of frame that waits for the divider, 320 pixels with
random input gaps and output stalls, a second ``rst_pix_n`` pulse and 260 more pixels, in about 860 cycles.
``rst_fab_n`` is pulsed once more in mid-run, and ``cross_in`` changes every cycle. A run that returns fewer than 200
pixels fails. The self-test removes the reset of ``m_axis_tvalid`` from a copy of the RTL
(``tests/cases/drop_reset.py``) and expects that output to be reported.

Clock tree figures
~~~~~~~~~~~~~~~~~~

``scripts/clock_tree.tcl`` runs in the layout tool once for each corner (slow at 1.08 V and 125 C, fast at 1.32 V and
-40 C, with the memories' fast view at -55 C). It reads the clocks and port drivers from the functional constraints,
propagates the clocks, removes the derates and estimates wires from the placement. At every register and macro clock
pin of a clock it takes the late arrival of the rising edge, measured from the clock port. Skew is the last arrival
minus the first, and insertion delay is the last arrival. Port registers are those that take data from an interface
input or drive an interface output through logic only. Their spread is printed for information, since the sign-off
command judges skew at port registers. ``clk_fab`` is held to 0.15 ns of skew, since its two banks stand 2.3 mm apart
at opposite edges. The self-test puts eight
delay cells in front of one ``clk_pix`` register (``tests/cases/delay_clock.tcl``) and expects the check to fail with
that register as the last sink.

Crossing bus and chain ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/crossing_report.py`` reads the final DEF with the cell and technology LEF. It finds the 136 flops of each
bank by name and measures each flop's whole outline from its core edge. For each bit it follows the path from the
``cross_in`` pin through buffers and delay cells to the stage-1 flop's ``D`` pin, and from the stage-2 flop's ``Q``
pin to the ``cross_out`` pin, and measures the wire along each net's routing from the driving pin's shapes to the
next pin on the path, so branches to scan inputs and antenna diodes are not counted. A path that reaches any other
cell, a net without routing, a pin that no wire touches or a bank with other than 136 flops fails. The setup, hold
and clock-to-output figures of the hand-off Liberty at the pins are printed for information. The self-test moves
one stage-1 flop to the core centre (``tests/cases/move_crossing_flop.py``) and removes one stage-2 flop from a copy of
the DEF (``tests/cases/drop_crossing_flop.py``), and each must fail for its own reason.

``scripts/chain_ends.tcl`` walks every chain on the final database from ``scan_in`` to ``scan_out`` through buffers
and delay cells, checks it against the clock tree stage's chain list, and reports the distance, cells, area and
routed wire of the path from the last flop to its ``scan_out`` pin and from ``scan_in`` to the first flop, with the
shift-mode setup slack at the slow corner and hold slack at the fast corner, beside the chain's own links. It makes no
verdict on the figures. Its self-test runs it on a database without parasitics, which must fail.

Results
~~~~~~~

=================  ==============================  ===============================================  ========
check              input                           result                                           run time
=================  ==============================  ===============================================  ========
scan shift         database after the clock tree   pass, 9 chains with 8,345 flops (1,008 or        5 s
                                                   1,009 on ``clk_pix``, 274 on ``clk_fab``)
four-state reset   RTL                             fail, ``m_axis_tlast`` and ``m_axis_tuser``      1 s
                                                   unknown from reset until the first output pixel
four-state reset   synthesized netlist             fail, as for the RTL                             3 s
clock tree         database after the clock tree   pass at both corners                             2 s
=================  ==============================  ===============================================  ========

The two unknown outputs come from bits 36 and 37 of the skid buffer's output register, which has no reset. They stay
unknown until the first pixel reaches the output, although ``m_axis_tvalid`` is 0 all that time. The second
``rst_pix_n`` pulse does not bring them back, because the register keeps its last pixel.

The clock figures, with the first sink at both corners on the clock pin of a STAT memory:

=========  ======  ==========  =========  =========  ================
clock      corner  first (ns)  last (ns)  skew (ns)  port spread (ns)
=========  ======  ==========  =========  =========  ================
clk_pix    slow    1.241       1.525      0.284      0.058
clk_pix    fast    0.555       0.707      0.152      0.026
clk_fab    slow    0.785       0.796      0.011      0.010
clk_fab    fast    0.378       0.388      0.010      0.010
=========  ======  ==========  =========  =========  ================

Every self-test failed its broken input as required. The swapped link cost chain 2 one flop, and 490 of its 1,026
compared bits came out wrong. The register behind eight delay cells arrived at 5.996 ns at the slow corner, which
missed both targets.

Not covered
~~~~~~~~~~~

- Capture cycles and fault coverage. The scan check only shifts.
- Timing of the shift path. The simulation has zero delay, and hold on the chains is left to the sign-off command's
  timing in the ``shift`` mode.
- Unknown values inside the block and on ``m_axis_tdata``, and any traffic beyond the one sequence above. The
  netlist run uses the synthesized netlist, not the routed one.
- Extracted parasitics and on-chip variation in the clock figures, which rest on wire estimates from placement.

Speed grade and hand-off checks
-------------------------------

Since release 1.4 each layout is signed off twice, at 133 MHz with ``signoff/ccm.toml`` and at 150 MHz with
``signoff/ccm_150.toml``. The bench runs unchanged under both, and the grade's configuration passes the bench its
period with ``design_150.json``. Four checks of our own came with it, each seen to fail once on a broken input:

==============================  ==========================================  ===========================================
target                          fails when                                  self-test, as run on a build of run F4
==============================  ==========================================  ===========================================
``scripts/grade_design.py``     ``design_150.json`` differs from what       ``make grade-design-selftest``: a design
(CI step ``grade_design``)      ``design.json`` gives, or the design has    whose pixel clock was renamed fails with
                                not exactly one ``clk_pix`` entry           "0 clk_pix entries"
``make liberty-check``          an arc of a model differs from the timer's  1.3's models (S11) fail with ``clk_pix``
                                port table by over 20 ps and 2%, or a       107.2 fF and ``clk_fab`` 24.7 fF
                                clock pin of any model loads over 15 fF
``make endpoint-record``        a row of a global-route endpoint table      ``make endpoint-record-selftest``: a row
                                does not parse                              whose slack is a word fails at line 2
``make cell-classes``           a cell of the final DEF has no LEF size,    ``make cell-classes-selftest``: the cells
                                or the DEF has no components                read with the SRAM LEFs alone fail
``make slack-correlation``      a sign-off row does not parse, a corner     ``make slack-correlation-selftest``, on
                                has no slack rows, or an endpoint listed    run B2's build: a garbled row, a corner
                                for the trace has no path in a flow table   without rows and a traced row taken out
                                                                            each fail
``make wire-load``              a path lacks its stages or its timing       ``make wire-load-selftest``, on run B3's
                                with pin loads alone                        tables: a path taken out of the pin-load
                                                                            table fails
==============================  ==========================================  ===========================================

``make cell-classes``, ``make endpoint-record``, ``make slack-correlation`` and ``make wire-load`` only report: they
make no verdict on the figures. The block is one flat level, so flat timing across a hierarchy does not apply, and
the sign-off command times the whole block at once.

Netlist against the RTL
-----------------------

Two proofs compare a netlist with the RTL. The sign-off command's ``rtl`` check compares the final netlist with its
own reading of the RTL, register by register. Our equivalence job (``make equiv``, ``tools/equiv/run.sh``) compares
the placed, scan-stitched netlist with the RTL as synthesis reads it, at the block's outputs and macro pins, and
``make equiv-final`` does the same for the final netlist.

In sign-off runs S3, S4 and S7 (the record Full sign-off of the routed block, sections S3, S4 and S7) the ``rtl``
check proved all 176 outputs, all 3,846 macro inputs and every register's clock, edge, reset and set, but the next
state of only 8,126 of the 8,400 registers. Its proof left 274 registers undecided, and for these the check rests on 64
random runs of 20,000 cycles, which found no difference from the RTL. The check passed, and only a note in its report
says so:

.. code-block:: text

   not a full proof: 274 of 29222 compare points rest on 20000 random cycles (u_apply.s2_clip[2], u_apply.s2_clip[3], u_apply.s2_clip[4] and 271 more)

The three runs list the same 274 bits. The release run S8, on S7's files, left 433 points to random cycles: these
274 and 159 bits of the statistics unit's partial products (``u_stats.g_product[*].u_product.partial_0`` to ``_2``),
which the other runs' proofs had decided. Every one of the 274 is loaded from a product or a sum of products:

=========================================  =============================  ==========  ============================
register                                   bits not proved                share       loaded from
=========================================  =============================  ==========  ============================
``u_apply.s2_clip``                        2 to 5                         4 of 9      ``clip_product``
``u_apply.s3_reference``                   0 to 18                        19 of 19    ``reference_sum``
``u_apply.s4_primary``                     0 to 56                        57 of 57    ``primary``
``u_apply.s5_luma``                        0 to 18                        19 of 19    ``luma_sum``
``u_apply.s8_keep``                        0 to 7                         8 of 9      ``keep``
``u_apply.s9_pulled``                      0 to 61                        62 of 63    ``pulled``
``u_apply.u_coef.a2_value``                0 to 15                        16 of 16    ``lane_a_result``
``u_apply.u_coef.slope_even``              151 to 173 (entry 5, 6 to 28)  23 of 174   lane A or lane B result
``u_apply.u_coef.slope_odd``               151 to 173 (entry 5, 6 to 28)  23 of 174   ``lane_b_result``
``u_solver.u_datapath.u_multiplier.part``  6 to 48                        43 of 49    ``x_hold * digit``
total                                                                     274
=========================================  =============================  ==========  ============================

On release 1.6's layout (run S19) the check left 275 points to random cycles, the same registers with all 63 bits
of ``u_apply.s9_pulled``.

Our job matches registers freely instead of pairing them, so it proves the outputs and the macro input pins and
says nothing of any one register. Its report gives totals only (176 outputs and 3,846 macro pins compared, no
difference) and names none of the 274 registers. A fault in one of them that reached an output or a macro pin would
fail the job. Its claim is bounded by these settings:

- ``scan_en`` and ``test_mode`` are held at 0, and the scan outputs are taken off both sides, so only the functional
  mode is proved. ``test_mode`` also selects the bypass of the reset synchronizers, which the sign-off check leaves
  free. The sign-off check holds ``scan_en`` at 0 as well.
- The proof starts with both resets asserted together for four cycles.
- An unknown value of the reference may stand for any value. Synthesis leaves three in the 1.0 RTL, the defaults of
  the case multiplexers in front of ``u_solver.running``, ``u_smoother.count`` and ``u_smoother.issuing``. Each is
  selected only where the next multiplexer keeps the register's old value, so none reaches a register, and the
  setting changes nothing in this build.
- Both clocks are listed, so glitches on clocks and resets and the clock-domain crossings are not checked.
- The reference is written by synthesis from the RTL. A misreading that synthesis and its reference share would not
  show. For the 274 registers only the random runs compare with the sign-off command's own reading.

``make equiv`` reads the placed database, so the clock trees, the routed repair and the ECO stage lie outside it.
``make equiv-final`` proves the final database that sign-off judges against that placed netlist, and ``make
signoff`` runs it after the sign-off command. Up to release 1.3 it proved the final netlist against the RTL
directly; on the 1.4 layout that proof stayed undecided after 3,600 s (run S12, 116 points in ``u_apply``), as the
routed repair for 150 MHz rebuilt 1,266 and 341 logic cones. Since run S14 the final job takes the placed netlist,
which ``make equiv`` proves against the RTL, as its golden side, and it runs only when the placed job's report gives
EQUIVALENT (seen failing on a missing report). In S14, S15 and S19 both proofs gave EQUIVALENT, so the final netlist is
equivalent to the RTL by the two steps, under the same assumptions. We first ran the job on both databases of S3 on 2026-12-21, from an export of tag
``v1.0``, with ``FLOW_BUILD`` pointing to copies of S3's database and synthesis stages, ``FLOW_THREADS=2`` and the job
file's thread count and time budget lowered to 2 and 1,800 s, with a copy of the netlist script that read
``final/ccm.odb`` for the final one. Apart from 175,656 fill cells, which the job drops, that netlist held the same
67,817 instances, by name and cell, as sign-off's export of the final DEF. Run S7 then ran ``make equiv-final`` on
release 1.1's final database as part of ``make signoff``.

===============================================  ==========================  ======  ==========
netlist                                          compared                    result  check time
===============================================  ==========================  ======  ==========
placed database of S3, 53,688 instances          176 outputs, 3,846 macro    pass    41 s
                                                 pins
final database of S3, 67,817 instances           176 outputs, 3,846 macro    pass    160 s
                                                 pins
final database of S7 (``make equiv-final``),     176 outputs, 3,846 macro    pass    121 s
63,900 instances                                 pins
===============================================  ==========================  ======  ==========

So what the 274 registers can show at an output or a macro pin of the final netlist is proved, under the settings
above, by these runs. Two things stay open:

- A proof of the 274 registers' next states one by one. Neither proof has one.
- A comparison of these registers with the sign-off command's own reading of the RTL other than random cycles.
