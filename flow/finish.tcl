source flow/settings.tcl
set ::clock_tree_built 1
load_corners $layout_dir/5_route.odb

# FILL
# Filler cells only: decaps added after routing can break spacing to the wires.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL LAYOUT
save_stage 6_final
write_verilog $layout_dir/6_final.v

# GDS
# The merge reads the LEFs from a technology file of its own, with full paths, because the
# platform's file names them relative to the DEF and a DEF elsewhere would lose its vias.
set technology [open $platform_dir/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set macro_lefs [lmap macro $macro_cells {string cat $platform_dir/lef/$macro.lef}]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $text $entries text
set technology_file $layout_dir/klayout.lyt
set technology [open $technology_file w]
puts -nonewline $technology $text
close $technology

set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] \
  -rd in_def=$layout_dir/6_final.def -rd in_files=[join $cell_gds " "] -rd seal_file= \
  -rd out_file=$layout_dir/6_final.gds -rd tech_file=$technology_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
report_stage final
