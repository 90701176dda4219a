source flow/settings.tcl
load_stage $layout_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M6 and M8 both run horizontally, so M7 straps under the M9 straps carry the lower grid up to the
# mesh.
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] \
  -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $mesh_strap width] \
    -pitch [dict get $mesh_strap pitch] -offset [dict get $mesh_strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock vias between M6 and M7 stand too close for V6 spacing, and those between M8 and M9 break the
# GDS merge, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8_m9

# MACRO GRID
# The memories' supply pins are M4 bars across the whole macro. Dense M5 straps over them take each
# memory's current up to M6 within a micron; with the core straps alone the small memories read the
# worst drop of the block.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap width] \
  -spacing [dict get $macro_strap spacing] -pitch [dict get $macro_strap pitch] \
  -offset [dict get $macro_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}
save_stage 2_pdn
