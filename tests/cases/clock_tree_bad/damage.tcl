source flow/settings.tcl
load_stage $layout_dir/4_cts.odb
set block [ord::get_db_block]

# a fault queue cut off the clock
[[$block findInst {u_fault_queue[0].u_macro}] findITerm clk] disconnect

# eight small buffers ahead of one leaf of flops
foreach pin [all_registers -clock clk -clock_pins] {
  set leaf [[sta::sta_to_db_pin $pin] getNet]
  if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    break
  }
}
set net [$leaf getName]
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name late_$stage \
    -net_name late_$stage]
  set net [[[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] getName]
}
detailed_placement

file mkdir $layout_dir/bad
write_db $layout_dir/bad/4_cts.odb
