# Functional constraints of the 950 MHz grade vlu_950 (Specification, Faster speed grade). They are
# those of the 850 MHz grade with the core clock at 1.052 ns: the core-clock port budgets keep their
# share of the period (x 1.052/1.176, rounded up to the picosecond: 475, 421 and 528 ps), and the
# core reset and the crossings are bounded to one core period, 1.052 ns (design review V1).

# CLOCKS
create_clock -name clk -period 1052 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Functional mode holds the scan muxes and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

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

# CLK: DISPATCH
set dispatch_in [get_ports -filter "direction == input" dispatch_*]
set_input_delay {*}$core -max 475 $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max 475 [get_ports dispatch_ready]
set_output_delay {*}$core -min 0 [get_ports dispatch_ready]

# CLK: INDEX READ PORT
set_input_delay {*}$core -max 475 [get_ports index_*]
set_input_delay {*}$core -min 0 [get_ports index_*]

# CLK: REGISTER-FILE WRITE
set_output_delay {*}$core -max 421 [get_ports rf_*]
set_output_delay {*}$core -min 0 [get_ports rf_*]

# CLK: L2 AND TLB REQUESTS
set request_out [get_ports -filter "direction == output" req_*]
set_output_delay {*}$core -max 528 $request_out
set_output_delay {*}$core -min 0 $request_out
set_input_delay {*}$core -max 475 [get_ports req_credit]
set_input_delay {*}$core -min 0 [get_ports req_credit]

# CLK: LINE RETURN
set_input_delay {*}$core -max 421 [get_ports line_*]
set_input_delay {*}$core -min 0 [get_ports line_*]

# CLK: TRANSLATION RESPONSE
set_input_delay {*}$core -max 475 [get_ports xlat_*]
set_input_delay {*}$core -min 0 [get_ports xlat_*]

# CLK: COMMIT
set commit_in [get_ports -filter "direction == input" commit_*]
set_input_delay {*}$core -max 475 $commit_in
set_input_delay {*}$core -min 0 $commit_in
set_output_delay {*}$core -max 475 [get_ports commit_busy]
set_output_delay {*}$core -min 0 [get_ports commit_busy]

# CLK: FAULT AND COMPLETION REPORT
set fault_out [get_ports -filter "direction == output" fault_*]
set_output_delay {*}$core -max 475 $fault_out
set_output_delay {*}$core -min 0 $fault_out
set_input_delay {*}$core -max 475 [get_ports fault_ready]
set_input_delay {*}$core -min 0 [get_ports fault_ready]

# CLK: SCAN
# Chain 15 holds the fabric registers and chains 0 to 14 the core registers. scan_en takes the core
# budget too, for the layout steps that lift its case analysis to buffer and time it.
set core_scan {scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" $core_scan]
set core_scan_out [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$core -max 475 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 475 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# HCLK: AHB-LITE
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# HCLK: SCAN
set_input_delay {*}$fabric -max 475 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 475 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and hresetn assert asynchronously and are released through their synchronizers, so they have no
# input delay. Each is bounded to its own domain's period instead, without a hold check.
set_max_delay 1052 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# clk and hclk are asynchronous, and every path between them ends in a synchronizer or in data that a
# handshake holds. Each direction is bounded to one core period, without a hold check. The Gray-coded
# counters step at most once a core cycle, so a bound longer than 1.052 ns would let an hclk sample
# read a code that the counter never held; the 1,176 ps of the 850 MHz grade is not carried over.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
