Scan order and hold buffers (r07 to r09)
========================================

r07 carried 13,107 hold buffers after global route, on 76,176 cells. They cost
about 4 points of utilization, most of the step from 48.8% after placement to
53.9%, and they crowd the rows that detailed routing has to finish. This record
covers where they sat, the change of scan order and its trial r09 through
global route.

Where the hold buffers sat
--------------------------

``make report-hold-buffers`` (scripts/report_hold_buffers.tcl) follows each
run of hold buffers to the pins that it delays and sorts them by kind. For a
scan input it compares the nearest clock gate above the launching flop with the
one above the capturing flop. On r07 after global route::

    hold cells: 13107
    sink                                                    pins  hold cells
    SRAM input                                               528         528
    logic input                                             1193        2350
    register data input                                      265         275
    scan input, another clock gate                          9011       10812
    scan input, launched by a cell that is no register         5           9
    scan input, same clock gate                              407         594

The chains were a snake by location over each domain. The ``clk`` domain has
233 clock gates with a median of 64 flops each, so nearly every hop went from
one gate's branch to another's. Repair after the tree then met 10,913 hold
endpoints, mostly these, with the 15 ps margin::

    [INFO RSZ-0046] Found 10913 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11657 hold buffers.

Change
------

flow/scan_stitch.tcl groups each domain's flops by the clock gate that drives
them (a free-running flop by its clock net), takes each group as a snake, and
takes the groups in the snake order of their centres. The chains are then cut
to equal lengths as before and keep their lengths (eight of 1,544 or 1,545
flops and one of 59). The end of each chain still moves off a synchronizer's
first stage.

r09
---

r09 is ``make grt FLOW_THREADS=4`` of the change in a scratch build folder
that holds r07's stages through scan insertion, whose inputs are unchanged.
Global placement ran again, since the stitching runs inside it. Thread count 4
differs from the flow's 8, so a rebuild at 8 threads can differ slightly.
The placed checks passed on its detailed placement (``make own-checks-placed``,
the scan shift simulation among them: 9 chains, longest 1,545).

After the tree, repair met 2,778 hold endpoints::

    [INFO RSZ-0046] Found 2778 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4459 hold buffers.

====================================  ===========  ===========
after global route                    r07          r09
====================================  ===========  ===========
setup WNS at SS (ps)                  +11.7        +14.8
hold WNS at FF (ps)                   +4.6         +5.5
hold buffers                          13,107       4,469
hold buffers on cross-gate scan hops  10,812       102
cells                                 76,176       67,540
cell area (um2, with taps)            10,855.2     10,225.4
utilization                           53.9%        51.8%
wirelength (um)                       560,922      594,611
overflow                              0            0
====================================  ===========  ===========

On r09 after global route the report gave::

    hold cells: 4469
    sink                                                    pins  hold cells
    SRAM input                                               532         600
    logic input                                             1165        2300
    register data input                                      397         479
    scan input, another clock gate                            56         102
    scan input, launched by a cell that is no register         6           8
    scan input, same clock gate                             1344        1681

The wire grows by 6%, from the hops between groups. Setup after the tree
reads -10.8 ps in r09, on the same clock gate enable from the reset synchronizer
as in r07 (-10.0 ps), and global route's repair clears it in both.

Not yet done
------------

- r09 has not been routed in detail nor signed off. The whole sign-off run of
  this session (r08) uses the r07 flow.
- Utilization after global route is 51.8%, still 0.8 points above the own
  floorplan check's 46% +/- 5 points.
- Of the 1,165 logic inputs in r09, a scratch walk of up to six cells forward
  (not kept in the repository) found 592 ahead of an SRAM input (the macros'
  50 ps hold) and 555 ahead of a flop's D pin. Those paths were not read
  further.
