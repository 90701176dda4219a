# Shift-mode constraints of the 950 MHz grade vlu_950 (Specification, Faster speed grade). Shift keeps
# its 10 ns clocks and 2 ns scan budgets; the core reset and the crossings take the grade's core
# period, 1.052 ns, as in functional mode (design review V1).

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have typical views only, so their delays are derated twice as far.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CLK: SCAN AND CORE PORTS
# Chains 0 to 14 hold the core registers. The functional ports keep the tester's budget as well, so that
# no path is left untimed while shifting. scan_en has no case analysis here, because the tester switches
# it between shift and capture: its network to every scan mux and clock-gate test pin is timed with the
# same budget, and capture paths are timed beside shift paths.
set core_ports {dispatch_* index_* rf_* req_* line_* xlat_* commit_* fault_* scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_in [get_ports -filter "direction == input" $core_ports]
set core_out [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# HCLK: SCAN AND AHB-LITE
# Chain 15 holds the fabric registers.
set fabric_ports {ahb_* scan_in[15] scan_out[15]}
set fabric_in [get_ports -filter "direction == input" $fabric_ports]
set fabric_out [get_ports -filter "direction == output" $fabric_ports]
set_input_delay {*}$fabric -max 2000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# SCAN ENABLE ON BOTH CLOCKS
# scan_en also reaches chain 15 and the fabric's scan muxes, so it takes the fabric budget as well.
set_input_delay {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# Each chain's flops see scan_en against their own clock. Its launch against the other clock exists
# only because the port carries both budgets, so it is bounded by one shift period instead of the
# crossings' core period, without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# RESETS
# rst_n and hresetn are bounded as in functional mode, without an input delay or a hold check.
set_max_delay 1052 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# The clocks stay asynchronous while shifting, since no chain crosses between them. The crossings keep
# their functional bound, without a hold check.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
