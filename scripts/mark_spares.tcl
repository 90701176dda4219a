source flow/settings.tcl

set layout [env_or VLU_MARK_LAYOUT build/respin/6_final.odb]
set report [env_or VLU_MARK_REPORT build/respin/reports/respin_spares.rpt]
set out_dir [env_or VLU_MARK_DIR build/respin/picture]
file mkdir $out_dir
read_db $layout
set block [ord::get_db_block]

# MARKED CELLS
set source [open $report]
set names [regexp -all -inline {u_spare\S+} [read $source]]
close $source
if {$names eq ""} {
  error "no spare cell named in $report"
}
set kept {}
set boxes {}
foreach name $names {
  set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$inst eq "NULL"} {
    error "$name is not in $layout"
  }
  lappend boxes [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set masters [lmap load [$net getITerms] {[[$load getInst] getMaster] getName}]
    if {[lsearch -glob $masters TIE*] < 0} {
      dict set kept [$net getName] $net
    }
  }
}

# WIRES
# Only the wires of the marked cells' nets are kept, so that the picture shows what the respin routed.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kept [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# AREAS
# Marked cells within 30 um of each other share one picture, 10 um wider than them on every side.
set margin [ord::microns_to_dbu 10.0]
set reach [ord::microns_to_dbu 30.0]
set areas {}
foreach box $boxes {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set merged {}
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 - $ax1 < $reach && $ax0 - $x1 < $reach && $y0 - $ay1 < $reach && $ay0 - $y1 < $reach} {
      set x0 [expr {min($x0, $ax0)}]
      set y0 [expr {min($y0, $ay0)}]
      set x1 [expr {max($x1, $ax1)}]
      set y1 [expr {max($y1, $ay1)}]
    } else {
      lappend merged $area
    }
  }
  set areas [linsert $merged end [list $x0 $y0 $x1 $y1]]
}
set sink [open $out_dir/areas.txt w]
foreach area $areas {
  lassign $area x0 y0 x1 y1
  puts $sink [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [expr {$x0 - $margin}]] \
    [ord::dbu_to_microns [expr {$y0 - $margin}]] [ord::dbu_to_microns [expr {$x1 + $margin}]] \
    [ord::dbu_to_microns [expr {$y1 + $margin}]]]
}
close $sink
write_def $out_dir/marked.def
puts "[llength $names] cells, [dict size $kept] nets kept, [llength $areas] areas"
