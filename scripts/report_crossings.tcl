source flow/settings.tcl

set layout [env_or VLU_REPORT_LAYOUT $layout_dir/6_final.odb]
set spef $::env(VLU_REPORT_SPEF)
set report $::env(VLU_REPORT_FILE)

# FUNCTIONAL MODE AT SS
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# WORST CROSSING PATHS
# Every path between clk and hclk is bounded by set_max_delay, so each report names the bound that
# the constraints give it. The Gray-coded counters come first, then the worst paths of each
# direction.
set gray [get_cells -hierarchical {u_config.*_gray*}]
if {[llength $gray] == 0} {
  error "no Gray-coded counter register found"
}
file delete $report
report_checks -from $gray -path_delay max -group_path_count 3 -digits 1 -format full_clock_expanded >> $report
foreach {from to} {clk hclk hclk clk} {
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 3 \
    -digits 1 -format end >> $report
}
puts "crossing paths at SS written to $report"
