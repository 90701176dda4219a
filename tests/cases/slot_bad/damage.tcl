# A placed database of the compact derivative whose die is one site (0.054 um) wider than the slot of
# 128.52 um. Only the slot verdict is asked of the check's result.
source flow/settings.tcl
read_db $layout_dir/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set site [ord::microns_to_dbu 0.054]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
file mkdir $layout_dir/bad
write_db $layout_dir/bad/3_place_slot.odb
