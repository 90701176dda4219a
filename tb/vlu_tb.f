--timescale 1ns/1ps
rtl/vlu_pkg.sv
rtl/vlu_sync.sv
rtl/vlu_reset_sync.sv
rtl/vlu_clock_gate.sv
rtl/vlu_sram_64x256.sv
rtl/vlu_sram_64x21.sv
rtl/vlu_sram_64x28.sv
rtl/vlu_sram_128x64.sv
rtl/vlu_sram_32x46.sv
rtl/vlu_dispatch.sv
rtl/vlu_index_fill.sv
rtl/vlu_agu.sv
rtl/vlu_splitter.sv
rtl/vlu_request.sv
rtl/vlu_line_buffer.sv
rtl/vlu_extract.sv
rtl/vlu_rf_write.sv
rtl/vlu_fault_queue.sv
rtl/vlu_commit.sv
rtl/vlu_config.sv
rtl/vlu_spare.sv
rtl/vlu.sv
sim/AND2x2_ASAP7_75t_R.sv
sim/AO21x1_ASAP7_75t_R.sv
sim/DFFHQNx1_ASAP7_75t_R.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/INVx1_ASAP7_75t_R.sv
sim/NAND2xp5_ASAP7_75t_R.sv
sim/NOR2xp33_ASAP7_75t_R.sv
sim/OR2x2_ASAP7_75t_R.sv
sim/fakeram7_64x21.sv
sim/fakeram7_64x256.sv
sim/fakeram7_64x28.sv
sim/fakeram_32x46.sv
sim/fakeregfile_128x64.sv
tb/vlu_model_pkg.sv
tb/vlu_tb.sv
