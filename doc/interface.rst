Langkawi-PCD slice interface
============================

This document gives the behaviour of the slice at its ports and registers.
Together with the code and decoding rules of the slice specification, it is
enough to build a model or a testbench.

Ports
-----

=================  ===  =====  ======  ====================================================
port               dir  width  edge    function
=================  ===  =====  ======  ====================================================
``clk``            in   1      north   compute clock, 941 ps
``rst_n``          in   1      north   compute-domain reset, active low
``in_valid``       in   1      west    ingress beat valid
``in_sof``         in   1      west    first beat of a frame, qualified by ``in_valid``
``in_data``        in   32     west    ingress beat
``out_valid``      out  1      east    egress beat valid
``out_sof``        out  1      east    first beat of a frame
``out_data``       out  32     east    egress beat, zero while ``out_valid`` is low
``out_status``     out  23     east    status word of the frame, from its ``out_sof`` on
``pclk``           in   1      south   APB clock, 4 ns, asynchronous to ``clk``
``presetn``        in   1      south   APB-domain reset, active low
``apb_paddr``      in   12     south   byte address, bits 1:0 ignored
``apb_psel``       in   1      south
``apb_penable``    in   1      south
``apb_pwrite``     in   1      south
``apb_pwdata``     in   32     south
``apb_pstrb``      in   4      south   byte strobes of a write
``apb_pprot``      in   3      south   ignored
``apb_prdata``     out  32     south   zero outside the last cycle of a read
``apb_pready``     out  1      south
``apb_pslverr``    out  1      south
``scan_en``        in   1      north   scan shift enable, also the clock-gate test enable
``test_mode``      in   1      north   test mode: the reset pins drive the resets directly
``scan_in``        in   9      north   chains 0 to 7 on ``clk``, chain 8 on ``pclk``
``scan_out``       out  9      north   chain outputs
=================  ===  =====  ======  ====================================================

All ``in_``, ``out_`` and ``apb_`` ports are registered at the boundary. The
ingress inputs have 376 ps of input delay on ``clk`` and the egress outputs
470 ps of output delay. The APB ports have 2.0 ns each way on ``pclk``.

Ingress
-------

A frame is 2,048 beats on consecutive cycles with ``in_valid`` high and
``in_sof`` high on the first beat only. Tile and bit order are given in the
slice specification. Beat 2 (32 i + j) + h carries tile (i, j), tile rows 4 h
to 4 h + 3, with ``in_data[8 r + c]`` = tile row 4 h + r, tile column c.

A start of frame is accepted when the slice is out of reset, its configuration
has been loaded, and the enable in the ``clk`` shadow is set at that edge.
Otherwise the start of frame is ignored, and so are the later beats of that
frame. A start of frame among those beats is judged as a new start of frame. A frame is broken when ``in_valid`` is low on any of its 2,048 cycles or
``in_sof`` comes with any of its beats after the first. A broken frame is
dropped without being emitted and is counted in FRAMING_ERRORS. A start of
frame inside a frame breaks that frame and is itself the start of the next one.
Beats with ``in_valid`` high outside a frame and without ``in_sof`` are ignored
and not counted.

Egress
------

An accepted frame that is not broken leaves 4,100 cycles after its start of
frame. If its start of frame is sampled at edge n, ``out_sof`` is sampled by the
receiver at edge n + 4100, and ``out_valid`` stays high for the 2,048 beats of the
frame, in the order and format of ingress. Back-to-back frames leave back to
back. ``out_status`` changes only together with ``out_sof`` and holds until the
next ``out_sof``. After ``rst_n`` all egress outputs are zero from the second
``clk`` edge after the fall.

Status word
-----------

=======  =============  ===================================================================
bits     field          meaning
=======  =============  ===================================================================
12:0     CORRECTED      bit flips applied to the frame, corrections and stall-breaker flips
16:13    PASSES         passes (half-iterations) run, 0 to 10
19:17    RETRIES        stall-breaker rounds used
21:20    STOP           0 converged, 1 iteration limit, 2 budget, 3 stall
22       UNCORRECTABLE  set unless STOP is 0
=======  =============  ===================================================================

Registers
---------

All registers are 32 bits wide on word addresses. Fields not listed read as
zero and ignore writes.

=======  ===============  ======  ============================================================
addr     name             access  fields
=======  ===============  ======  ============================================================
0x000    ID               RO      0x5043_4401
0x004    CONFIG           RW      [0] ENABLE (reset 0), [11:8] ITER_LIMIT (reset 8),
                                  [18:16] RETRY_LIMIT (reset 2)
0x008    STATUS           RO      [0] CONFIG_PENDING, [1] SNAPSHOT_PENDING, [2] COMPUTE_RESET
0x00C    SNAPSHOT         WO      [0] write 1 to copy all counters, reads zero
0x010    FRAMES           RO      frames emitted, snapshot
0x014    UNCORRECTABLE    RO      frames emitted with UNCORRECTABLE set, snapshot
0x018    CORRECTED_BITS   RO      sum of CORRECTED over frames emitted, snapshot
0x01C    FRAMING_ERRORS   RO      broken frames, snapshot
=======  ===============  ======  ============================================================

ITER_LIMIT is the iteration limit in full iterations. A write of 0 stores 1,
because a frame needs a pass in each direction before it can converge.
RETRY_LIMIT is the stall breaker's retry count. The counters are 32 bits and
wrap. They count in the ``clk`` domain. FRAMES, UNCORRECTABLE and CORRECTED_BITS
count at the ``out_sof`` of each frame, and FRAMING_ERRORS counts when a frame
breaks.

A write uses only the byte lanes that ``apb_pstrb`` enables. An access ends with
``apb_pslverr`` for an address above 0x01C, a write to a read-only register,
or an access to SNAPSHOT or a counter while the ``clk`` domain is seen in
reset. A failed read returns zero and a failed write changes nothing.
``apb_pprot`` is ignored.

Without a collision every access takes the two cycles of APB with no wait
state. A CONFIG write sends the new configuration to the ``clk`` shadow and sets
CONFIG_PENDING until the shadow has taken it. An update or a snapshot is taken,
and its pending bit clears, within six ``clk`` cycles and three ``pclk`` cycles
of the access that starts it. The active set of a frame is
copied from the shadow at its accepted start of frame.

Collisions
----------

=========================================  ================================================================
requests that meet                         outcome
=========================================  ================================================================
CONFIG write while CONFIG_PENDING          waits with ``apb_pready`` low until the update before it is
                                           taken, then completes and starts its own update
CONFIG read while CONFIG_PENDING           completes at once with the value last written
CONFIG write while COMPUTE_RESET           completes at once and starts no update, and the reload after
                                           the reset carries CONFIG as it then reads
SNAPSHOT write while SNAPSHOT_PENDING      waits until the snapshot before it is taken, then starts another
counter read while SNAPSHOT_PENDING        waits until the snapshot is taken, then returns the new value
counter event during a snapshot            the four snapshots hold the counts of one ``clk`` edge, and an
                                           event in the cycle of the copy is counted in the next snapshot
configuration update and start of frame    the frame takes the whole shadow as it was before the update
on the same ``clk`` edge
ENABLE cleared while frames are in flight  frames already accepted are decoded and emitted, and later
                                           starts of frame are ignored until ENABLE is set again
``rst_n`` during a configuration update    the request is dropped, the snapshots read zero, and after the
or a snapshot                              reset the shadow is reloaded with CONFIG
``presetn`` during a configuration update  the shadow keeps the configuration it had or takes the one
                                           written, never another, and which one is free
``presetn`` during a snapshot              the snapshots keep the last snapshot or take the new copy, all
                                           four alike, and which one is free
ingress, egress, write-back and stall-     never meet, because the bank wheel gives ingress phase 0, egress
breaker flips on one bank                  phase 8 and the decoder the other 14, and a decoder slot carries
                                           one read, one write or one flip access
=========================================  ================================================================

A request that the ``clk`` side has taken stays taken. A reset that comes
later in the same transfer cannot undo it. A stall-breaker flip reads its word
in one decoder slot and writes it two slots later, and an ingress write or an
egress read of the same bank can fall between the two. Each keeps its data,
because the flip holds the word it read.

Resets
------

Each reset pin must be held low for at least 64 ns and at least seven ``clk``
cycles.

============  ===========================================================================
reset         effect
============  ===========================================================================
``rst_n``     Frames in ingress, decoding and egress are lost and none of them is emitted.
alone         Egress outputs go to zero. Counters, the shadow and the active set return
              to reset values, and counter reads return zero until the first snapshot
              after the reset. The APB registers keep their values, and
              STATUS.COMPUTE_RESET reads 1. Pending configuration and snapshot requests
              are dropped. When the reset ends the APB side sends CONFIG again, and no
              start of frame is accepted before the shadow has it. The reload sets
              CONFIG_PENDING until the shadow has it. SNAPSHOT and counter accesses end
              with ``apb_pslverr`` while the reset is seen, and until then a counter
              read returns a snapshot of counts from before the fall.
``presetn``   The APB registers return to reset values, and pending requests that the
alone         ``clk`` side has not taken are dropped. ``apb_pready`` is low until the
              reset has been released through its synchronizer, so an access in that
              time waits. The ``clk`` domain keeps its shadow and active set and goes
              on decoding. CONFIG then reads back reset values, which the next ``rst_n``
              reloads into the shadow, so software writes CONFIG again after
              ``presetn``.
both          Everything returns to reset values, and counter reads return zero until
              the first snapshot.
============  ===========================================================================

No port takes a transfer while the logic behind it is in reset. Ingress ignores
all beats during ``rst_n``, SNAPSHOT and counter accesses end with
``apb_pslverr`` while the APB side sees ``rst_n``, and ``apb_pready`` stays low
through ``presetn``. The APB side sees ``rst_n`` from the third ``pclk`` edge after
the fall at the latest and until at least the second ``pclk`` edge after the rise,
and no later than the second ``pclk`` edge after the second ``clk`` edge after the
rise. An access takes the reset state seen at the ``pclk`` edge one cycle before
it ends. An access in the first ``pclk`` cycle after the rise therefore still sees the
reset.

After ``rst_n`` rises, a start of frame in the first two cycles is ignored, since
the domain is still in reset. One that comes 64 cycles or more after the rise
is accepted. Between the two it is accepted once the configuration has been
reloaded, which the testbench does not assume.
