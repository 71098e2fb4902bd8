# GLOBAL ROUTE
# M2 and M3 are derated hardest and M5 to M7 least. In r08, M2 and M3 held 35% and
# 40% of their tracks against 3% on M6 and 0.1% on M7, and 18,222 of the 21,309
# violations after the router's first pass lay on M2 and M3, mostly end-of-line rules
# at cell pins.
set route_adjustments {M2 0.60 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 100
set antenna_iterations 5
set grt_hold_margin 15                ;# ps, specification, Budgets

# DETAILED ROUTE
# The router runs alone on the machine's 15 cores. Its result repeats exactly only at
# the same thread count.
set route_end_iteration 64
set route_threads 12

# ECO ON THE ROUTED DATABASE
set eco_hold_margin 5
set eco_slew_margin 5
