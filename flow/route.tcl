source flow/settings.tcl
set ::clock_tree_built 1
load_corners $layout_dir/4_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
unset_case_analysis [get_ports $scan_enable]
set block [ord::get_db_block]

# LINE BANK PIN EDGES
# The pins of these memories stand three M4 tracks apart. The router reached them by vias, whose M5
# landings then collided along the pin column, and detailed routing stopped with 2,800 violations
# there. M5 is blocked over the pin column and a short reach outside it, so that every pin is left
# on M4. A block over the whole halo took the vertical M5 tracks beside the column, and the larger
# netlist then left 312 violations there.
set m5 [[[ord::get_db] getTech] findLayer M5]
set reach [ord::microns_to_dbu $pin_edge_reach]
set cover [ord::microns_to_dbu $pin_edge_cover]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_edge_macros} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x0 [expr {[$box xMax] - $cover}]
    set x1 [expr {[$box xMax] + $reach}]
  } else {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMin] + $cover}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
unset_case_analysis [get_ports $scan_enable]
report_stage global_before_repair

# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
report_stage global
write_db $layout_dir/5_1_global.odb

# Detailed routing is the longest step, so it starts only from a layout that nearly meets setup.
set worst [sta::worst_slack -max]
if {$worst < -$route_slack_floor} {
  error [format "setup misses by %.1f ps on the global routes, more than %d" [expr {-$worst}] \
    $route_slack_floor]
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so a finding here is
# cured with bridges alone.
if {[check_antennas -report_file $report_dir/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $report_dir/antenna_route.rpt

# A layout that the router left with violations stops here, saved under another name for study.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $layout_dir/5_route_unclosed.odb
  error "detailed routing left $violations violations, listed in $report_dir/route_drc.rpt"
}

# The router's patches are lost once parasitics are extracted, so the layout is saved first.
save_stage 5_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
report_stage route
