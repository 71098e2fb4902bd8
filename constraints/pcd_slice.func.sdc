# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Functional mode: scan shift is off, so the scan flops take D and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets, not the pins.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 20 [get_ports out_*]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# INGRESS AND EGRESS (clk)
set_input_delay {*}$clk_edge -max 376 [get_ports in_*]
set_input_delay {*}$clk_edge -min 0 [get_ports in_*]
set_output_delay {*}$clk_edge -max 470 [get_ports out_*]
set_output_delay {*}$clk_edge -min 0 [get_ports out_*]

# APB (pclk)
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 2000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 2000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# RESETS
set_input_delay {*}$clk_edge -max 376 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge -max 376 [get_ports presetn]
set_input_delay {*}$pclk_edge -min 0 [get_ports presetn]

# The reset pins assert asynchronously into the clear pins of the reset synchronizers.
# Their paths keep a bound of one clk period, and removal is not checked at the pins,
# since release is retimed by the synchronizer's two flops.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Same reason: asynchronous reset pins, released through the synchronizers.
set_false_path -hold -from [get_ports {rst_n presetn}]

# TEST PORTS
# Chains 0 to 7 shift on clk and chain 8 on pclk. scan_en and test_mode reach both domains.
set_input_delay {*}$clk_edge -max 376 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$pclk_edge -max 376 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$clk_edge -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$pclk_edge -max 470 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$clk_edge -max 376 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_edge -max 376 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_edge -min 0 -add_delay [get_ports {scan_en test_mode}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Only synchronized signals cross (configuration and
# counter handshakes, reset states), so every crossing keeps a bound of one clk period
# to limit skew between the bits of a handshake.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same reason: asynchronous crossing, pclk to clk.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks. The synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same reason, pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
