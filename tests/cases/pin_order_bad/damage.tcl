# A placed database of the compact derivative in which two pins of the west edge, ten places apart,
# trade places and layers. Every pin stays on its edge and in its range; only the pin order verdict is
# asked of the check's result.
source flow/settings.tcl
read_db $layout_dir/3_place.odb
set block [ord::get_db_block]
set west {}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  if {[$port getSigType] ni {POWER GROUND} && [$box xMin] <= [[$block getDieArea] xMin]} {
    lappend west [list [$box yMin] $port]
  }
}
set west [lsort -integer -index 0 $west]
set first [lindex $west 100 1]
set second [lindex $west 110 1]
set shapes {}
foreach port [list $first $second] {
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $pin
}
foreach port [list $first $second] shape [lreverse $shapes] {
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus FIRM
}
puts "swapped [$first getName] and [$second getName]"
file mkdir $layout_dir/bad
write_db $layout_dir/bad/3_place_order.odb
