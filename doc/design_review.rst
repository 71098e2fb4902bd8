Design review
=============

The design review read the design against the requirements in three passes,
one for ordinary operation, one for limits, errors and mode changes, and one for
the budgets. Each pass worked concrete cases through the design, and a second
round worked six more cases through the crossings, the frame schedule and the
stop rules. Each finding is fixed in the specification, and the last column of
its table names the test or run that shows it. Bench runs are named as in the
testbench description, and runs/ holds the physical runs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With four engines a group holds four rows. The macro has one write
       enable and no mask, so a second half-write carries bytes read before
       the first half's corrections landed, and an error is put back.
     - serious
     - Each engine holds rows r and r + 4 (or columns c and c + 4), and a
       changed group is written once after both halves.
     - The slice is built with four engines. Bench run ``table``, frame 4,
       puts errors in rows 1, 5 and 6 of one tile and of one column group, and
       the sequencer's assertion holds every pass to R + W + D with W at most
       128.
   * - 2
     - Configuration waiting for a frame boundary stalls APB on an empty
       slice, and a disabled slice can never be enabled.
     - serious
     - The crossing completes at once into a ``clk`` shadow. The active set is
       copied at an accepted start of frame, and the enable is checked there.
     - Bench run ``config``: two limit writes on an idle, disabled slice, then
       enable and decode.
   * - 3
     - A reset of one domain breaks the handshakes: ``presetn`` alone returns
       the request toggle to 0, and ``rst_n`` alone returns the acknowledge.
     - serious
     - Reset state crosses each way through its own synchronizer. A side
       drops its pending request and realigns its toggle while the other is in
       reset. ``presetn`` alone keeps the active limits.
     - Bench runs ``reset_clk``, ``reset_apb`` and ``reset_both``.
   * - 4
     - Synchronous resets behind closed clock gates leave old state, such as
       counters behind count-enabled gates or ``out_valid`` stuck at 1.
     - serious
     - Each domain's synchronized reset forces on every gate in front of
       registers with a reset. The minimum reset length covers synchronizer,
       distribution and gate levels.
     - Gate-level runs from random starts (sign-off ``gatesim``) and the
       four-state reset simulation.
   * - 5
     - The uncorrectable flag read from stale bitmaps: limit 1 flags most
       frames bad or good wrongly, limit 0 runs no pass, and the stall
       breaker can fire with no budget left.
     - serious
     - A frame is good only if decoding converged. The iteration limit is at
       least one. The stall breaker fires only if the budget covers its flips
       plus a worst-case pass.
     - Bench run ``limits`` (limit 1, budget edge) and ``table`` (a
       miscorrection in the last pass).
   * - 6
     - The unit table summed to 54,500 cells, not 52,000, and left out about
       8,500 buffers.
     - serious
     - Totals corrected. The engine count is set by the first synthesized
       count.
     - Cell counts at first synthesis and placement in runs/.
   * - 7
     - Idle power with 10% of flops free-running is about 25% of full load.
     - serious
     - Free-running flops named and held to a few hundred. Engine gates close
       when decoding stops.
     - Gated-flop share and idle against full-load power, from the final
       netlist (own checks on r21: 98.87% and 12.18% at TT).
   * - 8
     - Logic time per cycle was overstated (880 ps).
     - minor
     - Stages sized against 750 ps.
     - Placed timing at SS in runs/.
   * - 9
     - The macro is 702 um2 by its LEF, and the platform's 10 um halo would
       fill the 20 um gap and the 12 um strip.
     - minor
     - Core sized with the LEF area. The halo is set in the floorplan script.
     - Floorplan check script in CI.
   * - 10
     - A weight-6 error pattern in one row reads as a codeword, so a clean
       first row pass would end the frame with six wrong bits.
     - minor
     - Convergence needs a pass in each direction.
     - Bench run ``table`` (weight-6 row).
   * - 11
     - The closed form has no path for the parity position, so a lone parity
       error or one error plus the parity bit would fail.
     - minor
     - One decoding table for the specification, the model and the engine.
     - Bench run ``table`` (every row of the decoding table).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 12
     - After iteration limit 3, retry 2 and enable are written and taken,
       ``rst_n`` alone returns the shadow to reset values while the APB
       registers still read 3, 2 and enabled. No request follows, so the slice
       runs with default limits or stays disabled.
     - serious
     - When the APB side sees the ``clk`` reset end it sends the whole
       configuration again, and no start of frame is accepted before the
       shadow has it, unless the APB domain is seen in reset.
     - Bench run ``reset_clk``: the first frame after the reset is decoded
       with the programmed limits.
   * - 13
     - With four engines and a 3 x 3 stall, the flips remove every error but
       the column bitmap still holds the old failures, so the next clean row
       pass does not converge, and too little budget is left for a column
       pass. An error-free frame is flagged uncorrectable.
     - serious
     - A clean first pass after stall-breaker flips converges. With every row
       a codeword, a failing column would need six wrong bits where at most
       four columns had failed.
     - Bench run ``stall`` and the model's stall frames.
   * - 14
     - ``presetn`` clears the request toggle and the configuration together.
       The toggle's fall and the reset state cross through separate
       synchronizers, so ``clk`` can see a request one cycle before the reset
       and load cleared values into the live shadow. Zero-delay simulation
       cannot show it.
     - serious
     - Configuration is sent from a holding register without reset, and the
       ``clk`` side acts on a request only after three cycles in which the APB
       reset is seen inactive.
     - Assertion in the ``clk`` side of the crossing, and bench run
       ``reset_apb`` (the active limits survive ``presetn``).
   * - 15
     - A ``rst_n`` pulse of six ``clk`` cycles ends before the APB side has
       seen it and realigned its toggles, so a stale counter request
       completes and a later read returns an old snapshot.
     - serious
     - The minimum length of each reset is 64 ns, which covers both
       synchronizers, the realignment and its return.
     - Bench run ``reset_clk`` at exactly 64 ns with a counter read waiting.
   * - 16
     - An early start of frame 100 cycles into frame 1 begins frame 2, which
       by the N mod 2 rule lands in slot 0 and overwrites frame 0 while it is
       decoded.
     - serious
     - A new frame takes the slot opposite to that of the last completely
       received frame.
     - Bench run ``framing`` (early start of frame during decoding).
   * - 17
     - Disable written during line-rate traffic never takes effect if the
       enable acts only with no frame in flight, and the other reading leaves
       open whether the next frame is decoded.
     - serious
     - The shadow enable is checked at every start of frame. Frames already
       accepted are decoded and emitted, and later ones are ignored.
     - Bench run ``config`` (disable during back-to-back frames).

Found by the project's own work
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 18
     - Eight engines synthesized to 84,094 cells, far from the planned 50,000,
       because each engine with its hold buffers maps to about 7,000 cells.
     - serious
     - ``ENGINES`` is 4 (63,686 cells). An engine holds both codewords of
       three sets, since with two sets the end of a pass would need about 42
       idle slots, more than D = 24.
     - runs/ r01 and r03, and every bench run (the vectors are for four
       engines, with a frame that puts errors in both halves of one group).
   * - 19
     - At a reset ``out_data`` kept the cut frame's beat for one edge while
       ``out_valid`` was already low, against the interface specification.
     - minor
     - The egress data register clears with the reset.
     - Bench run ``reset_clk``, test-mode part, which checks the egress
       outputs from the first edge of the reset.
