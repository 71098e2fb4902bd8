kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # M8 and M9 belong to the chip's grid

[power]
macro_mw.fakeram_256x64 = 2.0        # per SRAM macro, for the IR drop

[timing]
max_delay_ns = 0.941                 # longest bound on a crossing or an asynchronous input

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# CLOCKS, SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["in_*"]                      # ingress, west edge, the deinterleaver abuts
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["out_*"]                     # egress and status word, east edge, across a channel
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 20

[[timing.port]]
name = ["apb_*"]                     # APB4, south edge, on pclk
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]                         # clocks, resets and test ports
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY, FROM THE SUSTAINED RUN
[[goal]]
figure = "bench_frame_interval_cycles"   # FIGURE frame_interval_cycles
max = 2048

[[goal]]
figure = "bench_latency_cycles"          # FIGURE latency_cycles, first bit in to first bit out
max = 4102

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                  # core 155.90 x 196.02 um at 46% utilization, 2.16 um to the die edge
max = 32100
