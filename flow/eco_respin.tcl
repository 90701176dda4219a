source flow/settings.tcl
set respin_dir [env_or VLU_RESPIN_DIR build/respin]
set respin_rtl_dir [env_or VLU_RESPIN_RTL $respin_dir/rtl]
set report_dir $respin_dir/reports
file mkdir $report_dir
set spare_limit 30

set ::clock_tree_built 1
load_corners $layout_dir/6_final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

proc fail {message} {
  puts "ECO FAILED: $message"
  exit 1
}

# The database keeps the brackets of bus bits escaped.
proc plain {name} {
  string map {\\ ""} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc microns {a b} {
  ord::dbu_to_microns [expr {round(hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]
}

proc net_centre {net} {
  mean [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

# REGISTERS
# A register goes by its name in the RTL, without the suffix that synthesis gives it.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*$} [plain [$inst getName]] ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  dict get $::registers $name
}

# The kit's scan flops have QN alone, so a register's own net is the complement of its value.
proc complement {name} {
  set iterm [[register $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "register $name has no QN net"
  }
  $iterm getNet
}

# PLACEMENT BEFORE
# Cells go by their database id.
proc placement {} {
  set record {}
  foreach inst [$::block getInsts] {
    dict set record [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [plain [$inst getName]]]
  }
  return $record
}
set placement_before [placement]

# SPARE GROUPS
# Only groups on clk serve, and a cell is free while every input that it has is on a tie cell and
# its output drives nothing. The flop's clock and scan pins stay as they are.
set core_registers {}
foreach cell [all_registers -clock clk -cells] {
  dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set groups {}
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]
      && [regexp {^(.*)\.u_([a-z0-9]+)$} [plain [$inst getName]] -> group kind]} {
    dict set groups $group $kind $inst
  }
}
foreach group [dict keys $groups] {
  if {![dict exists $groups $group flop]
      || ![dict exists $core_registers [[dict get $groups $group flop] getName]]} {
    dict unset groups $group
  }
}
puts "respin: [dict size $groups] spare groups on clk"

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc free {inst} {
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {(!$flop || $pin eq "D") && ![tied $iterm]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && !$flop} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return 1
}

# The nearest free cell of the kind, counted against the limit before anything is changed.
set used {}
proc take {kind role target} {
  set best {}
  dict for {group cells} $::groups {
    if {![dict exists $cells $kind]} {
      continue
    }
    set inst [dict get $cells $kind]
    if {[lsearch -exact [lmap entry $::used {lindex $entry 1}] $inst] >= 0 || ![free $inst]} {
      continue
    }
    set distance [microns [centre $inst] $target]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind for $role"
  }
  lassign $best inst distance
  lappend ::used [list $role $inst $distance]
  if {[llength $::used] > $::spare_limit} {
    fail "the change needs more than $::spare_limit spare cells"
  }
  return $inst
}

# CHANGE 1: DEVICE HOLD
# Per slot: either = fault_recorded | cut_hold, blocked = !oldest_match | either,
# go = !head_device | !blocked, and every reader of burst_base takes burst_base & go instead. The
# AND goes by burst_base, and the first NAND by cut_hold, whose flop already drives a path of
# little slack.
set hold {}
foreach slot {0 1} {
  set base [find_net u_splitter.burst_base\[$slot\]]
  if {[llength [$base getBTerms]] > 0} {
    fail "burst_base\[$slot\] reaches a port"
  }
  dict set hold $slot base $base
  dict set hold $slot device [find_net u_splitter.head_device\[$slot\]]
  dict set hold $slot oldest_n [complement u_splitter.oldest_match\[$slot\]]
  dict set hold $slot recorded_n [complement u_splitter.fault_recorded\[$slot\]]
  dict set hold $slot cut_n [complement u_splitter.cut_hold\[$slot\]]
  dict set hold $slot target [net_centre $base]
  dict set hold $slot cut_at [centre [register u_splitter.cut_hold\[$slot\]]]
}
foreach slot {0 1} {
  dict set hold $slot allowed [take and "slot $slot burst_allowed" [dict get $hold $slot target]]
}
foreach slot {0 1} {
  dict set hold $slot either [take nand "slot $slot fault or cut" [dict get $hold $slot cut_at]]
}
foreach slot {0 1} {
  dict set hold $slot go [take nand "slot $slot go" [dict get $hold $slot target]]
  dict set hold $slot blocked [take or "slot $slot blocked" [dict get $hold $slot target]]
}

# CHANGE 2: FQ_FULL
# The flag lives in a spare flop by the error logic, and takes
# next = !core_reset & (filled | flag & !clear). The snapshot's bit 2 today takes Q & !load, so it
# gets an OR with flag & load. The patched RTL names the spare group whose flop holds the flag, so
# that the flop keeps its name, and the group taken here must be that one.
set source [open $respin_rtl_dir/vlu.sv]
set text [read $source]
close $source
if {![regexp {\.FLAG_GROUP\s*\(\s*(\d+)\s*\)} $text -> flag_group]} {
  fail "the patched RTL names no spare group for the FQ_FULL flag"
}
set flag_name "u_spare_core.g_group\[$flag_group\].u_flop"

set filled_n [complement u_fault_rings.ring_filled]
set clear_n [complement u_config.error_clear\[2\]]
set snapshot [register u_config.snapshot_error\[2\]]
set snapshot_q [[$snapshot findITerm D] getNet]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gate [driver $snapshot_q]
set load_n {}
set held {}
if {$gate ne "" && [string match AND2* [[$gate getMaster] getName]]} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set source [driver $net]
    if {$source ne "" && [string match INV* [[$source getMaster] getName]]
        && [[$source findITerm A] getNet] eq [complement u_config.snapshot_error\[2\]]} {
      set held $net
    } else {
      set load_n $net
    }
  }
}
if {$held eq "" || $load_n eq ""} {
  fail "the input of snapshot_error\[2\] is not the AND of its own value and the inverse of the load"
}

set sources [lmap name {u_fault_rings.ring_filled u_config.error_clear[2] u_config.snapshot_error[2]} {centre [register $name]}]
set flag [take flop "FQ_FULL flag" [mean $sources]]
set flag_at [centre $flag]
set flag_inv [take inv "flag" $flag_at]
set flag_keep [take nand "!(flag & !clear)" $flag_at]
set flag_next [take and "!next" $flag_at]
set flag_reset [take nor "next & !core_reset" $flag_at]
set snapshot_at [centre $snapshot]
set snapshot_select [take nor "flag & load" $snapshot_at]
set snapshot_merge [take or "snapshot bit 2" $snapshot_at]

# The flag's reset comes from the nearest copy of the synchronized core reset, through buffers or
# pairs of inverters, that reaches no port.
set copies [list [list [complement u_core_reset_sync.rst_n_out] 1]]
for {set index 0} {$index < [llength $copies]} {incr index} {
  lassign [lindex $copies $index] net same
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $cell -> kind]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend copies [list $next [expr {$kind eq "BUF" ? $same : !$same}]]
      }
    }
  }
}
set reset {}
foreach copy $copies {
  lassign $copy net same
  if {!$same || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set distance [microns [centre [$iterm getInst]] [centre $flag_reset]]
    if {$reset eq "" || $distance < [lindex $reset 1]} {
      set reset [list $net $distance]
    }
  }
}
lassign $reset reset_net reset_distance
puts "respin: core reset taken from [$reset_net getName], [format %.1f $reset_distance] um from the flag's reset gate"

# SPARE REPORT
set report [open $report_dir/respin_spares.rpt w]
puts $report [format "%-24s %-40s %-22s %s" Role Instance Cell "Distance um"]
foreach entry $used {
  lassign $entry role inst distance
  puts $report [format "%-24s %-40s %-22s %.1f" $role [plain [$inst getName]] [[$inst getMaster] getName] $distance]
}
puts $report "[llength $used] spare cells of $spare_limit"
close $report
puts "respin: [llength $used] spare cells of $spare_limit"

# TIMING BEFORE
proc worst {delay scene args} {
  set slack 1.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    set slack [expr {min($slack, [$path slack])}]
  }
  expr {$slack * 1e12}
}

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
set timing $report_dir/respin_timing.rpt
close [open $timing w]
set before {}
dict set before setup [worst max slow]
dict set before hold [worst min fast]
foreach slot {0 1} {
  set through [get_nets [[dict get $hold $slot base] getName]]
  dict set before setup_$slot [worst max slow -through $through]
  dict set before hold_$slot [worst min fast -through $through]
}
foreach slot {0 1} {
  set through [get_nets [[dict get $hold $slot base] getName]]
  report_checks -path_delay max -scenes slow -through $through -format full >> $timing
  report_checks -path_delay min -scenes fast -through $through -format full >> $timing
}

# The base's own router violations, to hold the respin's against
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $report_dir/base_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 0
dict set before violations [detailed_route_num_drvs]

# EDITS
# The spares are kept from repair, so their flag is lifted for each change of a pin. Every net
# whose pins change loses its wire, the tie nets of the lifted inputs included.
global_route -start_incremental
set touched {}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getId] $old
  }
  $iterm connect $net
  dict set ::touched [$net getId] $net
  $inst setDoNotTouch $keep
}

proc output {inst} {
  set iterm [$inst findITerm Y]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[plain [$inst getName]]_y"]
  }
  $iterm getNet
}

foreach slot {0 1} {
  dict with hold $slot {
    foreach iterm [$base getITerms] {
      if {[$iterm isInputSignal]} {
        attach [$iterm getInst] [[$iterm getMTerm] getName] [output $allowed]
      }
    }
    attach $either A $recorded_n
    attach $either B $cut_n
    attach $blocked A $oldest_n
    attach $blocked B [output $either]
    attach $go A $device
    attach $go B [output $blocked]
    attach $allowed A $base
    attach $allowed B [output $go]
  }
}

set flag_n [[$flag findITerm QN] getNet]
attach $flag_inv A $flag_n
attach $flag_keep A [output $flag_inv]
attach $flag_keep B $clear_n
attach $flag_next A $filled_n
attach $flag_next B [output $flag_keep]
attach $flag_reset A $reset_net
attach $flag_reset B [output $flag_next]
attach $flag D [output $flag_reset]
attach $snapshot_select A $flag_n
attach $snapshot_select B $load_n
attach $snapshot_merge A $snapshot_q
attach $snapshot_merge B [output $snapshot_select]
attach $snapshot D [output $snapshot_merge]

# The flop must be the one that the patched RTL names, or the proof and sign-off would pair it
# with a tied spare.
if {[plain [$flag getName]] ne $flag_name} {
  fail "the nearest free flop is [plain [$flag getName]], but the patched RTL holds the flag in $flag_name"
}

dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "respin: [dict size $touched] nets lose their wires"

# ROUTING
# Detailed routing only joins the changed nets around the wires that stand. The kit has no antenna
# rules, and the router's antenna cure could add cells, so it is left out.
global_route -end_incremental
detailed_route -output_drc $report_dir/respin_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_end_iteration -skip_antennas -verbose 1
set after {}
dict set after violations [detailed_route_num_drvs]

# PLACEMENT AFTER
check_placement -verbose
set placement_after [placement]
set changes {}
dict for {id entry} $placement_before {
  if {![dict exists $placement_after $id]} {
    lappend changes "removed [lindex $entry end]"
  } elseif {[lrange [dict get $placement_after $id] 0 end-1] ne [lrange $entry 0 end-1]} {
    lappend changes "moved or resized [lindex $entry end]"
  }
}
dict for {id entry} $placement_after {
  if {![dict exists $placement_before $id]} {
    lappend changes "added [lindex $entry end]"
  }
}
if {[llength $changes] > 0} {
  puts [join [lrange $changes 0 19] \n]
  fail "[llength $changes] cells were added, removed, moved or resized"
}
puts "respin: no cell added, removed, moved or resized"

# RESULT
write_db $respin_dir/6_final.odb
write_def $respin_dir/6_final.def
write_verilog $respin_dir/6_final.v

# GDS
# As in the finish stage, the merge reads the LEFs from a technology file of its own.
set technology [open $platform_dir/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set macro_lefs [lmap macro $macro_cells {string cat $platform_dir/lef/$macro.lef}]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $text $entries text
set technology_file $respin_dir/klayout.lyt
set technology [open $technology_file w]
puts -nonewline $technology $text
close $technology

set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=[$block getName] \
  -rd in_def=$respin_dir/6_final.def -rd in_files=[join $cell_gds " "] -rd seal_file= \
  -rd out_file=$respin_dir/6_final.gds -rd tech_file=$technology_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# TIMING AFTER
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
dict set after setup [worst max slow]
dict set after hold [worst min fast]
foreach slot {0 1} {
  set through [get_pins [[dict get $hold $slot allowed] getName]/Y]
  dict set after setup_$slot [worst max slow -through $through]
  dict set after hold_$slot [worst min fast -through $through]
}
foreach slot {0 1} {
  set through [get_pins [[dict get $hold $slot allowed] getName]/Y]
  report_checks -path_delay max -scenes slow -through $through -format full -fields {capacitance slew} >> $timing
  report_checks -path_delay min -scenes fast -through $through -format full >> $timing
}
foreach inst [list $flag $snapshot] {
  set to [get_pins [$inst getName]/D]
  report_checks -path_delay max -scenes slow -to $to -format full -fields {capacitance slew} >> $timing
  report_checks -path_delay min -scenes fast -to $to -format full >> $timing
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing
report_checks -path_delay max -scenes slow -format full -fields {capacitance slew net} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# SUMMARY
set summary [open $report_dir/respin_summary.rpt w]
puts $summary [format "%-36s %10s %10s" Figure Base Respin]
foreach {key label} {setup "Worst setup, SS, ps" hold "Worst hold, FF, ps" setup_0 "Setup via burst_base[0], SS, ps"
  hold_0 "Hold via burst_base[0], FF, ps" setup_1 "Setup via burst_base[1], SS, ps"
  hold_1 "Hold via burst_base[1], FF, ps"} {
  puts $summary [format "%-36s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary [format "%-36s %10d %10d" "Router violations" [dict get $before violations] [dict get $after violations]]
puts $summary [format "%-36s %10s %10d" "Spare cells used" "" [llength $used]]
close $summary
puts [exec cat $report_dir/respin_summary.rpt]
