Engine count from the first synthesis (r01, r03)
================================================

The plan sets ``ENGINES`` at the first synthesis to the value, 4 or 8, whose
synthesized count comes nearest 50,000 cells. We synthesized the full RTL with
flow/synth.tcl (flat, LVT first, local clock gates inferred into the kit ICG,
flops mapped to DFFHQNx1 for the scan swap).

r01 was the first synthesis, with eight engines::

    cells                             83418
    flops DFFHQN                      15134
    flops DFFASRHQN (reset sync)          4
    clock gates                         304
    area um2                        16464.4

That is 1.67 times the planned 50,000 and 1.53 times the unit table's 54,500.
Each engine maps to about 7,000 cells, against 4,500 in the plan, mostly
because its four 256-bit hold buffers take 1,024 flops with their read
multiplexers, and because ABC leaves about 6,600 buffers and 7,800 inverters
(every DFFHQN has only an inverted output) that the placer partly removes.

The RTL was then extended to four engines (each group read twice, engine e
holding codewords e and e + 4 of three sets, one write-back after both
halves). r03 synthesized both values from the same RTL:

==========  ======  ==========  ======  ===========
engines     cells   flops       gates   area (um2)
==========  ======  ==========  ======  ===========
8           84,094  15,134      304     16,520.9
4           63,686  12,417      233     13,945.7
==========  ======  ==========  ======  ===========

Four engines come to 13,686 cells from 50,000 and eight to 34,094, so
``ENGINES`` is 4. The eight-engine logic of r03 was proved equal, module by
module with Yosys, to that of r01; the 676 extra cells are ABC's mapping. With
four engines a pass costs R = 256 reads, the budget allows five passes with
nothing to write, and a frame at 2e-3 converges in three, as the vectors in
tests/cases/ show.
