# PATHS
proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set netlist [env_or VLU_NETLIST build/synth/vlu.v]
set sdc_file [env_or VLU_SDC constraints/vlu_func.sdc]
set layout_dir [env_or VLU_LAYOUT_DIR build/layout]
set report_dir $layout_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

set_thread_count 4

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_cells {fakeram7_64x256 fakeram7_64x21 fakeram7_64x28 fakeregfile_128x64 fakeram_32x46}

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach macro $macro_cells {
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}

# The kit also ships an RVT SIMPLE library of 2025 whose cells repeat those of 2021, so only the
# 2021 and 2022 views are read.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  set pattern asap7sc7p5t_*_${vt}_FF_nldm_2\[12\]*.lib*
  lappend fast_libs {*}[lsort [glob $platform_dir/lib/NLDM/$pattern]]
}
foreach macro $macro_cells {
  lappend fast_libs $platform_dir/lib/NLDM/$macro.lib
}

# Scan flops are placed by the scan swap only, and the weak xp sizes stay barred as in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

proc load_stage {odb} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops drop analysis, so the mesh takes the
  # extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

# From the clock tree on, setup is repaired at SS and hold at FF in one session. The memories have
# typical views only, so both corners read the same ones.
proc load_corners {odb} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
  read_constraints
}

# Port budgets count from the mean clock arrival once the tree stands, so the constraints are read
# again whenever the tree or its parasitics change.
proc read_constraints {} {
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc report_stage {name} {
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 \
    -format full_clock_expanded > $::report_dir/${name}_setup.rpt
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 20 \
    -format full_clock_expanded > $::report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report_dir/${name}_electrical.rpt
  puts "$name setup (SS):"
  report_worst_slack -max
  report_tns -max
  puts "$name hold (FF):"
  report_worst_slack -min
  report_tns -min
  report_clock_latency -clock clk
  report_design_area
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# FLOORPLAN
# Outline from the first full synthesis, derived in Floorplan and clocking, Outline
set site asap7sc7p5t
set core_width 144.072        ;# 2668 sites
set core_height 216.27        ;# 801 rows
set core_margin 2.16
set utilization_target 52.0
set utilization_tolerance 1.5

set macro_halo 1.08           ;# rows cut around every macro
set macro_x_grid 0.432        ;# sites and M5 tracks
set macro_y_grid 2.16         ;# rows and M4 tracks
set west_channel 10.0         ;# pin edge to index buffers
set index_gap $west_channel   ;# between the index buffers, for the address generators' wires
set east_channel 10.0         ;# pin edge to line banks
set south_channel 12.0        ;# pin edge to fault queues
set bank_gap 7.0              ;# between the bank columns, the east one's hold strip

# Each pin edge of a memory keeps a strip of rows free of logic for its hold buffers, deep enough for
# five buffers an input pin at 60% fill.
set hold_buffers_per_pin 5
set hold_buffer_area 0.0875   ;# BUFx2
set hold_strip_fill 0.6
set hold_strip_least 1.08

# Orientation by instance pattern: R0 has the pins on the west edge, MY on the east edge.
set macro_orientation {
  *u_index_buffer* MY
  *u_split_list*   R0
  *u_element_map*  R0
  *u_line_bank*    R0
  *u_fault_queue*  R0
}

# Pins by interface prefix and edge, in microns along the edge. The AHB-Lite pins keep to the west
# part of the south edge, so that the fabric side of the configuration unit sits by its clock.
set pin_regions {
  dispatch_* left:*
  index_*    left:*
  rf_*       left:*
  req_*      right:*
  line_*     right:*
  xlat_*     right:*
  commit_*   bottom:*
  fault_*    bottom:*
  ahb_*      bottom:0-55
  scan_*     bottom:*
}
set corner_pins {clk rst_n hclk hresetn}
set corner_reach 12.0         ;# clock and reset pins from the southwest corner
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

set pins_from_def {}          ;# a DEF whose pins a grade takes as they are
set pin_order_from_def {}     ;# a DEF whose west and east pin order a derivative keeps
set scan_pair_pitch {}        ;# um between scan pairs; empty shares the edge east of the corner pins

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25           ;# the kit allows 30 um along a well

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 pitch 10.8 offset 4.528}
set mesh_strap {width 1.6 pitch 10.8 offset 4.0}
set macro_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set via_cut_pitch_m6_m7 0.078
set via_cut_pitch_m8_m9 0.114
set macro_power 0.002         ;# W a memory, as the sign-off limits take

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# PLACEMENT
set place_density 0.60

# SPARES
set spare_pattern u_spare*
set spare_reach 25.0
set spare_issue_anchor {u_splitter.issue*}
set spare_status_anchor {u_config.*status*}

# SCAN
set scan_chains 16
set scan_fabric_chain 15      ;# the constraints give chain 15 the fabric clock
set scan_enable scan_en

# CLOCK TREE
# The trunk runs from the clk pin up the west channel and east through the channel between the index
# buffers. Its last buffer stands at the centre of the clk sinks, found when the tree is built.
set trunk_points {{6.6 9.0} {6.6 110.3}}
set trunk_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set memory_buffer_gap 1.0     ;# um beyond the halo, in the hold strip
set memory_clock_gates 0      ;# 1: memory clock pins stand behind gates of their own
set memory_gate_cell ICGx5_ASAP7_75t_SL
set tree_max_skew 40          ;# ps, half the budget, the rest kept for routing
set clock_estimate_layer M5   ;# the platform's clock wire value is 2.7 times that of M5
set clock_rule vlu_clock
set clock_rule_spacing *2     ;# the kit's width table has no double width, so spacing alone
set insertion_limit 350       ;# ps, over every sink of clk at SS
set skew_limit 80

# TIMING REPAIR
set hold_margin 10            ;# ps at FF, repaired again on the global routes
set setup_margin 0

# GLOBAL AND DETAILED ROUTING
set routing_adjustment 0.25
set pin_edge_macros {fakeregfile_128x64}
set pin_edge_cover 0.1        ;# um of M5 blocked over the pins, inside the macro edge
set pin_edge_reach 0.3        ;# um of M5 blocked outside the macro edge, six M5 tracks
set route_slack_floor 30      ;# ps, the largest setup miss on global routes that goes on to detail
set route_end_iteration 64

# FINISH
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set extraction_rules $platform_dir/rcx_patterns.rules
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set gds_allow_empty {fake.*}  ;# the memories have no layout in the kit

# SPEED GRADE
# A speed grade's layout reads the values above and then its own file, named by VLU_GRADE_SETTINGS,
# which changes only what the grade needs.
if {[info exists ::env(VLU_GRADE_SETTINGS)]} {
  source $::env(VLU_GRADE_SETTINGS)
}
