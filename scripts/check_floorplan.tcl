source flow/settings.tcl

set layout [env_or VLU_CHECK_LAYOUT $layout_dir/3_place.odb]
set stage [env_or VLU_CHECK_STAGE placed]
set figures_file [env_or VLU_CHECK_FIGURES ""]
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout
read_sdc $sdc_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc examples {items} {
  if {$items eq ""} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }])"
}

proc microns {dbu} {
  ord::dbu_to_microns [expr {round($dbu)}]
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}
}

set halo [ord::microns_to_dbu $macro_halo]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    lappend cells $inst
  }
}

# OUTLINE
# The core is the frozen one, 1.5 times taller than wide, read from the rows of the database.
set row_boxes [lmap row [$block getRows] {box_of $row}]
set core_w [microns [expr {[tcl::mathfunc::max {*}[lmap b $row_boxes {lindex $b 2}]]
                            - [tcl::mathfunc::min {*}[lmap b $row_boxes {lindex $b 0}]]}]]
set core_h [microns [expr {[tcl::mathfunc::max {*}[lmap b $row_boxes {lindex $b 3}]]
                            - [tcl::mathfunc::min {*}[lmap b $row_boxes {lindex $b 1}]]}]]
set aspect [expr {$core_h / $core_w}]
verdict outline [expr {abs($core_w - $core_width) < 0.01 && abs($core_h - $core_height) < 0.01
                       && abs($aspect - 1.5) <= 0.01}] \
  [format "core %.3f x %.3f um, aspect %.3f (frozen %.3f x %.3f um, aspect 1.5 within 0.01)" \
    $core_w $core_h $aspect $core_width $core_height]

# SLOT
# A derivative that takes a slot in the chip floorplan must fit it in width, in height and in area.
if {[info exists slot]} {
  set die_w [microns [$die dx]]
  set die_h [microns [$die dy]]
  set die_area [expr {$die_w * $die_h}]
  verdict slot [expr {$die_w <= [dict get $slot width] + 1e-6 && $die_h <= [dict get $slot height] + 1e-6
                      && $die_area <= [dict get $slot area] + 1e-6}] \
    [format "die %.3f x %.3f um, %.1f um2 (slot %.3f x %.3f um, at most %.1f um2)" $die_w $die_h $die_area \
      [dict get $slot width] [dict get $slot height] [dict get $slot area]]
}

# UTILIZATION
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {[info exists utilization_bars]} {
  # A grade in the fixed outline holds bars on the placed and the final utilization instead of the
  # target. The final database reads its placed figure from the placed check's figures file.
  set placed_bar [dict get $utilization_bars placed]
  set final_bar [dict get $utilization_bars final]
  if {$stage eq "placed"} {
    verdict utilization [expr {$utilization <= $placed_bar}] \
      [format "%.1f%% of the core placed (at most %.1f%%, %d cells and %d macros)" \
        $utilization $placed_bar [llength $cells] [llength $macros]]
  } else {
    set reference {}
    if {[file readable $figures_file]} {
      set source [open $figures_file]
      set reference [read $source]
      close $source
    }
    set area_um2 [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
    if {[dict exists $reference placed_utilization]} {
      set placed [dict get $reference placed_utilization]
      verdict utilization [expr {$utilization <= $final_bar && $placed <= $placed_bar}] \
        [format "%.1f%% of the core final (at most %.1f%%, %.2f um2 of cells and macros), placed %.1f%% (at most %.1f%%)" \
          $utilization $final_bar $area_um2 $placed $placed_bar]
    } else {
      verdict utilization 0 "no placed utilization in the figures file '$figures_file'"
    }
  }
} elseif {$stage eq "placed"} {
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core (target %.1f%%, %d cells and %d macros)" \
      $utilization $utilization_target [llength $cells] [llength $macros]]
} else {
  # The target holds for the placed database, whose check writes its figure. A final database carries
  # the clock tree and the repair buffers as well, and a later stepping's must hold exactly the cell
  # area of the base's final database.
  set reference {}
  if {[file readable $figures_file]} {
    set source [open $figures_file]
    set reference [read $source]
    close $source
  }
  set area_um2 [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[dict exists $reference placed_utilization]} {
    set placed [dict get $reference placed_utilization]
    set same 1
    set base_text ""
    if {[dict exists $reference final_area_um2]} {
      set same [expr {abs($area_um2 - [dict get $reference final_area_um2]) < 0.01}]
      set base_text [format ", base final %.2f um2" [dict get $reference final_area_um2]]
    }
    verdict utilization [expr {abs($placed - $utilization_target) <= $utilization_tolerance && $same}] \
      [format "%.1f%% of the core on the final database (%.2f um2 of cells and macros%s), placed %.1f%% (target %.1f%%)" \
        $utilization $area_um2 $base_text $placed $utilization_target]
  } else {
    verdict utilization 0 "no placed utilization in the figures file '$figures_file'"
  }
}

# MACROS
set wrong {}
set outside {}
foreach inst $macros {
  set expected ""
  foreach {pattern orientation} $macro_orientation {
    if {$expected eq "" && [string match $pattern [$inst getName]]} {
      set expected $orientation
    }
  }
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] [$inst getOrient] not $expected"
  }
  lassign [box_of $inst] x0 y0 x1 y1
  if {![$inst isFixed] || $x0 < [$core xMin] || $y0 < [$core yMin]
      || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict macros [expr {[llength $macros] == 16 && $wrong eq "" && $outside eq ""}] \
  "[llength $macros] macros, [llength $wrong] in the wrong orientation[examples $wrong],\
   [llength $outside] loose or outside the core[examples $outside]"

# KEEP-OUTS
# Every macro keeps its halo free of cells, and a soft blockage on its pin edge that placement left
# mostly empty for the hold buffers.
set strips {}
set missing {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set strip {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    lassign [box_of $blockage] bx0 by0 bx1 by1
    set edge [expr {$pins_east ? $bx0 - $x1 : $x0 - $bx1}]
    if {abs($edge - $halo) <= 1 && $by0 <= $y0 && $by1 >= $y1
        && $bx1 - $bx0 >= [ord::microns_to_dbu $hold_strip_least]} {
      set strip [list $bx0 $by0 $bx1 $by1]
    }
  }
  if {$strip eq ""} {
    lappend missing [$inst getName]
  } else {
    dict set strips [$inst getName] $strip
  }
}
set halo_boxes {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
    [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set in_halo {}
set strip_use {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set box [box_of $inst]
  foreach zone $halo_boxes {
    if {[overlap $box $zone] > 0} {
      lappend in_halo [$inst getName]
    }
  }
  if {[$inst isFixed] || [string match *TIE* [$master getType]]} {
    continue
  }
  dict for {name strip} $strips {
    set used [overlap $box $strip]
    if {$used > 0} {
      dict incr strip_use $name $used
    }
  }
}
set fullest 0.0
set fullest_name ""
dict for {name strip} $strips {
  set used 0.0
  if {[dict exists $strip_use $name]} {
    set used [expr {double([dict get $strip_use $name]) / [overlap $strip $strip]}]
  }
  if {$used >= $fullest} {
    set fullest $used
    set fullest_name $name
  }
}
verdict keepouts [expr {$in_halo eq "" && $missing eq "" && $fullest <= 1 - $hold_strip_fill}] \
  [format "%d cells in macro halos%s, %d pin edges without a hold strip%s, fullest strip %.0f%% taken (%s)" \
    [llength $in_halo] [examples $in_halo] [llength $missing] [examples $missing] [expr {100 * $fullest}] \
    $fullest_name]

# PIN SIDES
proc edge_of {bterm} {
  lassign [box_of $bterm] x0 y0 x1 y1
  set die $::die
  if {$x0 <= [$die xMin]} {
    return left
  } elseif {$x1 >= [$die xMax]} {
    return right
  } elseif {$y0 <= [$die yMin]} {
    return bottom
  } elseif {$y1 >= [$die yMax]} {
    return top
  }
  return inside
}

set misplaced {}
set checked 0
set reach [ord::microns_to_dbu $corner_reach]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set edge [edge_of $bterm]
  if {$name in $corner_pins} {
    lassign [box_of $bterm] x0 y0 x1 y1
    if {$edge ni {left bottom} || max($x1 - [$die xMin], $y1 - [$die yMin]) > $reach} {
      lappend misplaced "$name $edge"
    }
    continue
  }
  set want ""
  foreach {pattern region} $pin_regions {
    if {[string match $pattern $name]} {
      set want [lindex [split $region :] 0]
    }
  }
  if {$edge ne $want} {
    lappend misplaced "$name on $edge, not [expr {$want eq "" ? "any" : $want}]"
  }
}
# A region with a range along its edge holds its pins within that range.
proc along_edge {bterm edge} {
  lassign [box_of $bterm] x0 y0 x1 y1
  set along [expr {$edge in {left right} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  microns $along
}
set outside_range {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $corner_pins} {
    continue
  }
  foreach {pattern region} $pin_regions {
    if {[string match $pattern $name] && [regexp {^(\w+):([0-9.]+)-([0-9.*]+)$} $region -> side low high]} {
      set along [along_edge $bterm $side]
      if {$along < $low || ($high ne "*" && $along > $high)} {
        lappend outside_range "$name at [format %.2f $along] um, not in $region"
      }
    }
  }
}
verdict pins [expr {$misplaced eq "" && $outside_range eq ""}] \
  "$checked signal pins, [llength $misplaced] on the wrong edge[examples $misplaced],\
   [llength $outside_range] outside their edge's range[examples $outside_range]"

# PIN ORDER
# A derivative keeps the reference floorplan's order of pins along its west and east edges.
if {$pin_order_from_def ne ""} {
  set source [open $pin_order_from_def]
  set text [read $source]
  close $source
  set reference {}
  set order_faults {}
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_w old_h]} {
    lappend order_faults "no die area in $pin_order_from_def"
    set old_w 0
  }
  foreach entry [lrange [split [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]] ";"] 1 end-1] {
    if {![regexp {^\s*-\s+(\S+)\s.*\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> name x0 x1 x y]} {
      lappend order_faults "unread pin entry in $pin_order_from_def"
      break
    }
    # A pin on the west edge touches the die's west side, one on the east edge its east side.
    if {$x + $x0 <= 0} {
      dict lappend reference left [list $y $name]
    } elseif {$x + $x1 >= $old_w} {
      dict lappend reference right [list $y $name]
    }
  }
  set current {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [edge_of $bterm]
    if {$edge in {left right}} {
      lassign [box_of $bterm] x0 y0 x1 y1
      dict lappend current $edge [list [expr {($y0 + $y1) / 2}] [string map {\\ ""} [$bterm getName]]]
    }
  }
  set compared 0
  foreach edge {left right} {
    set want [expr {[dict exists $reference $edge] ? [lmap pin [lsort -integer -index 0 [dict get $reference $edge]] {lindex $pin 1}] : {}}]
    set have [expr {[dict exists $current $edge] ? [lmap pin [lsort -integer -index 0 [dict get $current $edge]] {lindex $pin 1}] : {}}]
    if {$want eq ""} {
      lappend order_faults "no $edge pins in $pin_order_from_def"
    }
    if {$want ne $have} {
      set k 0
      while {$k < [llength $want] && [lindex $want $k] eq [lindex $have $k]} {
        incr k
      }
      lappend order_faults "$edge edge differs from place $k ([lindex $have $k], not [lindex $want $k])"
    }
    incr compared [llength $want]
  }
  verdict pin_order [expr {$order_faults eq ""}] \
    "$compared west and east pins against the order of $pin_order_from_def, [llength $order_faults] faults[examples $order_faults]"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {$high ne $top_signal_layer || [[$tech findLayer $low] getRoutingLevel] < 1} {
    lappend layer_faults "setting $range"
  }
}
if {[$block getMaxRoutingLayer] != $top_level || [$block getMinRoutingLayer] < 1} {
  lappend layer_faults "design routes M[$block getMinRoutingLayer]-M[$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers [expr {$layer_faults eq ""}] \
  "signals up to $top_signal_layer, [llength $layer_faults] faults[examples $layer_faults]"

# SCAN CHAINS
set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc single_input {inst} {
  set inputs 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1 && ![[$inst getMaster] isSequential]}
}

# Scan inputs and scan outputs reached from a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {$nets ne ""} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[single_input $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port $port]
      }
    }
  }
  return $found
}

# The register or port that launches the value on a pin, through buffers and inverters
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [list port $port]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![single_input $driver]} {
      return [list cell $driver]
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_faults {}
set lengths {}
set enable_port [$block findBTerm $scan_enable]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish "scan_out\[$chain\]"
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    continue
  }
  set net [$start getNet]
  set flops {}
  set clocks {}
  set ended ""
  while {$ended eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ended "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      set ended [expr {[$next getName] eq $finish ? "done" : "ends at [$next getName]"}]
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] > 0} {
      set ended "reaches $name again or off the scan flops"
      break
    }
    dict set scan_flops $name 1
    lappend flops $next
    lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    if {[source_of [$next findITerm SE]] ne [list port $enable_port]} {
      lappend chain_faults "$name is not enabled by $scan_enable"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$ended ne "done"} {
    lappend chain_faults "chain $chain $ended"
    continue
  }
  set want [expr {$chain == $scan_fabric_chain ? "hclk" : "clk"}]
  if {[lsort -unique $clocks] ne $want} {
    lappend chain_faults "chain $chain clocks [lsort -unique $clocks] (want $want)"
  }
  lassign [source_of [[lindex $flops end] findITerm D]] kind source
  if {$kind eq "cell" && [dict exists $domain [$source getName]]
      && [dict get $domain [$source getName]] ne $want} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  lappend lengths [llength $flops]
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
set lengths [lsort -integer $lengths]
verdict chains [expr {$chain_faults eq "" && $loose == 0}] \
  "[llength $lengths] of $scan_chains chains traced, [lindex $lengths 0] to [lindex $lengths end] flops,\
   $loose scan flops off the chains[examples $chain_faults]"

# SPARE REACH
# Every point of the core must reach an unused spare flop and an unused spare gate of each kind on the
# core clock. A gate is used once its output has a reader or an input is driven by anything but a tie
# cell, and a flop once its D input is, since its clock and scan pins are wired in every stepping.
proc driven_by_tie {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_used {inst} {
  set flop [[$inst getMaster] isSequential]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set name [[$pin getMTerm] getName]
    if {$flop} {
      if {$name eq "D" && ![driven_by_tie $net]} {
        return 1
      }
    } elseif {[$pin isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 1
      }
    } elseif {![driven_by_tie $net]} {
      return 1
    }
  }
  return 0
}

set free {}
set used {}
set group_names {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match $spare_pattern $name] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set group [regsub {\.[^.]*$} $name ""]
  set kind [regsub {^.*\.u_} $name ""]
  dict set group_names $group 1
  if {[dict exists $domain $group.u_flop] && [dict get $domain $group.u_flop] eq "hclk"} {
    continue
  }
  if {[spare_used $inst]} {
    dict lappend used $group $kind
  } else {
    lassign [box_of $inst] x0 y0 x1 y1
    dict lappend free $kind [list $x0 $y0 $x1 $y1]
  }
}

# Distance from a point to the far corner of the nearest free cell of each kind
proc reach_at {x y} {
  set reach {}
  dict for {kind boxes} $::free {
    set nearest Inf
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set nearest [expr {min($nearest, hypot(max($x - $x0, $x1 - $x), max($y - $y0, $y1 - $y)))}]
    }
    dict set reach $kind $nearest
  }
  return $reach
}

set kinds {flop inv nand nor and or ao21}
set worst {}
set used_boxes {}
dict for {group names} $used {
  set inst [$block findInst $group.u_flop]
  lassign [box_of $inst] x0 y0 x1 y1
  dict set used_boxes $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] {}]
}
set step [ord::microns_to_dbu 2.0]
set near [ord::microns_to_dbu $spare_reach]
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    set reach [reach_at $x $y]
    foreach kind $kinds {
      set distance [expr {[dict exists $reach $kind] ? [dict get $reach $kind] : Inf}]
      if {![dict exists $worst $kind] || $distance > [dict get $worst $kind]} {
        dict set worst $kind $distance
      }
    }
    dict for {group box} $used_boxes {
      lassign $box cx cy local
      if {hypot($x - $cx, $y - $cy) <= $near} {
        foreach kind $kinds {
          set distance [expr {[dict exists $reach $kind] ? [dict get $reach $kind] : Inf}]
          if {![dict exists $local $kind] || $distance > [dict get $local $kind]} {
            dict set local $kind $distance
          }
        }
        dict set used_boxes $group [list $cx $cy $local]
      }
    }
  }
}

proc reach_text {reach} {
  join [lmap kind $::kinds {format "%s %.1f" $kind [microns [expr {min([dict get $reach $kind], 1e9)}]]}] {, }
}

set farthest [tcl::mathfunc::max {*}[dict values $worst]]
set used_count [llength [concat {*}[dict values $used]]]
verdict spares [expr {[dict size $free] == [llength $kinds] && [microns [expr {min($farthest, 1e9)}]] <= $spare_reach}] \
  [format "%d groups, %d used cells in %d groups, every point within %.1f um of an unused spare of each kind (at most %.1f; %s um)" \
    [dict size $group_names] $used_count [dict size $used] [microns [expr {min($farthest, 1e9)}]] $spare_reach \
    [reach_text $worst]]
dict for {group box} $used_boxes {
  lassign $box cx cy local
  puts [format "  %s, %s used: within %.0f um of it, %s um" [string map {\\ ""} $group] \
    [join [dict get $used $group] {, }] \
    $spare_reach [reach_text $local]]
}

set written [env_or VLU_CHECK_WRITE ""]
if {$written ne ""} {
  set sink [open $written w]
  if {$stage eq "placed"} {
    puts $sink [format "placed_utilization %.2f" $utilization]
  } elseif {[info exists placed]} {
    puts $sink [format "placed_utilization %.2f\nfinal_area_um2 %.4f" $placed $area_um2]
  }
  close $sink
}

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
