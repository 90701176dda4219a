source flow/settings.tcl
load_corners $layout_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches needs a buffer of its own for sign-off, and placement left 143 of them
# wired straight into logic. The buffers go in before the tree, so that repair sees them, and are
# kept from repair, which took out the one on hresetn.
buffer_ports -inputs -outputs
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set buffer [[lindex $pins 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
  }
}

# CENTRE OF THE SINKS
set sinks [all_registers -clock clk -clock_pins]
set x 0.0
set y 0.0
foreach pin $sinks {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre [list [ord::dbu_to_microns [expr {round($x / [llength $sinks])}]] \
  [ord::dbu_to_microns [expr {round($y / [llength $sinks])}]]]
puts "clk: [llength $sinks] sinks centred at $centre"

# MEMORY CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked well before the flops.
# Their clock pins come off the net now and get buffers on the register tree once it stands.
# Where the memory clocks are gated, each gate comes off instead, with the memory pins behind it.
set memory_clock_pins {}
set memory_gates {}
foreach pin [[$block findNet clk] getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_clock_pins $pin
    $pin disconnect
  } elseif {$memory_clock_gates && [string match ICG* [[$inst getMaster] getName]]} {
    set gated_pins {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend gated_pins $load
      }
    }
    if {$gated_pins ne ""} {
      dict set memory_gates [$inst getName] $gated_pins
      $pin disconnect
    }
  }
}
puts "[llength $memory_clock_pins] memory clock pins and [dict size $memory_gates] memory clock gates taken off clk"

# TRUNK
set net clk
set count 0
foreach point [concat $trunk_points [list $centre]] {
  set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location $point \
    -buffer_name clk_trunk_$count -net_name clk_trunk_$count]
  set net [[[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] getName]
  incr count
}
detailed_placement

# The tree builder moves buffers that it finds on a clock net, so the trunk is held where it stands.
foreach inst [$block getInsts] {
  if {[string match clk_trunk* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [$inst getName]]
  }
}

# TREES
clock_tree_synthesis -buf_list $tree_buffers -max_skew $tree_max_skew -apply_ndr none

# Nets of a clock from its port down, each with a flag for a leaf (one that reaches a sink) and one
# for a net behind a clock gate.
proc tree_nets_from {net} {
  set found {}
  set queue [list $net 0]
  while {$queue ne ""} {
    set queue [lassign $queue net gated]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} {
        set leaf 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {$gated || [string match ICG* $master]}]
        }
      }
    }
    lappend found [list $net $leaf $gated]
  }
  return $found
}

# MEMORIES ONTO THE TREE
# A memory clock pin loads as much as fifty flops, so a leaf net cannot take it. Each memory gets a
# buffer of its own beside its pins, driven from the net above the nearest leaf that no clock gate
# stands behind, so that it is clocked with the flops of that leaf.
proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_buffers {}
foreach entry [tree_nets_from [$block findNet clk]] {
  lassign $entry net leaf gated
  if {!$leaf || $gated} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend leaf_buffers [$pin getInst]
    }
  }
}

proc nearest_leaf {pin_x pin_y} {
  set nearest ""
  set distance Inf
  foreach buffer $::leaf_buffers {
    lassign [centre_of $buffer] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $buffer
    }
  }
  return $nearest
}

set memories {}
foreach pin $memory_clock_pins {
  dict lappend memories [[$pin getInst] getName] $pin
}
set count 0
dict for {name pins} $memories {
  lassign [centre_of [lindex $pins 0]] pin_x pin_y
  set nearest [nearest_leaf $pin_x $pin_y]
  set parent [[$nearest findITerm A] getNet]
  set loads {}
  foreach pin $pins {
    $pin connect $parent
    lappend loads [get_pins "[string map {[ \\[ ] \\]} $name]/[[$pin getMTerm] getName]"]
  }
  set macro [[$block findInst $name] getBBox]
  set side [expr {$pin_x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
  set x [expr {[ord::dbu_to_microns $pin_x] + $side * ($macro_halo + $memory_buffer_gap)}]
  set y [ord::dbu_to_microns $pin_y]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name clk_memory_$count -net_name clk_memory_$count
  puts [format "%s: %d clock pins under %s, beside %s" $name [llength $pins] [$parent getName] \
    [$nearest getName]]
  incr count
}

# MEMORY CLOCK GATES ONTO THE TREE
# A gate takes its clock where the memory's buffer would, stands in that buffer's place and drives
# the memory pin itself. The wrapper's gate is the kit's smallest, so it becomes the stronger SLVT
# gate of the settings, which passes the clock nearly as fast as a buffer.
proc tree_depth {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
      return $depth
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set gate_master [[ord::get_db] findMaster $memory_gate_cell]
set gate_depths {}
dict for {gate_name pins} $memory_gates {
  lassign [centre_of [lindex $pins 0]] pin_x pin_y
  set nearest [nearest_leaf $pin_x $pin_y]
  set parent [[$nearest findITerm A] getNet]
  set gate [$block findInst $gate_name]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $parent
  dict set gate_depths $gate_name [tree_depth $parent]
  set memory [[lindex $pins 0] getInst]
  set macro [$memory getBBox]
  set side [expr {$pin_x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
  set x [expr {[ord::dbu_to_microns $pin_x] + $side * ($macro_halo + $memory_buffer_gap)}]
  set y [ord::dbu_to_microns $pin_y]
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
  puts [format "%s: %d clock pins of %s behind it, under %s at depth %d, beside %s" $gate_name \
    [llength $pins] [$memory getName] [$parent getName] [dict get $gate_depths $gate_name] \
    [$nearest getName]]
}

# A memory whose nearest leaf hangs a level deeper than most arrives a level late, after every flop.
# Its gate moves up to the depth that most gates have.
set depths [dict values $gate_depths]
set usual_depth ""
set most 0
foreach depth [lsort -unique -integer $depths] {
  set times [llength [lsearch -all $depths $depth]]
  if {$times > $most} {
    set most $times
    set usual_depth $depth
  }
}
dict for {gate_name depth} $gate_depths {
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  set tap [$clock_pin getNet]
  for {} {$depth > $usual_depth} {incr depth -1} {
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  if {$tap ne [$clock_pin getNet]} {
    puts "$gate_name: up from [[$clock_pin getNet] getName] to [$tap getName]"
    $clock_pin disconnect
    $clock_pin connect $tap
  }
}
detailed_placement

# TIMING REPAIR
# With the tree in place the port budgets follow its mean arrival. The scan enable stays free, so
# that hold is repaired on the shift paths as well.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
report_stage cts_before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# CLOCK ROUTING RULE
# The trunk and every tree net above the leaves keep double spacing.
create_ndr -name $clock_rule -spacing $clock_rule_spacing
foreach port {clk hclk} {
  set ruled 0
  set leaves 0
  foreach entry [tree_nets_from [$block findNet $port]] {
    lassign $entry net leaf
    if {$leaf} {
      incr leaves
    } else {
      assign_ndr -ndr $clock_rule -net [$net getName]
      incr ruled
    }
  }
  puts "$port: $ruled nets under $clock_rule, $leaves leaf nets"
}

# REPORTS
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
report_stage cts
save_stage 4_cts
