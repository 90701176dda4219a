lassign $argv top out_dir
set sources [lrange $argv 2 end]
set_thread_count $env(THREADS)

# LIBRARIES
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}

# CELL CHOICE
# Layout swaps every flop for its scan twin, so flops without one are barred, and inferred flops are
# LVT. The weak xp and x1p sizes are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}
read_rtl -top $top {*}$sources
link_design $top

# KEPT CELLS
# The spares feed nothing until the respin. A clock gate whose enable folds to a constant would be
# dropped without its own dont_touch.
set_dont_touch [get_cells -hierarchical u_spare*]
set_dont_touch [get_cells -hierarchical *u_icg]

# CONSTRAINTS
# The functional constraints of the grade being built, named by VLU_SDC; those of 850 MHz by default
set sdc_file constraints/vlu_func.sdc
if {[info exists env(VLU_SDC)]} {
  set sdc_file $env(VLU_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# SUMMARY
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_percent [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "worst_slack_ps [format %.1f [worst_slack]]"
close $summary
