source flow/settings.tcl

# Latest stage by default, so that a routed layout is judged on its extraction.
set layout [env_or VLU_CLOCK_LAYOUT ""]
if {$layout eq ""} {
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $layout_dir/$stage.odb]} {
      set layout $layout_dir/$stage.odb
      break
    }
  }
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  set source extraction
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
  set source "placement estimate"
}

# SINKS
# Every register clock pin of clk, and the clock pins of every memory, found by name in the
# libraries so that a memory cut off the tree still counts. Clock gates pass the clock on and are
# no sinks.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      lappend memory_pins [get_full_name $pin]
    }
  }
}

# ARRIVALS
# The rising edge of clk at each sink, early and late, with the constraints' derates. Insertion is
# the latest late arrival, and skew is that less the earliest early arrival, with no credit for a
# common path.
set late {}
set early {}
set unclocked {}
dict for {name pin} $sinks {
  set earliest [get_property $pin arrival_min_rise]
  set latest [get_property $pin arrival_max_rise]
  if {![string is double -strict $earliest] || ![string is double -strict $latest]
      || abs($latest) > 1e6 || abs($earliest) > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend late [list $latest $name]
  lappend early [list $earliest $name]
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
lassign [lindex $early 0] first first_name
lassign [lindex $late end] last last_name
set skew [expr {$last - $first}]

set memory_arrivals {}
foreach entry $late {
  lassign $entry time name
  if {$name in $memory_pins} {
    lappend memory_arrivals $time
  }
}

# VERDICTS
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

set examples [expr {$unclocked eq "" ? "" : " ([join [lrange $unclocked 0 2] {, }])"}]
verdict sinks [expr {$unclocked eq "" && $memory_pins ne ""}] \
  "[dict size $sinks] sinks of clk, [llength $memory_pins] of them memory clock pins,\
   [llength $unclocked] without a clock$examples"
verdict insertion [expr {$last <= $insertion_limit}] \
  [format "latest late arrival %.1f ps at %s (at most %d)" $last $last_name $insertion_limit]
verdict skew [expr {$skew <= $skew_limit}] \
  [format "%.1f ps from the earliest early arrival at %s to %s (at most %d)" $skew $first_name \
   $last_name $skew_limit]
if {$memory_arrivals ne ""} {
  set memory_arrivals [lsort -real $memory_arrivals]
  puts [format "memories, late: %.1f to %.1f ps" [lindex $memory_arrivals 0] \
    [lindex $memory_arrivals end]]
}
puts [format "clock tree: insertion %.1f ps, skew %.1f ps, %d sinks, SS with OCV derates, %s of %s" \
  $last $skew [llength $late] $source [file tail $layout]]
if {$failed} {
  exit 1
}
