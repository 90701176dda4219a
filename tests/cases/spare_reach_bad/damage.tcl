source flow/settings.tcl

set respin_dir [env_or VLU_RESPIN_DIR build/respin]
read_db $respin_dir/6_final.odb
set block [ord::get_db_block]

# FLAG NET
set flag [$block findInst {u_spare_core.g_group\[22\].u_flop}]
if {$flag eq "NULL"} {
  error "no spare flop in group 22"
}
set flag_net [[$flag findITerm D] getNet]
set flag_box [$flag getBBox]
set flag_x [expr {([$flag_box xMin] + [$flag_box xMax]) / 2}]
set flag_y [expr {([$flag_box yMin] + [$flag_box yMax]) / 2}]

# NEIGHBOURS
set radius [ord::microns_to_dbu 40.0]
set wired 0
foreach inst [$block getInsts] {
  if {![string match {u_spare_core.g_group*.u_flop} [$inst getName]] || $inst eq $flag} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {hypot($x - $flag_x, $y - $flag_y) <= $radius} {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect $flag_net
    incr wired
  }
}
if {$wired == 0} {
  error "no spare flop within 40 um of group 22"
}
puts "$wired spare flops take their D input from the flag's net"
write_db $respin_dir/bad/6_final.odb
