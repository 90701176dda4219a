# Global route of a placed database before the clock tree, to judge a floorplan: the router's
# per-layer usage and overflow go to the log, its overflowing gcells to a report, and the demand and
# capacity of every gcell on each routing layer to usage.csv for the congestion map.
source flow/settings.tcl

set layout [env_or VLU_GATE_LAYOUT $layout_dir/3_place.odb]
set gate_dir [env_or VLU_GATE_DIR $layout_dir/gate]
file mkdir $gate_dir
set report_dir $gate_dir
load_corners $layout
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The line banks' pin columns keep M5 blocked as in the routing stage.
set m5 [$tech findLayer M5]
set reach [ord::microns_to_dbu $pin_edge_reach]
set cover [ord::microns_to_dbu $pin_edge_cover]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_edge_macros} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $cover}] [$box yMin] \
      [expr {[$box xMax] + $reach}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $reach}] [$box yMin] \
      [expr {[$box xMin] + $cover}] [$box yMax]
  }
}

global_route -congestion_report_file $gate_dir/congestion.rpt -verbose -allow_congestion

# ROUTING GRID
# The gcell edges, each routing layer's tracks, the boxes that take a layer away (memories on M1 to
# M4, obstructions, and the supply rails and straps) and every signal net's route guides go to
# grid.txt, from which the congestion map counts demand and capacity by gcell.
set grid [$block getGCellGrid]
set sink [open $gate_dir/grid.txt w]
puts $sink "units [$block getDbUnitsPerMicron]"
puts $sink "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $sink "adjustment $routing_adjustment"
puts $sink "gcells_x [$grid getGridX]"
puts $sink "gcells_y [$grid getGridY]"
lassign [split $signal_layers -] low_layer high_layer
for {set level [[$tech findLayer $low_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $high_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set tracks [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    puts $sink "tracks [$layer getName] H [$tracks getGridY]"
  } else {
    puts $sink "tracks [$layer getName] V [$tracks getGridX]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach name {M1 M2 M3 M4} {
      puts $sink "block $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $sink "block [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $sink "block [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $sink "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $sink
puts "wrote $gate_dir/grid.txt: $guides route guides"
if {$guides == 0} {
  error "the global route left no route guides in the database"
}

# Placed timing on the global routes, setup at SS and hold at FF with ideal clocks, for the run record
estimate_parasitics -global_routing
report_stage gate
