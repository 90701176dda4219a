# A placed database of a grade with 4,000 more BUFx16f cells, about 1,400 um2 or 4.5% of the core,
# which takes the placed utilization over its bar. The cells are placed at the core's corner; only
# the utilization is asked of the check's result.
source flow/settings.tcl
read_db $layout_dir/3_place.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
for {set count 0} {$count < 4000} {incr count} {
  set inst [odb::dbInst_create $block $master bad_area_$count]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
file mkdir $layout_dir/bad
write_db $layout_dir/bad/3_place_area.odb
