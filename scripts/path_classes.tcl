# Timing and static IR drop of a placed database under a grade's constraints and settings, for the
# first run record of a speed grade: every setup endpoint within the slack window at SS and every
# hold endpoint within it at FF, each as one summary line, and the drop estimate of each rail.
# The clocks are ideal, since the placed database has no tree.
source flow/settings.tcl
set layout [env_or VLU_CLASSES_LAYOUT $layout_dir/3_place.odb]
set out_dir [env_or VLU_CLASSES_DIR $report_dir]
set window [env_or VLU_CLASSES_WINDOW 200]
file mkdir $out_dir

load_corners $layout
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -format summary > $out_dir/setup_summary.rpt
report_checks -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -format summary > $out_dir/hold_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > $out_dir/setup_paths.rpt
puts "setup (SS):"
report_worst_slack -max
report_tns -max
puts "hold (FF):"
report_worst_slack -min

# STATIC IR DROP ESTIMATE
# As at placement in the flow: inputs toggle at 0.2 a cycle, each memory draws the grade's power, and
# the top straps feed the grid.
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
report_power -scene slow > $out_dir/power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $out_dir/ir_$net.csv
}
