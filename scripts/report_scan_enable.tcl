source flow/settings.tcl

set corner [env_or VLU_REPORT_CORNER slow]
set layout [env_or VLU_REPORT_LAYOUT $layout_dir/6_final.odb]
set spef $::env(VLU_REPORT_SPEF)
set report $::env(VLU_REPORT_FILE)

# SHIFT MODE AT ONE CORNER
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/vlu_shift.sdc

# WORST PATHS FROM SCAN_EN
# Setup and hold to the scan flops, then to the clock gates' test pins alone.
set gate_pins [get_pins *.u_icg/SE]
if {[llength $gate_pins] != 5} {
  error "[llength $gate_pins] clock-gate test pins found, not 5"
}
file delete $report
foreach delay {max min} {
  report_checks -from [get_ports scan_en] -path_delay $delay -fields {fanout slew} -digits 1 \
    -format full_clock_expanded >> $report
}
foreach delay {max min} {
  report_checks -from [get_ports scan_en] -to $gate_pins -path_delay $delay -digits 1 -format end >> $report
}
puts "scan_en paths at the $corner corner written to $report"
