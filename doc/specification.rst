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

================================  ==========  ============================================
quantity                          value       meaning
================================  ==========  ============================================
B                                 1,740       decoder slots for one frame
R                                 256         group reads in one pass (128 with 8 engines)
W                                 0 to 128    groups written back in one pass
D                                 24          drain slots at the end of every pass
pass cost                         R + W + D   exact, padded with idle slots
worst-case pass                   R+128+D     408 (280 with 8 engines)
stall-breaker cost                3 n         n crossing bits, one read, one idle and one write slot each
================================  ==========  ============================================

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

Size
~~~~

The requirements estimate about 50,000 cells with eight engines. The slice
has four engines, the smallest count that they accept, and the frozen RTL
synthesizes to 63,585 cells (flat, r03 and later). A synthesis that keeps the
hierarchy (``make report-unit-size``, r11) gives each unit's share. It counts
66,378 cells, 4% more than the flat run, since logic is no longer optimized
across unit boundaries.

==============  ===================  =======  ======  ==================================================
unit            planned (8 engines)  cells    flops   cause of the difference
==============  ===================  =======  ======  ==================================================
engines         8 x 4,500            35,629   7,424   each of the four holds both codewords of three
                                                      sets, 1,536 bits, so 1,856 flops against 900
engine ports    8 x 800              8,271    792     four ports, each writing back two codewords
                                                      a group, so the return path is twice as wide
banks           8 x 450              8,285    1,232   the macro inputs are registered (154 flops a
                                                      bank) besides the read capture
ingress         2,000                6,286    1,067   the 512-bit group is assembled from 16 beats and
                                                      held, with a select for each bit
egress          2,500                3,258    1,095
sequencer       1,500                2,371    409
stall breaker   1,000                592      74      counts and four indices instead of 512-bit maps
registers       1,500                1,646    336
clock gates,    \-                   27       4
synchronizers
total           54,500               66,378   12,433
==============  ===================  =======  ======  ==================================================

Two causes run through every unit. The kit's scan-ready flop (DFFHQN) has only
an inverted output, so synthesis adds inverters, about one for every flop that
feeds logic (8,600 in the units above). ABC also leaves about 5,200 buffers,
which placement removes and replaces with its own repair. Nothing is padded or
cut to approach the estimate.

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
periods at 941 ps) and at least seven ``clk`` cycles. That length covers, in the
domain that is reset, the synchronizer (3 cycles), two gate levels (2 cycles)
and the reset distribution (2 cycles), and in the other domain the synchronizer that sees the reset (3 cycles), the
realignment of its toggles (1 cycle) and their return through a synchronizer
(3 cycles of the first clock), about 38 ns with ``pclk`` in the slow direction.
At a ``clk`` slower than 941 ps the seven ``clk`` cycles keep the ``clk`` domain's
part covered.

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
  the toggle. The snapshot registers have no reset and change only in a copy,
  which the ``clk`` side makes only for a request that APB sees pending, so APB
  reads them only while they hold still. APB answers counter reads with zero
  from ``rst_n`` until a snapshot after it has been taken.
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
by ``scan_en``. Each domain's synchronized reset forces on every gate in front
of registers with a reset, so that a register behind a closed gate still takes
its synchronous reset. The snapshot gate opens for a copy alone, since the
snapshot registers have no reset. The SRAM clock pins and the bank capture
flops hang on the same bank gate.

The tree builder balances each gated branch against the free-running flops with
chains of its own tree buffer (BUFx16f) ahead of the gate, which toggle while
the gate is closed. The flow therefore moves each region gate onto the tree net
above its chain, puts the delay behind the gate, and rebuilds every delay chain
from BUFx2 to the same arrival at SS (flow/cts_gates.tcl, flow/cts_chains.tcl).
The region gates' clock pins then sit three tree buffers below the port, at
162 to 197 ps at SS (r07).

The insertion delay to the registers is 430 to 460 ps at SS (431.3 ps in r08,
444.9 ps in r10, 456.5 ps in r13, 434.0 ps in r19, 430.0 ps in r21), nearly half the
period. The deepest branch
sets it. From the port, three tree buffers cross the die to a region gate, two
or three levels spread the gated clock over the region (an engine with its
port holds about 2,400 flops), and a local gate with two more levels reaches
clusters of at most 20 flops. That is about eleven cells of 30 to 40 ps each at SS. The delay
chains serve mostly to bring the shallower branches (the free-running flops,
the macros and the gates with few flops) to the same arrival. Without them the
skew between those branches would appear on every path that crosses them and
would be repaired with hold buffers. The 5% derate applies to the unshared part
of each launch and capture path, which for paths between regions is most of the
tree, so each such path pays about 35 ps of setup at SS and 15 to 20 ps of hold
at FF for the depth.

A shorter tree would need shallower gated branches, for example a copy of each
local gate for every leaf cluster, so that the local gate itself drives its
cluster. Trial r14 split each of the 154 local gates with more than 20 flops
into one gate a leaf cluster (532 copies) before the tree was built. The tree
builder still built a tree under every copy and balanced the copies against
each other, so the branches did not get shallower:

==============================  =======  ========
after the tree (SS)             r13      r14
==============================  =======  ========
mean register arrival (ps)      417.8    429.4
latest register arrival (ps)    514.3    533.1
port registers off the mean     44.2     56.6
clock buffers                   2,028    2,779
clock gates                     233      765
hold buffers                    4,975    6,256
setup WNS (ps)                  +28.3    +8.9
utilization                     52.0%    53.5%
==============================  =======  ========

The port registers' offset is then over the 47 ps of port skew that sign-off
allows, so the structure was not taken to global route and its idle power
was not measured. Leaving the copies'
nets out of the tree builder would remove their buffers, but the builder then
does not balance those branches at all.

The chains are rebuilt to the arrival that the builder chose for their last
stage, and that choice rests on the builder's own estimate of the subtree
below. In r13 the free-running registers behind chain 12, among them the
input registers of ``in_valid`` and ``in_sof``, came 33 ps after the mean of
the ``clk`` registers, which is why those two fail the own clock check. Moving
the two registers up their branch (trials r15 and r17) loaded the branch of
``cfg_enable_q`` and cost 13 ps of setup at global route on its paths to the
banks. The flow therefore sizes each chain on the mean arrival of the
registers below it, within half a stage (trial r18, then run r19). That
shortened 13 chains and lengthened four (119 BUFx2 against 136), and cut the
latest register arrival from 514.3 to 480.0 ps at the tree. A register that
placement puts far from its leaf buffer still gets a buffer of its own, so the
flow then moves each ``clk`` port register that is more than 30 ps later than
the mean up to the input net of the buffer that drives it, never past a clock
gate (flow/cts.tcl). In r21 that moved ``in_sof_q`` and ``in_valid_q`` from
471.6 to 445.3 ps against a mean of 420.0 ps at the tree. The port registers
then sit at most 21.3 ps from their mean at sign-off and 14.2 ps in the own
check (SS), against 59.8 ps in r16, and setup after routing is +31.3 ps
(runs/r21_release.rst).

The requirements bound the standard cells' idle power at 15% of full load. We
judge it at TT, the corner of sign-off's power figure. At SS and 100 C the
cells' leakage alone is about 1.4 mW, and the ratio is 21.6% there (r08).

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
grids) instead of deriving it again.

The flow then adds cells to the frozen netlist, so the layout's utilization is
higher than the outline's. We budget that growth by class, from the frozen
netlist's counts, the clock tree as the builder lays it, and the hold repair
that the timing budgets below call for. The own floorplan check reports the
outline's utilization and the growth by class, and fails above the budget.

==========================  ==========  ======  ================================================
class                       um2         points  basis
==========================  ==========  ======  ================================================
scan flops                  +905.2      +2.96   12,417 flops, SDFHx1 (0.3645 um2) for DFFHQNx1
                                                (0.2916 um2)
taps and end caps           +86.7       +0.28   2,972 TAPCELL (0.0292 um2), one every 25 um a row
port buffers                +19.6       +0.06   168 BUFx4f (0.1166 um2), one a signal port
clock tree                  +616.2      +2.02   1,880 BUFx16f (0.3208 um2), 1,437 of them
                                                leaf buffers with 8.6 flops each, 16 BUFx4f
                                                and 155 BUFx2 in the delay chains
hold buffers                +388        +1.27   4,469 BUFx2 (0.0729 um2) at a 5 ps margin at global
                                                route (r09), and two more for each of the 422
                                                endpoints between 5 and 15 ps there, which the
                                                15 ps margin adds
electrical repair           +188.2      +0.62   fanout bound 64 and the slew and capacitance
                                                margins, r09
synthesis buffers           -351.1      -1.15   4,816 BUFx2 of the netlist, removed before
                                                placement
ECO on the routed layout    +30         +0.10   about 400 BUFx2 at most, where RVT swaps
                                                do not suffice
total                       +1,883      +6.16
==========================  ==========  ======  ================================================

The budget is therefore 6.2 points, which puts the final layout at up to
52.2%. The classes' figures come from the frozen netlist and from r09's
database after global route, whose tree and electrical repair are those of the
current flow.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps over the whole core (M5 crosses the macros'
M4 supply pins), M7 straps, and the slice's share of the chip's M8 and M9 grid
at the chip's pitch. IR drop is judged from bump sites, one VDD and one VSS bump
every 50 um, at most 3% per rail. The requirements give 2.0 mW for each macro.
The sign-off command adds that figure to the bank's own power from its Liberty
view (1.64 mW a bank in the workload), so it judges the drop at about 3.6 mW a
bank, above the requirements' case (r08).

The worst drop sits at the supply pins of the east banks, B4 to B7 (r08: 2.95%
on VSS and 2.75% on VDD at B4, against 0.95 to 1.08% on VSS at the west
banks). The bump columns stand at x = 17.86, 67.86 and 117.86 um (VDD) and
14.66, 64.66 and 114.66 um (VSS), so the west banks lie within 20 um of a
column and the east banks 24 to 43 um from the last one, and they are the
largest loads. The standard cells near the east edge read up to 2.82% on VSS.
If a later netlist takes the rest of the margin, the remedy is at that edge:
the chip straps' offset can move the bump columns about 12 um east, which puts
both columns of banks within 30 um of a column.

Budgets
~~~~~~~

Setup at SS (0.63 V, 100 C) with 5% OCV and 28 ps uncertainty leaves about
750 ps of logic and wire a cycle, after the scan flop's clock-to-output and
setup and the derates on unshared clock paths. The macro gives 218 ps
clock-to-data at its only (typical) view, 240 ps with a 10% derate, so its data
is captured next to the macro. Hold is checked at FF with 8 ps uncertainty. The
macro inputs need 50 ps of hold.

Hold is repaired twice before routing, after the tree with a 15 ps margin on
placement parasitics and at global route with a 15 ps margin on global-route
parasitics. The second margin covers what an endpoint loses from global route
to the extracted layout. We measured that loss in r08 for every endpoint with
less than 20 ps of hold slack at either stage, by class:

===========================  =========  ======  ======  ======  ======
endpoints                    count      median  p90     p99     worst
===========================  =========  ======  ======  ======  ======
from input ports             47         4.0     6.9     12.1    12.1
scan inputs (SI)             10,099     0.5     2.7     5.5     12.2
data inputs (D)              754        -0.8    4.5     8.9     11.4
macro inputs                 523        3.9     5.9     13.2    17.9
===========================  =========  ======  ======  ======  ======

Figures are in ps, from the flow's own extraction. Sign-off's extraction read
the worst endpoint a further 2.0 ps lower (-4.3 ps against -2.3 ps). A 15 ps
margin therefore covers every class up to its 99th percentile with the 2 ps of
sign-off extraction. The tail of the macro inputs, a few endpoints, is left to
the ECO on the routed layout, which repairs hold with a 5 ps margin on the
extracted parasitics. It first swaps the buffers on each failing path for their
RVT twins, nearest the endpoint first. An RVT buffer has the footprint and pins
of the LVT one and is slower (a BUFx2 by 2 to 3 ps at FF), so the swap mends
hold without moving a cell or a wire, and no detailed route is needed. Only
what the swaps leave is repaired with new buffers, whose route costs about a
full pass of the router. On r08's routed layout the swaps alone took hold from
-2.3 ps to +1.0 ps (339 buffers, 3 minutes), and sign-off's slack group then
passed. The margin at global route was 5 ps up to r09, which left
-4.3 ps at sign-off on 26 endpoints in r08.
