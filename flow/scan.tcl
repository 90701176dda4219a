# SCAN SWAP
# The kit's scan flops have more pins than the plain ones, so swapMaster refuses them. Each flop is
# rebuilt under its own name on the same nets instead, with its test enable on scan_en.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [$block findNet $::scan_enable]
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} $master]]
    if {![string match DFFHQN* $master] || $twin eq "NULL"} {
      incr plain
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $plain left plain"
}

# SCAN STITCH
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the western half of a group and down the eastern half, so that a chain starts and ends near
# its pins on the south edge.
proc snake_order {flops} {
  set placed [lmap flop $flops {list $flop {*}[centre_of $flop]}]
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $placed $half end]]
  lmap entry [concat $west $east] {lindex $entry 0}
}

# From a data pin back through buffers and inverters to the cell that launches the value
proc launching_cell {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # domains
  set domain {}
  foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  set core_flops {}
  set fabric_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    switch [dict get $domain [$inst getName]] {
      clk {lappend core_flops $inst}
      hclk {lappend fabric_flops $inst}
    }
  }

  # core stripes, ordered west to east like their pins
  set pin_x {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    if {$chain != $::scan_fabric_chain} {
      lappend pin_x [list $chain [lindex [centre_of [$block findBTerm "scan_in\[$chain\]"]] 0]]
    }
  }
  set core_chains [lmap entry [lsort -real -index 1 $pin_x] {lindex $entry 0}]
  set by_x [lmap entry [lsort -real -index 1 [lmap flop $core_flops {list $flop {*}[centre_of $flop]}]] {
    lindex $entry 0
  }]
  set stripes [llength $core_chains]
  set total [llength $by_x]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $total / $stripes}]
    set last [expr {($stripe + 1) * $total / $stripes - 1}]
    dict set order [lindex $core_chains $stripe] [snake_order [lrange $by_x $first $last]]
  }
  dict set order $::scan_fabric_chain [snake_order $fabric_flops]

  # links
  set report [open $::report_dir/scan_chains.rpt w]
  dict for {chain flops} $order {
    set clock [dict get $domain [[lindex $flops 0] getName]]

    # A synchronizer's first stage must not drive scan_out, so the last flop that is none ends the
    # chain instead.
    set last [llength $flops]
    while {$last > 0} {
      incr last -1
      set source [launching_cell [[lindex $flops $last] findITerm D]]
      if {$source eq "" || ![dict exists $domain [$source getName]]
          || [dict get $domain [$source getName]] eq $clock} {
        break
      }
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
        $output connect $net
      }
    }

    # scan_out leaves its tie cell for the last flop of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }

    puts $report "chain $chain $clock [llength $flops] flops"
  }
  close $report
}
