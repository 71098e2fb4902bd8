Langkawi-PCD slice specification
================================

The slice ``pcd_slice`` decodes one 34 Gb/s share of an 800G line. A frame is a
256 x 256 product of extended BCH(256,239) codes. Each row and each column is a
codeword that corrects two errors and carries an overall parity bit. Frames
arrive from the deinterleaver as 8 x 8 bit tiles, 32 bits a cycle, one frame
every 2,048 cycles, with no back-pressure. The slice decodes each frame
iteratively, rows and columns in turn, and sends it on east at the same rate
with a status word. Limits and counters sit behind APB4 on their own clock.

The slice is one flat level on ASAP7 with eight ``fakeram_256x64`` macros as
its banks and four engines. The engine count ``ENGINES`` (4 or 8) is a
constant of ``pcd_slice``. It was set by the first synthesis, which gave
63,686 cells with four engines and 84,094 with eight, so four is nearest the
planned 50,000 (runs/ has the record). The compute clock ``clk`` runs at 1.0625 GHz (941 ps), which is the
coded rate of 34 Gb/s over the 32-bit bus. ``pclk`` runs at 250 MHz and is
asynchronous to ``clk``.

The port list, register map, status word and the outcome of every collision
seen at the ports are in the interface specification (doc/interface.rst).
This document covers the code, the decoding rules, the architecture and the
physical plan.

Code
----

Field and positions
~~~~~~~~~~~~~~~~~~~

The field is GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and alpha = x (0x02). A component codeword has 256 positions. Position
m in 0 to 254 stands for alpha^m, and position 255 is the overall parity bit.

For a received word r the decoder forms

- S1 = sum of r_m alpha^m over m = 0 to 254,
- S3 = sum of r_m alpha^(3m) over m = 0 to 254,
- p = XOR of all 256 bits.

The BCH part is the narrow-sense code with generator m1(x) m3(x), of degree 16.
The frame holds 239 x 239 information bits in rows and columns 16 to 254. Rows
16 to 254 are encoded first, filling columns 0 to 15 and 255, then every column
is encoded, filling rows 0 to 15 and 255.

Frame and tile order
~~~~~~~~~~~~~~~~~~~~

Frame bit (R, C) sits in tile (i, j) = (R div 8, C div 8) at tile bit
8 (R mod 8) + (C mod 8). Row codeword R has bit (R, C) at position C. Column
codeword C has bit (R, C) at position R. Tiles travel in tile-row order, tile
(i, j) as beats 2 (32 i + j) and 2 (32 i + j) + 1 of the frame. Beat h of a
tile carries tile bits 32 h to 32 h + 31, so the first beat holds tile rows 0
to 3.

Decoding table
~~~~~~~~~~~~~~

Each codeword is decoded from S1, S3 and p by one table. Here
c = S3 / S1^3 + 1 and Tr is the trace from GF(2^8) to GF(2).

==========  ======================  ===  ==========================================
S1          S3                      p    action
==========  ======================  ===  ==========================================
0           0                       0    none
0           0                       1    flip position 255
0           nonzero                 any  fail
nonzero     S1^3                    1    flip position log S1
nonzero     S1^3                    0    flip position log S1 and position 255
nonzero     other, Tr(c) = 0        0    flip positions log X1 and log X2
nonzero     other, Tr(c) = 1        0    fail
nonzero     other                   1    fail
==========  ======================  ===  ==========================================

For the two-error row, y is a root of y^2 + y = c, X1 = S1 y and X2 = S1 (y + 1).
Both roots give the same pair of positions. A codeword that fails is left as
it is and its bit is set in the failed bitmap of its direction.

A pass is *clean* when every codeword in it has S1 = 0, S3 = 0 and p = 0, that
is, when it neither flips a bit nor fails.

Decoding rules
--------------

Decoding is counted in decoder slots, so that the model and the RTL agree bit
for bit, including the number of passes reached in the window.

Costs and budget
~~~~~~~~~~~~~~~~

================================  ========  ============================================
quantity                          value     meaning
================================  ========  ============================================
B                                 1,740     decoder slots for one frame
R                                 256       group reads in one pass (128 with 8 engines)
W                                 0 to 128  groups written back in one pass
D                                 24        drain slots at the end of every pass
pass cost                         R + W + D exact, padded with idle slots
worst-case pass                   R+128+D   408 (280 with 8 engines)
stall-breaker cost                3 n       n crossing bits, one read, one idle and one write slot each
================================  ========  ============================================

A group is eight tiles along a tile row (row pass) or a tile column (column
pass). A group is written back once in a pass, as whole words, if any of its
512 bits changed in that pass. D covers the engine latency from the last read
of a pass to its last write at any wheel phase, so the next pass never reads a
stale tile.

Pass order and stop rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The programmed iteration limit I (1 to 15 full iterations) and retry count Q
(0 to 7) are copied from the configuration when the frame is accepted. For each
frame the decoder clears both failed bitmaps and runs:

#. If the remaining budget is less than R + 128 + D, stop (*budget*).
#. Run a pass in the current direction, rows first. Every codeword of the
   direction is decoded by the table and its flips are applied. The failed
   bitmap of that direction is replaced. The pass cost is charged.
#. If the pass is clean and either the other direction has had a pass and its
   failed bitmap is empty, or this is the first pass after stall-breaker flips,
   stop (*converged*).
#. If 2 I passes have run, stop (*limit*).
#. After a column pass whose full iteration (this pass and the row pass before
   it) flipped no bit: if 1 to 4 rows and 1 to 4 columns are failed, fewer than
   Q retries have been used and the remaining budget covers 3 n + R + 128 + D,
   the stall breaker flips the n crossing bits, charges 3 n and counts a retry.
   Otherwise stop (*stall*), because every later pass would repeat this one.
#. Change direction and continue at step 1.

After the stall breaker the next pass is a row pass. A frame is flagged
uncorrectable unless decoding stopped as converged, because at the other stops
one bitmap is older than the last pass. The rule of step 3 applies only after a
pass in each direction, since six errors in one row can form a row codeword.
After stall-breaker flips a clean pass is enough: all rows are then codewords,
and a failing column would need at least six wrong bits where at most four
columns had failed.

The status of a frame counts every bit flip applied, corrections and
stall-breaker flips alike, the passes run, the retries used and the stop
reason. The frame leaves with every flip applied, also when it is flagged.

Throughput of the rules
~~~~~~~~~~~~~~~~~~~~~~~

At an input error rate of 2e-3 a frame holds about 131 errors. The first row
pass writes back about 82 of its 128 groups (362 slots with four engines),
later passes few, so a typical frame converges in three passes. With nothing to
write the budget allows at most five passes with four engines and ten with
eight, so an iteration limit above 3 (four engines) or 5 (eight) is never
reached.

With four engines each group is read twice in a pass. The first read gives
engine e codeword 8 t + e of set t and the second gives it codeword 8 t + e + 4.
A changed group is written back once, as whole words, after both halves are
solved, because the macro has one write enable and no mask. W is therefore at
most 128 with either engine count.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``pcd_ingress``
     - registers the west-edge stream, checks framing, packs 16 beats into a
       512-bit group and holds one complete group until its bank slot
   * - banks
     - ``pcd_bank`` (8)
     - ``pcd_sram`` around ``fakeram_256x64``, with the bank port: registered
       macro inputs, read capture, transpose for rows or columns, write
       assembly and write-data select
   * - engine ports
     - ``pcd_engine_port`` (4)
     - register the eight 8-bit bundles after the long wires and rotate them
       into segment order, and the mirror image on the way back
   * - engines
     - ``pcd_engine`` (4)
     - syndromes over four 64-bit segments, a pipelined closed-form solver
       with the decoding table, hold buffers for both codewords of three
       sets, corrected output
   * - sequencer
     - ``pcd_sequencer``
     - frame timelines, the bank wheel, pass order, write-back queue, budget
       and stop rules, status word
   * - stall breaker
     - ``pcd_stall_breaker``
     - failed rows and columns of the last pass in each direction, kept as a
       count (saturating at 5) and the first four indices, which is all that
       the rules read; crossing-bit flips
   * - egress
     - ``pcd_egress``
     - reads groups into two hold registers, shifts them east at 32 bits a
       cycle with the status word
   * - registers
     - ``pcd_registers``
     - APB4 slave, configuration and counter crossings
   * - wrappers
     - ``pcd_clock_gate``, ``pcd_sync``, ``pcd_reset_sync``, ``pcd_sram``
     - kit clock gate, two-flop synchronizer, reset synchronizer, macro

Bank mapping
~~~~~~~~~~~~

Tile (i, j) lives in bank (i + j) mod 8 at address {slot, i[4:0], j[4:3]}. Each
bank holds two frame slots of 128 tiles. Eight tiles along a tile row with
j a multiple of 8 share one address in all banks, and eight tiles along a tile
column with i a multiple of 8 sit in all eight banks at per-bank addresses. One
read of all banks therefore gives one group, 512 bits.

In a row pass set t = i is read as groups k = 0 to 3 (j = 8k to 8k + 7) at the
common address {slot, t, k}. In a column pass set t = j is read as groups k = 0
to 3 (i = 8k to 8k + 7), bank b at address {slot, 8k + ((b - t) mod 8), t[4:3]}.

The bank port transposes its 64-bit word into eight 8-bit bundles, one per
codeword of the set. In row mode codeword e gets tile row e (word bits 8e to
8e + 7). In column mode codeword e gets tile column e (word bits e, 8 + e, ...,
56 + e). With four engines the first read of a group sends codewords 0 to 3
and the second codewords 4 to 7. The
engine port places the bundle from bank b at segment byte (b - t) mod 8, which
undoes the rotation of the bank mapping, so segment k bit q is codeword
position 64 k + q. Write-back runs the same mapping backwards.

Bank wheel and frame timeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are single-port. A free-running 16-cycle wheel gives phase 0 to the
ingress write, phase 8 to the egress read and the other 14 phases to the
decoder, whether or not ingress or egress use theirs. All eight banks take the
same kind of access in a cycle, except for stall-breaker flips, which touch
one bank.

Each accepted frame N has its own timeline from the edge T at which its start
of frame is sampled. Times below are sampling edges of the macros.

=====================================  ============================================
event                                  edge
=====================================  ============================================
last beat sampled                      T + 2047
last group written                     at most T + 2065 (next phase 0)
first decoder slot of the window       first decoder phase at or after T + 2066
last decoder slot of the window        T + 4079
egress read of group g                 phase 8 in [T + 4080 + 16 g, T + 4095 + 16 g]
``out_sof`` seen by the receiver       T + 4100
=====================================  ============================================

The decode window [T + 2066, T + 4079] is 2,014 cycles, 125 full wheel turns
and 14 more cycles, of which at least 12 are decoder phases. It therefore holds
at least 1,762 decoder slots at any wheel phase, and B = 1,740 leaves 22 in
reserve. Frame N is written into its slot while frame N - 1 is decoded in the
other, and frame N - 2 is read out of the slot that N is written to. Egress
reads group g of N - 2 by T - 1 + 16 g, while ingress writes group g of N at
T + 17 + 16 g at the earliest, so a frame spaced 2,048 cycles or more after the
one before never overwrites a group still to be read.

First bit in to first bit out is 4,100 cycles, within the limit of 4,102.

Slot choice and framing errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new frame is written into the slot opposite the slot of the last frame that
was completely received. A broken frame therefore leaves its slot to the frame
after it, and an early start of frame never lands on the frame being decoded.

A frame is broken when ``in_valid`` falls inside it or a start of frame arrives
inside it. The broken frame is dropped, counted as a framing error and never
emitted. A start of frame inside a frame starts the next frame at once. Beats
outside a frame without a start of frame are ignored.

Engine pipeline
~~~~~~~~~~~~~~~

Bank read to engine input is at most four cycles, counted from the edge at
which the macro samples the read address to the edge at which the engine's
syndrome register takes the segment. The plan uses three stages: bank capture
at the macro, engine-port register after the long wires and the rotation, and
the syndrome register, with the fourth cycle kept in reserve.

Each engine holds both codewords of three sets (six codewords, 1,536 bits) and
set t uses tag t mod 3, so that the reads of a pass never wait for a solver.
With two sets the reads of set t + 2 would wait for the write-back of set t, and
the end of a pass would need about 42 idle slots, more than D. With three sets
at most 13 of the 24 drain slots are used at any wheel phase. With eight
engines an engine holds one codeword of each of four sets. Reads run one per decoder slot. A write-back has priority
over a read in the same slot.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=======  =======  =================  ===================
clock    period   setup uncertainty  hold uncertainty
=======  =======  =================  ===================
clk      941 ps   28 ps              8 ps
pclk     4.0 ns   120 ps             8 ps
=======  =======  =================  ===================

In scan shift (mode ``shift``) both clocks run at 10 ns with ``scan_en`` and
``test_mode`` high, and ``rst_n`` and ``presetn`` held high (inactive).

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is
asserted asynchronously through its reset synchronizer and released after two
edges of its own clock. Every register that needs a reset takes it
synchronously from the synchronizer. Datapath registers have no reset. In test
mode the synchronizer is bypassed and the pin drives the reset directly.

Each reset must be held for at least 64 ns (16 ``pclk`` periods, 68 ``clk``
periods). That length covers, in the domain that is reset, the synchronizer
(3 cycles), two gate levels (2 cycles) and the reset distribution (2 cycles),
and in the other domain the synchronizer that sees the reset (3 cycles), the
realignment of its toggles (1 cycle) and their return through a synchronizer
(3 cycles of the first clock), about 38 ns with ``pclk`` in the slow direction.

What a reset of one domain alone does is in the interface specification.

Crossings
~~~~~~~~~

Only the following cross between ``clk`` and ``pclk``:

- Configuration, ``pclk`` to ``clk``. A CONFIG write loads the APB register and
  a holding register without reset, and toggles an update request. The
  ``clk`` side acts on a request only after seeing it for three cycles with the
  APB reset seen inactive in all three, loads its shadow from the holding
  register and returns the toggle. The sequencer copies the shadow into the
  active set when it accepts a start of frame.
- Counters, ``clk`` to ``pclk``. A SNAPSHOT write toggles a request. The ``clk``
  side copies all counters into snapshot registers in one cycle and returns
  the toggle. APB reads the snapshot registers, which hold still until the
  next snapshot.
- Each domain's reset state, through a synchronizer of its own.

While the other domain is seen in reset, a side drops its pending request and
returns its toggle to the reset value, so that no stale handshake completes.
When the APB side sees the ``clk`` reset end, it sends the whole configuration
again, and the sequencer accepts no start of frame until that load has arrived,
unless the APB domain is itself seen in reset.

Clock gating
~~~~~~~~~~~~

Gating has two levels. Region gates stand next to the clock root for ingress,
egress, each engine with its engine port, each bank with its bank port, and the
sequencer datapath. Local gates sit on every register group with an enable.
Gates are the kit's ICG behind ``pcd_clock_gate``, whose test enable is driven
by ``scan_en``. Each domain's synchronized reset forces every gate enable on,
so that a register behind a closed gate still takes its synchronous reset. The
SRAM clock pins and the bank capture flops hang on the same bank gate.

The tree builder balances each gated branch against the free-running flops with
chains of its own tree buffer (BUFx16f) ahead of the gate, which toggle while
the gate is closed. The flow therefore moves each region gate onto the tree net
above its chain, puts the delay behind the gate, and rebuilds every delay chain
from BUFx2 to the same arrival at SS (flow/cts_gates.tcl, flow/cts_chains.tcl).
The region gates' clock pins then sit three tree buffers below the port, at
162 to 197 ps at SS (r07).

The engine gates close as soon as a frame's decoding stops. The bank gates
open only for an access and its capture. The free-running flops are the bank
wheel, the frame timelines, the input valid and start-of-frame capture, the
synchronizers and the gate enables, a few hundred of about 12,400.

Scan
~~~~

Full scan with ``SDFH`` flops, swapped in after synthesis and stitched by
location, one clock domain per chain. Chains 0 to 7 hold the ``clk`` domain and
chain 8 the ``pclk`` domain. The flops behind one clock gate follow each other
in a chain, and the gates' groups are taken in the snake order of their
centres. A shift hop between two gates' branches sees their skew, so a chain
ordered by location alone needed a hold buffer on nearly every hop. No chain
ends on the first stage of a synchronizer. The reset synchronizer flops have an
asynchronous reset and are left out of the chains.

There are nine chains. Chains 0 to 7 hold 1,544 or 1,545 flops each (two of
1,544, six of 1,545: 12,358 flops) and chain 8 holds 59, so that 12,417 of the
12,421 flops are on a chain; the four left out are the reset synchronizers'.
The lengths are those of runs r06 and r09, from the flow's chain report; shift at 10 ns
takes 15.5 us a load.

Physical plan
-------------

Floorplan
~~~~~~~~~

Banks B0 to B3 stand in a column on the west core edge, mirrored so that their
pins face east. B4 to B7 stand on the east edge with pins facing west. Each
column is two pairs with a 20 um gap at mid-height, where the ingress (west)
and egress (east) pins enter. The bank ports sit in a 12 um strip along each
column's pin edge, where the read data is captured. The macro halo is set
explicitly to 2 um, since the platform default of 10 um would fill the gap and
the strip. The four engines fill the middle, each with its engine port on the
side toward the banks. The network runs east and west
between the bank strips and the engines on M4 and M6. The sequencer and stall
breaker sit in the centre and the APB registers at the south edge.

Signals route on M2 to M7. M8 and M9 belong to the chip's grid.

Outline
~~~~~~~

The outline is fixed at RTL freeze from the synthesized area at 46%
utilization, standard cells and macros over the core area, with an aspect
ratio of 1.0 to 1.3. The frozen RTL synthesizes to 63,585 cells and 8,433.5 um2
of standard cells. Each macro is 16.72 x 42.0 um (702.2 um2 from the LEF), so
the eight take 5,617.9 um2. The core is therefore

- area: (8,433.5 + 5,617.9) / 0.46 = 30,546.6 um2,
- height: 196.02 um, set by the bank columns (four macros of 42.0 um, the 20 um
  gap, the halos) and rounded to the row grid,
- width: 155.90 um, which gives the area, rounded to the placement grid,
- aspect ratio: 196.02 / 155.90 = 1.257.

The die adds 2.16 um on each side for the pins. Since r06 the flow settings
hold this outline as fixed numbers (155.85 x 196.00 um before rounding to the
grids) instead of deriving it again. Cell area then grows from the synthesized
8,433.5 um2 to 9,281 um2 with scan flops, taps, port buffers and placement
repair (48.8%), to 10,775 um2 after the clock tree and hold repair (53.6%) and
to 10,911 um2 after repair at global route (54.1%), as recorded in runs/ for
r06.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps over the whole core (M5 crosses the macros'
M4 supply pins), M7 straps, and the slice's share of the chip's M8 and M9 grid
at the chip's pitch. IR drop is judged from bump sites, one VDD and one VSS bump
every 50 um, at most 3% per rail. The requirements give 2.0 mW for each macro;
the sign-off command takes the macro's power from its Liberty view instead
(3.6 mW a bank in the workload, r05), so the judged drop is the higher one.

Budgets
~~~~~~~

Setup at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty leaves about
750 ps of logic and wire a cycle, after the scan flop's clock-to-output and
setup and the derates on unshared clock paths. The macro gives 218 ps
clock-to-data at its only (typical) view, 240 ps with a 10% derate, so its data
is captured next to the macro. Hold is checked at FF with 8 ps uncertainty. The
macro inputs need 50 ps of hold.
