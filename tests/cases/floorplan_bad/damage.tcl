source flow/settings.tcl
read_db $layout_dir/3_place.odb
set block [ord::get_db_block]

# an index port on the east edge
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name index_valid -layer M4 -location [list $die_right 100] -force_to_die_boundary

# an index buffer facing west
foreach inst [$block getInsts] {
  if {[string match *u_index_buffer* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# a cell inside the halo of a line bank
foreach inst [$block getInsts] {
  if {[string match *u_line_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set bank [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    $inst setLocation [$bank xMax] [$bank yMin]
    break
  }
}

# chain 3 cut behind its first flop
foreach pin [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  if {[[$pin getMTerm] getName] eq "SI"} {
    set output [[[$pin getInst] findITerm QN] getNet]
  }
}
foreach load [$output getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    $load disconnect
  }
}

# the top twenty rows taken out, so the core is shorter than the frozen outline
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
foreach entry [lrange $rows 0 19] {
  odb::dbRow_destroy [lindex $entry 1]
}

# signals allowed up to M8
$block setMaxRoutingLayer 8

file mkdir $layout_dir/bad
write_db $layout_dir/bad/3_place.odb
