Integration notes
=================

The slice is a hard macro with its signal pins on M4 and M5 along the edges of
the die and its supply on the M8 and M9 share of the chip's grid. Each slice of
the DSP is placed as it is. The ports and registers are in the interface
specification.

Placement and pins
------------------

========================  ======  ==================================================
group                     edge    note
========================  ======  ==================================================
ingress ``in_*``          west    at the mid-height gap between the bank pairs, to abut
                                  the deinterleaver
egress ``out_*``          east    at the mid-height gap, toward the deframer across the
                                  channel
APB and ``pclk``,         south   centre of the edge
``presetn``
``clk``, ``rst_n``, scan  north
========================  ======  ==================================================

The die is 160.22 x 200.34 um around a core of 155.90 x 196.02 um. Routing
inside the slice uses M2 to M7. M8 and M9 carry the slice's share of the
chip's grid, and the abstract obstructs them as well (see Hand-off views).
The slice's M8 and M9 straps lie at a 50 um pitch from the die origin: VSS at
14.66 + 50 k um and VDD at 17.86 + 50 k um, in x and in y. Each slice's origin
must be placed so that these fall on the chip's grid, and they must be joined
to it at each crossing. The static IR figure assumes a supply point at every M8
and M9 crossing. The IR-drop limit of 3% per rail is for the slice and the chip
together, so the chip must leave the slice its share.

Clocks and resets
-----------------

- ``clk`` must be 1.0625 GHz or slower with the specification's uncertainty.
  The tree inside the slice has about 430 ps of insertion delay at SS (r21),
  and the Liberty views carry it, so the chip's tree must balance the slice's
  clock pin against the deinterleaver's and the deframer's registers.
- ``pclk`` is asynchronous to ``clk``. Nothing in the chip may assume a phase
  between them.
- ``rst_n`` and ``presetn`` may be asserted at any time, asynchronously, and
  must stay low for at least 64 ns and at least seven ``clk`` cycles. Each is
  released inside the slice through its own synchronizer.
- After ``rst_n`` software need not write CONFIG again, provided CONFIG has
  been written since the last ``presetn``. The slice reloads it, and when the
  reloaded ENABLE is set it accepts frames 64 cycles after the release at the
  latest.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional mode. In scan shift both
clocks run at 10 ns with both pins at 1, and ``rst_n`` and ``presetn`` are held
at 1 so that no flop clears between shift edges. Chains 0 to 7 shift on ``clk`` and chain
8 on ``pclk``. Each chain is one clock domain, and each flop has only an
inverted output, so a chain inverts when its length is odd. The chain lists
are written by the flow to build/pcd_slice/gpl/chains.rpt.

Hand-off views
--------------

``make views`` copies the hand-off set of the final layout into
build/pcd_slice/handoff/ and writes manifest.txt there, with each file's
corner, mode and sha256 and the GDS cells that have no layout. With the
default folder the target builds the final stage first. ``VIEWS_FINAL`` points
it at the final folder of another run instead, and ``VIEWS_RUN`` names that
run in the manifest. The run column below names the run whose files were
handed over and is updated with each closing run.

====================  ========================================  ======  ===========  ===
file                  content                                   corner  mode         run
====================  ========================================  ======  ===========  ===
pcd_slice.gds         layout, the banks as empty cells          all     all          r21
pcd_slice.lef         abstract with pins and obstructions       all     all          r21
pcd_slice.v           gate-level netlist without fill and taps  all     all          r21
pcd_slice.ss.lib      timing view                               SS      func         r21
pcd_slice.ff.lib      timing view                               FF      func         r21
pcd_slice.ss.spef     parasitics                                SS      all          r21
pcd_slice.ff.spef     parasitics                                FF      all          r21
pcd_slice.func.sdc    constraints                               all     func         r21
pcd_slice.shift.sdc   constraints                               all     shift        r21
pcd_slice.derate.sdc  on-chip variation and the banks' derate   all     func, shift  r21
====================  ========================================  ======  ===========  ===

SS is 0.63 V at 100 C and FF 0.77 V at 0 C. ASAP7 has one set of extraction
rules, so the two SPEF files hold the same parasitics and differ only in their
date line (r08).

The abstract has the signal pins on M4 and M5 and VDD and VSS on three M9
straps each. It obstructs every layer from M1 to M9 over the whole die, M8
and M9 included, so a chip router reading it finds no room over the slice.
Routing over the slice on M8 and M9 needs an abstract that obstructs only the
slice's straps there.

The constraints take their port budgets from the mean clock arrival through
``at_mean_arrival``, a procedure of the sign-off tool that they source. A top
without that tool must give the budgets against the mean arrivals themselves,
398 ps for ``clk`` and 118 ps for ``pclk`` at SS (r21, sign-off).

Timing views
------------

The flow writes each view in a session of its own, from the netlist and the
SPEF of its corner under the functional constraints with propagated clocks.
Each input has setup and hold arcs to its clock, each output a
clock-to-output table over its load, and ``clk`` and ``pclk`` carry their
insertion delay as clock-tree path arcs. At SS these run from 319.5 to
475.8 ps on ``clk`` and from 98.9 to 121.6 ps on ``pclk`` (r08).

The views leave out:

- the derates. The 5% on cells and nets and the banks' 10% must be applied to
  the slice's arcs at the top. In r21 they move the port figures below by up
  to 29.6 ps at SS and 17.3 ps at FF.
- the banks' own corners. ``fakeram_256x64`` has a typical view only, so
  every view and the block's own timing take the banks at TT. No port path
  passes through a bank (r08), so the arcs hold no bank delay.
- the early output delay. Each output has one table, from its latest path,
  which a hold check at the receiving register also takes as the earliest
  arrival. Hold on the slice's outputs must be timed from the netlist and the
  SPEF.
- the shift mode. Scan timing at the top needs the netlist, the SPEF and the
  shift constraints.
- power. The views hold no leakage or internal power.
- the supply pins as such. VDD and VSS appear as plain inputs with no
  capacitance and no arcs, so a top netlist leaves them open.
- the transition at the clock pins. The arcs assume an ideal edge there.

``apb_penable``, ``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3]`` and 24
bits of ``apb_pwdata`` have no arcs, since the slice does not read them (the
APB slave starts an access on ``apb_psel``). ``scan_en`` and ``test_mode``
have none either, as the functional mode holds them at 0.

``make views-check`` reads each view as the only cell of a small top under the
functional constraints and compares every port's figure with the block's own
timing on its netlist and SPEF at the same corner. The figures are taken from
the clock edge at the clock port: for an input the latest and earliest
arrival at the pin that still meet setup and hold, for an output its latest
and earliest arrival. A view passes when every port is within 8 ps, the
early output figures being shown only. The worst port of each group, as the
view less the block, in ps (r21):

====================  =====  =====  ===========  ===========
group                 SS     FF     derates, SS  derates, FF
====================  =====  =====  ===========  ===========
``in_data`` setup     +5.6   +4.8   -29.2        -16.8
``in_data`` hold      +4.7   +4.7   +29.6        +17.3
``out_data`` late     -0.5   +2.1   +28.1        +15.8
``out_data`` early    +26.9  +15.5  -26.4        -15.1
``apb_pwdata`` setup  -0.7   +0.4   -14.0        -7.7
``apb_pwdata`` hold   -2.6   -0.6   +10.7        +6.0
``apb_prdata`` late   -6.8   -3.0   +13.0        +7.1
``apb_prdata`` early  +8.5   +4.2   -12.1        -6.8
====================  =====  =====  ===========  ===========

Both views pass. The flow writes them with the constraints' output loads held
off, since ``write_timing_model`` counted those loads again over its output
tables. r08's views, written before that change, were late on ``out_data`` by
up to 26.7 ps at SS and failed (run record "Hand-off views and power by corner
(r08)"). The early outputs come up to 26.9 ps late at SS and 15.5 ps at FF,
because each output has one table, from its latest path.

Bank macro layout
-----------------

The kit ships ``fakeram_256x64`` as a LEF and a typical Liberty view, without
layout. The GDS therefore holds ``fakeram_256x64`` as an empty cell,
referenced by the eight bank instances, and the slice's own DRC and LVS see
the banks only as their LEF. Chip integration must merge the SRAM layout into
that cell by name, with its origin at the LEF's origin, before the chip's DRC
and LVS. The banks are placed as follows (r08, lower-left corner of the
placed macro):

===================================  ================  ===========
instance                             origin (um)       orientation
===================================  ================  ===========
``g_bank[0].u_bank.u_sram.u_macro``  2.160, 154.128    FN
``g_bank[1].u_bank.u_sram.u_macro``  2.160, 110.160    FN
``g_bank[2].u_bank.u_sram.u_macro``  2.160, 48.144     FN
``g_bank[3].u_bank.u_sram.u_macro``  2.160, 4.128      FN
``g_bank[4].u_bank.u_sram.u_macro``  141.338, 154.128  N
``g_bank[5].u_bank.u_sram.u_macro``  141.338, 110.160  N
``g_bank[6].u_bank.u_sram.u_macro``  141.338, 48.144   N
``g_bank[7].u_bank.u_sram.u_macro``  141.338, 4.128    N
===================================  ================  ===========

Power
-----

``make power-corners`` runs the testbench's ``idle`` run (slice enabled,
clock running, no frames) and its ``workload`` run (sustained frames at an
input error rate of 2e-3) on the final netlist, and reports power with the
SPEF at TT, SS and FF. Standard-cell power is the total less the banks. The
banks' view is typical only, so they draw the same at every corner. In mW
(r21):

======  =====  =====  =====  ========  ========  ========  ===============
corner  idle   idle   idle   workload  workload  workload  idle over
        cells  banks  total  cells     banks     total     workload, cells
======  =====  =====  =====  ========  ========  ========  ===============
TT      1.61   1.03   2.64   13.18     13.69     26.87     12.18%
SS      2.46   1.03   3.49   11.64     13.69     25.33     **21.12%**
FF      2.01   1.03   3.04   17.45     13.69     31.15     11.51%
======  =====  =====  =====  ========  ========  ========  ===============

98.87% of the flops sit behind a clock gate (r21). The own power check judges
the ratio at TT. At SS and 100 C the cells' leakage raises the idle power
(1.36 mW of leakage in r08), and the ratio exceeds the specification's 15%.

The requirements count 2.0 mW for each SRAM. The kit's model gives 1.71 mW a
bank in the workload, 1.58 mW of it internal, and 0.13 mW of leakage in idle
(r08). For the chip's grid a slice therefore draws its standard-cell power
plus 16.0 mW for the eight banks: 29.2 mW at TT and 33.5 mW at FF in the
workload (r21). The sign-off IR check adds the 2.0 mW to each bank's Liberty
power instead of replacing it, 1.64 plus 2.0 mW a bank in its own window of
the workload, so it drew 41.16 mW at TT, 29.11 mW of it in the banks, and
found 2.75% on VDD and 2.95% on VSS against the 3% (r08). In r21 it drew
41.28 mW and found 2.76% and 2.97%. The drop at the requirement's figure alone
was not computed.
