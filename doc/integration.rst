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
inside the slice uses M2 to M7, so the chip may route over it on M8 and M9
only. The slice's M8 and M9 straps sit at the chip's 50 um pitch and must be
joined to the chip's grid at each crossing. The IR-drop limit of 3% per rail
is for the slice and the chip together, so the chip must leave the slice its
share.

Clocks and resets
-----------------

- ``clk`` must be 1.0625 GHz or slower with the specification's uncertainty.
  The tree inside the slice has about 425 ps of insertion delay at SS, and the
  Liberty views carry it, so the chip's tree must balance the slice's clock pin
  against the deinterleaver's and the deframer's registers.
- ``pclk`` is asynchronous to ``clk``. Nothing in the chip may assume a phase
  between them.
- ``rst_n`` and ``presetn`` may be asserted at any time, asynchronously, and
  must stay low for at least 64 ns. Each is released inside the slice through
  its own synchronizer.
- After ``rst_n`` software need not write CONFIG again. The slice reloads it
  and accepts frames 64 cycles after the release at the latest.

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

``make final`` writes, in build/pcd_slice/final/: the GDS, the abstract LEF,
the netlist, the DEF and the database, SPEF for the slow and fast corners, and
Liberty timing views written one corner a session from the functional SDC.
The constraints for each mode are in constraints/.
