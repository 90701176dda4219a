set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# GROUPS
foreach {clock registers} {clk core_registers hclk fabric_registers} {
  set $registers {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set $registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $spare_pattern $name]} {
    dict lappend groups [regsub {\.[^.]*$} $name ""] $inst
  }
}
set core_groups {}
set fabric_groups {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set fabric 0
  foreach inst [dict get $groups $group] {
    if {[dict exists $fabric_registers [$inst getName]]} {
      set fabric 1
    }
  }
  if {$fabric} {
    lappend fabric_groups $group
  } else {
    lappend core_groups $group
  }
}
puts "spares: [llength $core_groups] core groups, [llength $fabric_groups] fabric groups"

# ROW OCCUPANCY
# Only fixed cells count here. The spares are placed first and the logic is legalized around them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The group's cells go side by side in the free stretch of row nearest the target point.
proc place_group {group x y} {
  global groups rows taken site_width
  set cells [dict get $groups $group]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  foreach row $rows {
    lassign $row row_y row_left row_right orient
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set free_left $row_left
    set blocked [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach stretch [concat $blocked [list [list $row_right $row_right]]] {
      lassign $stretch stop next
      set free_right [expr {min($stop, $row_right)}]
      if {$free_right - $free_left >= $width} {
        set left [expr {int(min(max($x - $width / 2, $free_left), $free_right - $width))}]
        set left [expr {$row_left + ($left - $row_left + $site_width - 1) / $site_width * $site_width}]
        if {$left + $width <= $free_right} {
          set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_y $left $orient]
          }
        }
      }
      set free_left [expr {max($free_left, $next)}]
    }
  }
  lassign $best distance row_y left orient
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  dict lappend taken $row_y [list [expr {$left - $width}] $left]
}

proc anchor_of {pattern registers} {
  set anchors {}
  foreach name [dict keys $registers] {
    if {[string match $pattern $name]} {
      lappend anchors [[ord::get_db_block] findInst $name]
    }
  }
  if {$anchors eq ""} {
    error "no register of the domain matches the spare anchor $pattern"
  }
  centroid $anchors
}

# CORE GROUPS
# One group by the issue register, the rest on an even grid over the whole core
place_group [lindex $core_groups 0] {*}[anchor_of $spare_issue_anchor $core_registers]
set grid_groups [lrange $core_groups 1 end]
set left [$core xMin]
set bottom [$core yMin]
set width [$core dx]
set height [$core dy]
set count [llength $grid_groups]
set grid_rows [expr {max(1, round(sqrt(double($count) * $height / $width)))}]
set next 0
for {set row 0} {$row < $grid_rows} {incr row} {
  set in_row [expr {($row + 1) * $count / $grid_rows - $row * $count / $grid_rows}]
  set y [expr {$bottom + ($row + 0.5) * $height / $grid_rows}]
  for {set column 0} {$column < $in_row} {incr column} {
    set x [expr {$left + ($column + 0.5) * $width / $in_row}]
    place_group [lindex $grid_groups $next] $x $y
    incr next
  }
}

# FABRIC GROUPS
# One group by the status register, the rest in a ring around the fabric registers
place_group [lindex $fabric_groups 0] {*}[anchor_of $spare_status_anchor $fabric_registers]
set fabric_logic {}
foreach name [dict keys $fabric_registers] {
  if {![string match $spare_pattern $name]} {
    lappend fabric_logic [$block findInst $name]
  }
}
lassign [centroid $fabric_logic] centre_x centre_y
set radius 0.0
foreach inst $fabric_logic {
  lassign [centroid [list $inst]] x y
  set radius [expr {$radius + hypot($x - $centre_x, $y - $centre_y) / [llength $fabric_logic]}]
}
set ring [lrange $fabric_groups 1 end]
foreach group $ring {
  set angle [expr {2 * acos(-1) * [lsearch -exact $ring $group] / [llength $ring]}]
  set x [expr {min(max($centre_x + $radius * cos($angle), $left), $left + $width)}]
  set y [expr {min(max($centre_y + $radius * sin($angle), $bottom), $bottom + $height)}]
  place_group $group $x $y
}

# TIES AND KEEPS
# Every tied input gets a tie cell of its own beside it, so a respin can lift one input at a time.
# The gates are kept, but the flops stay free for the clock tree builder.
set tie_cells {}
foreach cell [get_cells -filter "ref_name =~ TIE*" *] {
  dict set tie_cells [get_property $cell ref_name] 1
}
foreach tie [dict keys $tie_cells] {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie/*]
}
foreach group [concat $core_groups $fabric_groups] {
  foreach inst [dict get $groups $group] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}
