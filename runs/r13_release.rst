Release run r13: placement density and the clean sign-off
=========================================================

r13 is ``make signoff`` of commit 0b8f15f in the main checkout, from an empty
build folder, with the locked limits in signoff/ for the ``lock`` group to
compare. The flow ran at its pinned thread counts, 8 for every stage and 12
for detailed routing, with nothing else on the machine apart from the r14
trial at 4 threads during the clock tree.

Placement density
-----------------

r10's layout showed the cells packed into the middle of the core at the
placer's target density of 0.60, and its router spent 7:06 hours of CPU on the
first pass, as in r08 with 11% more cells. Trial r12 (commit dad71ae with the
target set to 0.50 by an overrides file, from an empty build folder) spread
the cells further east and west and cut that pass to 5:18 hours. The flow took
the 0.50 in commit 0b8f15f. r13 repeats r12's reports through global route
exactly, and its detailed placement database is byte for byte r12's.

==========================  ==========  ==========
figure                      r10         r13
==========================  ==========  ==========
density target              0.60        0.50
setup WNS, global route     +13.3 ps    +18.7 ps
hold WNS, global route      +14.9 ps    +15.0 ps
cells, global route         67,936      68,508
utilization, global route   51.9%       52.1%
M2 / M3 demand              132,651 /   151,105 /
                            281,550     301,899
wire after routing          480 mm      508 mm
vias                        707,759     706,866
==========================  ==========  ==========

The wider spread costs 6% more wire and 572 more cells at global route. The
hold repair after the tree accounts for 516 of them (4,975 hold buffers
against r09's 4,459, whose tree r10 used), while the tree itself has 23 buffers
fewer (2,028 against 2,051).

Detailed route
--------------

Per iteration, with the router's own CPU and elapsed times at 12 threads:

=========  ==========  =========  =========  ==========  =========  =========
iteration  r10 viol.   r10 CPU    r10 wall   r13 viol.   r13 CPU    r13 wall
=========  ==========  =========  =========  ==========  =========  =========
0          20,962      7:06:04    0:42:10    19,434      5:06:11    0:27:11
1          2,272       10:35:12   0:58:58    1,799       8:28:58    0:44:44
2          1,312       6:45:40    0:36:00    914         4:37:35    0:24:38
3          39          2:43:48    0:14:56    17          2:07:00    0:12:12
4 to 6     1, 1, 0     1:03:47    0:12:13    0          0:03:58    0:01:27
total      0           28:14:38   2:44:24    0          20:23:47   1:50:17
=========  ==========  =========  =========  ==========  =========  =========

The stage took 7,056 s and 28.5 GB, against 10,498 s in r10, and ended with no
violation after the fourth iteration. The router's CPU fell by 28% over the
whole stage. The second cause named in r10's record, the 2.64 million V1 cuts
of the rails, was not tested.
