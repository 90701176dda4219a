source flow/settings.tcl
source flow/scan.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design vlu
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# OUTLINE
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_scan_flops

# MACROS
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

proc macros_of {pattern} {
  lsort -dictionary [lsearch -all -inline -glob $::macros $pattern]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc hold_depth {master} {
  set inputs 0
  foreach pin [$master getMTerms] {
    if {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  set edge [ord::dbu_to_microns [$master getHeight]]
  set depth [expr {$inputs * $::hold_buffers_per_pin * $::hold_buffer_area / ($edge * $::hold_strip_fill)}]
  expr {max($depth, $::hold_strip_least)}
}

proc orientation_of {name} {
  foreach {pattern orientation} $::macro_orientation {
    if {[string match $pattern $name]} {
      return $orientation
    }
  }
  error "no orientation is set for macro $name"
}

set macro_place {}
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]

# Index buffers to the west, stacked about mid-height around a routing channel
set index_buffers [macros_of *u_index_buffer*]
lassign [macro_size [lindex $index_buffers 0]] width height
set x [snap [expr {$core_left + $west_channel}] $macro_x_grid]
set y [snap [expr {$centre_y - $height - $index_gap / 2}] $macro_y_grid]
foreach name $index_buffers {
  dict set macro_place $name [list $x $y]
  set y [snap [expr {$y + $height + $index_gap}] $macro_y_grid]
}

# Line banks to the east, two columns of four facing west
set line_banks [macros_of *u_line_bank*]
lassign [macro_size [lindex $line_banks 0]] width height
set column_height [expr {4 * $height}]
set east_x [snap [expr {$core_right - $east_channel - $width}] $macro_x_grid]
set west_x [snap [expr {$east_x - $bank_gap - $width}] $macro_x_grid]
set bottom_y [snap [expr {$centre_y - $column_height / 2}] $macro_y_grid]
set step [expr {ceil($height / $macro_y_grid) * $macro_y_grid}]
set k 0
foreach name $line_banks {
  set x [expr {$k < 4 ? $west_x : $east_x}]
  dict set macro_place $name [list $x [expr {$bottom_y + ($k % 4) * $step}]]
  incr k
}

# Split lists and element maps stacked at the centre, facing the splitter
set stack [concat [macros_of *u_split_list*] [macros_of *u_element_map*]]
set stack_height 0.0
foreach name $stack {
  lassign [macro_size $name] width height
  set stack_height [expr {$stack_height + $height + 2 * $macro_halo}]
}
set x [snap $centre_x $macro_x_grid]
set y [snap [expr {$centre_y - $stack_height / 2}] $macro_y_grid]
foreach name $stack {
  lassign [macro_size $name] width height
  dict set macro_place $name [list $x $y]
  set y [expr {$y + ceil(($height + 2 * $macro_halo) / $macro_y_grid) * $macro_y_grid}]
}

# Fault queues to the south, the eastern one's hold strip between them
set fault_queues [macros_of *u_fault_queue*]
lassign [macro_size [lindex $fault_queues 0]] width height
set depth [hold_depth [[$block findInst [lindex $fault_queues 0]] getMaster]]
set gap [expr {ceil(($depth + 2 * $macro_halo) / $macro_x_grid) * $macro_x_grid}]
set x [snap [expr {$centre_x - $width - $gap / 2}] $macro_x_grid]
set y [snap [expr {$core_bottom + $south_channel}] $macro_y_grid]
foreach name $fault_queues {
  dict set macro_place $name [list $x $y]
  set x [snap [expr {$x + $width + $gap}] $macro_x_grid]
}

foreach name $macros {
  if {![dict exists $macro_place $name]} {
    error "macro $name has no place in the floorplan"
  }
}
dict for {name location} $macro_place {
  place_macro -macro_name $name -location $location -orientation [orientation_of $name]
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# HOLD STRIPS
# A soft blockage keeps global placement off the rows beside every pin edge, and leaves them to the
# hold buffers that the memory inputs will need after the clock tree.
foreach name $macros {
  set inst [$block findInst $name]
  set depth [hold_depth [$inst getMaster]]
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {[orientation_of $name] eq "MY"} {
    set strip [list [expr {$right + $macro_halo}] $low [expr {$right + $macro_halo + $depth}] $high]
  } else {
    set strip [list [expr {$left - $macro_halo - $depth}] $low [expr {$left - $macro_halo}] $high]
  }
  create_blockage -region $strip -soft
  puts [format "hold strip %s: %.2f um" $name $depth]
}

# PINS
# A speed grade that replaces a layout in the chip takes every pin's layer, shape and place from that
# layout's DEF, so that the two abstracts have the same pins. Otherwise the pins are placed here.
proc copy_pins_from_def {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "$path: no DEF units, or units other than the database's"
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} {
    error "$path: no PINS section"
  }
  set copied {}
  foreach entry [lrange [split [string range $text $start $end] ";"] 1 end-1] {
    if {![regexp {^\s*-\s+(\S+)\s.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> name layer x0 y0 x1 y1 status x y]} {
      error "$path: unread pin entry: [string trim $entry]"
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "$path: pin $name is no port of this design"
    }
    foreach old [$port getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
      [expr {$x + $x1}] [expr {$y + $y1}]
    # The database calls the DEF's FIXED status FIRM.
    $pin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    dict set copied $name 1
  }
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] ni {POWER GROUND} && ![dict exists $copied [$port getName]]} {
      error "$path: no pin for port [$port getName]"
    }
  }
  puts "[dict size $copied] pins copied from $path"
}

# A derivative in another outline keeps the order of the pins along its west and east edges: each pin
# of the reference layout's DEF on those edges keeps its layer and shape, and its place along the edge
# is scaled from the reference core to this one and moved up to the next free track, so that no pin
# passes another and pins on one layer keep the reference's least spacing on that edge.
proc scale_pins_from_def {path edges} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "$path: no DEF units, or units other than the database's"
  }
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_w old_h]} {
    error "$path: no die area from the origin"
  }
  set margin [ord::microns_to_dbu $::core_margin]
  set die [$block getDieArea]
  set new_w [$die xMax]
  set new_h [$die yMax]
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} {
    error "$path: no PINS section"
  }
  set on_edge {}
  foreach entry [lrange [split [string range $text $start $end] ";"] 1 end-1] {
    if {![regexp {^\s*-\s+(\S+)\s.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> name layer x0 y0 x1 y1 status x y]} {
      error "$path: unread pin entry: [string trim $entry]"
    }
    set edge [expr {$x <= $x1 ? "left" : ($x >= $old_w - $x1 ? "right" : "other")}]
    if {$edge in $edges} {
      dict lappend on_edge $edge [list $y $name $layer $x0 $y0 $x1 $y1 $x]
    }
  }
  set placed 0
  foreach edge $edges {
    if {![dict exists $on_edge $edge]} {
      error "$path: no pins on the $edge edge"
    }
    set pins [lsort -integer -index 0 [dict get $on_edge $edge]]
    # The reference's least distance between two pins of one layer on this edge
    set least {}
    set last {}
    foreach pin $pins {
      lassign $pin y name layer
      if {[dict exists $last $layer]} {
        set gap [expr {$y - [dict get $last $layer]}]
        if {![dict exists $least $layer] || $gap < [dict get $least $layer]} {
          dict set least $layer $gap
        }
      }
      dict set last $layer $y
    }
    set last {}
    set previous -1
    set top [expr {$new_h - $margin}]
    foreach pin $pins {
      lassign $pin y name layer x0 y0 x1 y1 x
      set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
      set target [expr {$margin + double($y - $margin) * ($new_h - 2 * $margin) / ($old_h - 2 * $margin)}]
      set floor [expr {max($target, $previous + 1)}]
      if {[dict exists $last $layer]} {
        set floor [expr {max($floor, [dict get $last $layer] + [dict get $least $layer])}]
      }
      set new_y ""
      foreach track $grid {
        if {$track >= $floor} {
          set new_y $track
          break
        }
      }
      if {$new_y eq "" || $new_y + $y1 > $top} {
        error "pin $name does not fit on the $edge edge in the reference's order"
      }
      set new_x [expr {$edge eq "left" ? $x : $x - $old_w + $new_w}]
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "$path: pin $name is no port of this design"
      }
      foreach old [$port getBPins] {
        odb::dbBPin_destroy $old
      }
      set bpin [odb::dbBPin_create $port]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$new_x + $x0}] [expr {$new_y + $y0}] \
        [expr {$new_x + $x1}] [expr {$new_y + $y1}]
      $bpin setPlacementStatus FIRM
      dict set last $layer $new_y
      set previous $new_y
      incr placed
    }
  }
  puts "$placed pins placed in the order of $path on the edges: $edges"
}

if {$pins_from_def ne ""} {
  copy_pins_from_def $pins_from_def
} else {
  if {$pin_order_from_def ne ""} {
    # West and east pins in the reference's order; the other edges' pins by their regions
    scale_pins_from_def $pin_order_from_def {left right}
    foreach {pattern region} $pin_regions {
      if {[lindex [split $region :] 0] ni {left right}} {
        set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
      }
    }
  } else {
    foreach {pattern region} $pin_regions {
      set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
    }
    set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region left:0-$corner_reach
  }
  set_io_pin_constraint -pin_names [get_ports {hclk hresetn}] -region bottom:0-$corner_reach

  # Scan pins go in pairs along the south edge, the fabric chain westmost, so that each chain can
  # start and end in its own stretch of the core. Unless a pitch is set, the pairs share the edge
  # east of the corner pins' reach; with a pitch set, they stand centred on the edge.
  set pair_order [list $scan_fabric_chain]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_fabric_chain} {
      lappend pair_order $chain
    }
  }
  if {$scan_pair_pitch eq ""} {
    set pairs_left [expr {$core_left + 2 * $corner_reach}]
    set pair_pitch [expr {($core_right - $pairs_left) / $scan_chains}]
  } else {
    set pair_pitch $scan_pair_pitch
    set pairs_left [expr {($die_right - $scan_chains * $pair_pitch) / 2}]
  }
  set x [expr {$pairs_left + $pair_pitch / 4}]
  foreach chain $pair_order {
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + $pair_pitch / 2}] 0] \
      -force_to_die_boundary
    set x [expr {$x + $pair_pitch}]
  }

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# REPORTS
report_design_area
save_stage 1_floorplan
