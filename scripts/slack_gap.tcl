# The routed database timed in the flow twice: on the flow's own extraction, as the routing stage
# reports it, and on the parasitics of the sign-off run, with everything else the same. The difference
# between the two is what the extraction adds to the gap between the flow's slack and sign-off's; the
# rest lies in the sign-off timer itself. Setup at SS and hold at FF, with the constraints of the
# layout's settings.
source flow/settings.tcl

set layout [env_or VLU_GAP_LAYOUT $layout_dir/6_final.odb]
set spef_slow [env_or VLU_GAP_SPEF_SS ""]
set spef_fast [env_or VLU_GAP_SPEF_FF ""]
foreach spef [list $spef_slow $spef_fast] {
  if {$spef eq "" || ![file readable $spef]} {
    error "no readable sign-off parasitics: '$spef'"
  }
}
set ::clock_tree_built 1
load_corners $layout

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
puts "flow extraction setup (SS):"
report_worst_slack -max
puts "flow extraction hold (FF):"
report_worst_slack -min

read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
read_constraints
puts "sign-off parasitics setup (SS):"
report_worst_slack -max
puts "sign-off parasitics hold (FF):"
report_worst_slack -min
