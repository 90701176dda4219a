source flow/settings.tcl
set ::clock_tree_built 1
set corner [env_or VLU_VIEWS_CORNER slow]
set views_db [env_or VLU_VIEWS_DB $layout_dir/6_final.odb]
set views_dir [env_or VLU_VIEWS_DIR build/views/base]
set views_sdc [env_or VLU_VIEWS_SDC constraints/vlu_views.sdc]
file mkdir $views_dir

# LIBRARIES
# Each session reads the libraries of one corner. With both read, the fast model takes its
# clock-to-output from the slow libraries.
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $views_db
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS
# The rules hold a single model, so one SPEF serves both corners. The slow session writes it with its
# couplings and times on the file itself.
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views_dir/vlu.spef
  read_spef $views_dir/vlu.spef
} else {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# TIMING MODEL
# Arcs are measured from the ports, so the model's constraints carry no port budget, driver or load.
read_sdc $views_sdc
set_propagated_clock [all_clocks]
puts "$corner corner:"
report_worst_slack -max
report_worst_slack -min
set library_name vlu_[dict get {slow ss fast ff} $corner]
write_timing_model -library_name $library_name -cell_name vlu $views_dir/$library_name.lib

if {$corner ne "slow"} {
  exit
}

# CONSTRAINTS
# A mode of their own replaces the model's constraints. The port budgets are written with the
# reference register that the routed tree gives them.
read_sdc -mode handoff $sdc_file
set_propagated_clock [all_clocks]
write_sdc -mode handoff $views_dir/vlu.sdc

# LEF ABSTRACT
# The grid gave the supply pins M9 only. The M8 mesh straps join them here, in this session alone, so
# that the chip can land its vias on either layer.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  $pin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
set abstract_file $views_dir/vlu_abstract.lef
write_abstract_lef $abstract_file

# Obstructions stay on M1 to M7. The cells' implant layers mean nothing to the chip's router, and M8
# and M9 hold only the supply pins.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set abstract [open $abstract_file]
set lef [open $views_dir/vlu.lef w]
set in_obstructions 0
set keep 1
while {[gets $abstract line] >= 0} {
  regexp {^\s*(\S*)\s*(\S*)} $line -> word layer
  if {$word eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $word eq "END"} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && $word eq "LAYER"} {
    set keep [expr {$layer in $obstruction_layers}]
  }
  if {$keep} {
    puts $lef $line
  }
}
close $abstract
close $lef
file delete $abstract_file
