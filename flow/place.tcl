source flow/settings.tcl
source flow/scan.tcl
load_stage $layout_dir/2_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The enable stays free while cells are placed and repaired, so that it gets a buffer tree and the
# shift paths are timed. Functional mode holds it again for the reports.
unset_case_analysis [get_ports $scan_enable]

# FIRST PLACEMENT
global_placement -density $place_density

# SPARES AND SCAN CHAINS
source flow/spares.tcl
stitch_scan_chains

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_worst_slack -max
report_tns
report_design_area

# IR DROP ESTIMATE
# Each memory draws 2 mW as in the locked limits, and inputs toggle at 0.2 a cycle. The sign-off
# run takes the activity of the workload instead.
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
report_power > $report_dir/place_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $report_dir/place_ir_$net.csv
}

save_stage 3_place
write_verilog $layout_dir/3_place.v
