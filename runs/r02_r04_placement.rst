First placements of the full-size slice (r02, r04)
==================================================

Both runs take the synthesized netlist through floorplan, power grid, taps,
the scan swap, timing-driven global placement with scan stitching by location,
repair_design and detailed placement (make place). The outline comes from the
synthesized area at 46% utilization.

======================  ===================  ===================
figure                  r02, eight engines   r04, four engines
======================  ===================  ===================
core (um)               172.64 x 208.98      155.95 x 196.02
aspect                  1.211                1.257
utilization             48.6%                48.7%
placed cells            79,257               60,744
scan chains (clk)       8 x 1,884            8 x 1,544
setup WNS at SS         +45.8 ps             +44.7 ps
setup TNS at SS         0                    0
hold WNS at FF          -14.4 ps             -14.3 ps
======================  ===================  ===================

The clocks are still ideal, so the hold misses are the macro inputs' 50 ps
hold requirement, which the tree and hold repair take up later. The ten worst
setup paths of r04 are the four 32-bit counters in the registers block (ABC
maps their increment as a chain of 14 OR gates, 800 ps), then the engine's
second solver stage (inverse cube to the second locator, +81 ps) and the
sequencer's write-set to read-index path (+96 ps)::

    Startpoint: u_registers.u_counters.uncorrectable[1]$_SDFF_PP0_
    Endpoint: u_registers.u_counters.uncorrectable[31]$_SDFF_PP0_
                                  44.7   slack (MET)
    Startpoint: g_engine[3].u_engine.solve_inverse_cube[3]$_DFF_P_
    Endpoint: g_engine[3].u_engine.locate_b[3]$_DFF_P_
                                  81.2   slack (MET)

Placed timing is within the 5% target (WNS no worse than -47 ps) with 44.7 ps
to spare, so no RTL change was made for it. The counters keep the least margin
for the clock tree. The layout picture of r04 is r04_placed.png: the banks
stand in two columns on the west and east edges with the 20 um gap at
mid-height, and the logic gathers between them.
