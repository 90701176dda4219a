source flow/settings.tcl

set layout [env_or VLU_PICTURE_DEF $layout_dir/3_place.def]
set picture [env_or VLU_PICTURE $layout_dir/vlu.png]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set area [env_or VLU_PICTURE_AREA ""]
if {$area ne ""} {
  lappend options -area $area
}

# The supply grid would hide the cells, so it is left out.
save_image -width 640 {*}$options $picture
