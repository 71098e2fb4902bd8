# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Scan shift: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset pins drive the resets directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: both resets are held inactive while the chains shift, or the flops would
# clear between shift edges (integration notes, Test). Reset timing is judged in
# func, where the pins are asynchronous inputs released through the synchronizers.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# CLK PORTS
# The reset pins are held by case analysis above; their budgets stand for completeness.
set clk_inputs [get_ports {in_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -max 3000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 3000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# PCLK PORTS
set pclk_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] presetn scan_in[8]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$pclk_edge -max 3000 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0 $pclk_inputs
set_output_delay {*}$pclk_edge -max 3000 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0 $pclk_outputs
set_input_delay {*}$pclk_edge -max 3000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$pclk_edge -min 0 -add_delay [get_ports {scan_en test_mode}]

# CLOCK DOMAIN CROSSINGS
# Every chain stays in one clock domain, but the functional crossings between the
# asynchronous clocks remain in the netlist. They keep the functional bound of one
# clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same reason: asynchronous crossing, pclk to clk.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same reason, pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
