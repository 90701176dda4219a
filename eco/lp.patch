diff -ru a/rtl/vlu.sv b/rtl/vlu.sv
--- a/rtl/vlu.sv
+++ b/rtl/vlu.sv
@@ -281,6 +281,7 @@
   logic [1:0][27:0]      element_map_write_data;
   logic [1:0][27:0]      element_map_read_data;
   logic [7:0]            line_bank_write;
+  logic [7:0]            line_bank_write_clock_enable;
   logic [7:0][6:0]       line_bank_write_address;
   logic [7:0][63:0]      line_bank_write_data;
   logic [7:0]            line_bank_read;
@@ -521,27 +522,28 @@
   // ======================================================================
 
   vlu_line_buffer u_line_buffer (
-    .clk                     (clk),
-    .core_reset              (core_reset),
-    .flush                   (flush),
-    .scan_en                 (scan_en),
-    .line_valid              (line_valid),
-    .line_tag                (line_tag),
-    .line_data               (line_data),
-    .line_reserve            (line_reserve),
-    .line_reserve_slot       (line_reserve_slot),
-    .line_reserve_count      (line_reserve_count),
-    .line_free_count         (line_free_count),
-    .line_tail               (line_tail),
-    .line_arrived            (line_arrived),
-    .line_release            (line_release),
-    .line_release_slot       (line_release_slot),
-    .line_release_index      (line_release_index),
-    .line_release_count      (line_release_count),
-    .line_bank_write         (line_bank_write),
-    .line_bank_write_address (line_bank_write_address),
-    .line_bank_write_data    (line_bank_write_data),
-    .error_line              (error_line)
+    .clk                          (clk),
+    .core_reset                   (core_reset),
+    .flush                        (flush),
+    .scan_en                      (scan_en),
+    .line_valid                   (line_valid),
+    .line_tag                     (line_tag),
+    .line_data                    (line_data),
+    .line_reserve                 (line_reserve),
+    .line_reserve_slot            (line_reserve_slot),
+    .line_reserve_count           (line_reserve_count),
+    .line_free_count              (line_free_count),
+    .line_tail                    (line_tail),
+    .line_arrived                 (line_arrived),
+    .line_release                 (line_release),
+    .line_release_slot            (line_release_slot),
+    .line_release_index           (line_release_index),
+    .line_release_count           (line_release_count),
+    .line_bank_write              (line_bank_write),
+    .line_bank_write_clock_enable (line_bank_write_clock_enable),
+    .line_bank_write_address      (line_bank_write_address),
+    .line_bank_write_data         (line_bank_write_data),
+    .error_line                   (error_line)
   );
 
   vlu_extract u_extract (
@@ -753,6 +755,8 @@
 
   vlu_sram_64x256 u_index_buffer [1:0] (
     .clk        (clk),
+    .reset      (core_reset),
+    .scan_en    (scan_en),
     .enable     (index_buffer_enable),
     .write      (index_buffer_write),
     .address    (index_buffer_address),
@@ -762,6 +766,8 @@
 
   vlu_sram_64x21 u_split_list [1:0] (
     .clk        (clk),
+    .reset      (core_reset),
+    .scan_en    (scan_en),
     .enable     (split_list_enable),
     .write      (split_list_write),
     .address    (split_list_address),
@@ -771,6 +777,8 @@
 
   vlu_sram_64x28 u_element_map [1:0] (
     .clk        (clk),
+    .reset      (core_reset),
+    .scan_en    (scan_en),
     .enable     (element_map_enable),
     .write      (element_map_write),
     .address    (element_map_address),
@@ -779,17 +787,22 @@
   );
 
   vlu_sram_128x64 u_line_bank [7:0] (
-    .clk           (clk),
-    .write         (line_bank_write),
-    .write_address (line_bank_write_address),
-    .write_data    (line_bank_write_data),
-    .read          (line_bank_read),
-    .read_address  (line_bank_read_address),
-    .read_data     (line_bank_read_data)
+    .clk                (clk),
+    .reset              (core_reset),
+    .scan_en            (scan_en),
+    .write_clock_enable (line_bank_write_clock_enable),
+    .write              (line_bank_write),
+    .write_address      (line_bank_write_address),
+    .write_data         (line_bank_write_data),
+    .read               (line_bank_read),
+    .read_address       (line_bank_read_address),
+    .read_data          (line_bank_read_data)
   );
 
   vlu_sram_32x46 u_fault_queue [1:0] (
     .clk        (clk),
+    .reset      (core_reset),
+    .scan_en    (scan_en),
     .enable     (fault_queue_enable),
     .write      (fault_queue_write),
     .address    (fault_queue_address),
diff -ru a/rtl/vlu_extract.sv b/rtl/vlu_extract.sv
--- a/rtl/vlu_extract.sv
+++ b/rtl/vlu_extract.sv
@@ -495,13 +495,26 @@
 
   // BANK READS
   // Banks below the offset read line L + 1, and only once it is in, so that no bank reads a
-  // row in the cycle it is written.
+  // row in the cycle it is written. A bank is read only if a lane of the window can take its
+  // element from it: lane i may be chosen only where the wider of the two choices allows it, and
+  // it reads bank position[i][5:3]. Every input of that set is registered with the burst.
+  logic [7:0] bank_touched;
+
+  always_comb begin
+    bank_touched = '0;
+    for (int i = 0; i < LANES; i++) begin
+      if (allow[1][i]) begin
+        bank_touched[position[i][5:3]] = 1'b1;
+      end
+    end
+  end
+
   always_comb begin
     for (int bank = 0; bank < 8; bank++) begin
       logic following;
 
       following = 3'(bank) < current_offset[5:3];
-      line_bank_read[bank] = current_active && !current_marker
+      line_bank_read[bank] = current_active && !current_marker && bank_touched[bank]
                              && (following ? arrived_following : arrived_line);
       line_bank_read_address[bank] = {current_slot, following ? current_line + 6'd1 : current_line};
     end
diff -ru a/rtl/vlu_line_buffer.sv b/rtl/vlu_line_buffer.sv
--- a/rtl/vlu_line_buffer.sv
+++ b/rtl/vlu_line_buffer.sv
@@ -26,6 +26,7 @@
 
   // Bank write ports of u_line_bank[7:0]
   output logic [7:0]            line_bank_write,
+  output logic [7:0]            line_bank_write_clock_enable,  // gate enable, set whenever a write is
   output logic [7:0][6:0]       line_bank_write_address,
   output logic [7:0][63:0]      line_bank_write_data,
 
@@ -85,6 +86,7 @@
   always_comb begin
     for (int bank = 0; bank < 8; bank++) begin
       line_bank_write[bank] = accept;
+      line_bank_write_clock_enable[bank] = input_valid;
       line_bank_write_address[bank] = input_tag;
       line_bank_write_data[bank] = input_data[64 * bank +: 64];
     end
diff -ru a/rtl/vlu_sram_128x64.sv b/rtl/vlu_sram_128x64.sv
--- a/rtl/vlu_sram_128x64.sv
+++ b/rtl/vlu_sram_128x64.sv
@@ -1,6 +1,9 @@
 // Two-port 128x64 register-file wrapper around the kit macro, one line-buffer bank.
 module vlu_sram_128x64 (
   input  logic        clk,
+  input  logic        reset,               // synchronized core reset, active high
+  input  logic        scan_en,
+  input  logic        write_clock_enable,  // registered, set in every cycle that writes
   input  logic        write,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -9,14 +12,38 @@
   output logic [63:0] read_data     // valid in the cycle after a read only
 );
 
+  // Each port's clock is gated (Specification, Low-power stepping). The read clock opens by the
+  // read itself. The write's own enable comes too late for its gate, so the write clock opens by
+  // an enable that the line buffer registers a cycle earlier and that is set whenever the write
+  // is (a property proved on the line buffer). Between reads the macro holds its last read data,
+  // where the ungated macro returns all ones.
+  logic write_clock;
+  logic read_clock;
+
+  vlu_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (write_clock_enable),
+    .reset   (reset),
+    .scan_en (scan_en),
+    .gclk    (write_clock)
+  );
+
+  vlu_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (read),
+    .reset   (reset),
+    .scan_en (scan_en),
+    .gclk    (read_clock)
+  );
+
   // Whole words are always written, so the bit mask is tied high.
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clock),
     .wen_in    (write),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clock),
     .ren_in    (read),
     .raddr_in  (read_address),
     .rdata_out (read_data)
diff -ru a/rtl/vlu_sram_32x46.sv b/rtl/vlu_sram_32x46.sv
--- a/rtl/vlu_sram_32x46.sv
+++ b/rtl/vlu_sram_32x46.sv
@@ -1,6 +1,8 @@
 // Single-port 32x46 SRAM wrapper around the kit macro.
 module vlu_sram_32x46 (
   input  logic        clk,
+  input  logic        reset,        // synchronized core reset, active high
+  input  logic        scan_en,
   input  logic        enable,       // read or write this cycle
   input  logic        write,
   input  logic [4:0]  address,
@@ -8,8 +10,21 @@
   output logic [45:0] read_data     // valid in the cycle after a read only
 );
 
-  fakeram_32x46 u_macro (
+  // The macro's clock is gated by its own enable, so the macro is clocked only in a cycle that
+  // reads or writes it (Specification, Low-power stepping). Between reads it holds its last read
+  // data, where the ungated macro returns all ones.
+  logic macro_clock;
+
+  vlu_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (enable),
+    .reset   (reset),
+    .scan_en (scan_en),
+    .gclk    (macro_clock)
+  );
+
+  fakeram_32x46 u_macro (
+    .clk     (macro_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ru a/rtl/vlu_sram_64x21.sv b/rtl/vlu_sram_64x21.sv
--- a/rtl/vlu_sram_64x21.sv
+++ b/rtl/vlu_sram_64x21.sv
@@ -1,6 +1,8 @@
 // Single-port 64x21 SRAM wrapper around the kit macro.
 module vlu_sram_64x21 (
   input  logic        clk,
+  input  logic        reset,        // synchronized core reset, active high
+  input  logic        scan_en,
   input  logic        enable,       // read or write this cycle
   input  logic        write,
   input  logic [5:0]  address,
@@ -8,8 +10,21 @@
   output logic [20:0] read_data     // valid in the cycle after a read only
 );
 
-  fakeram7_64x21 u_macro (
+  // The macro's clock is gated by its own enable, so the macro is clocked only in a cycle that
+  // reads or writes it (Specification, Low-power stepping). Between reads it holds its last read
+  // data, where the ungated macro returns all ones.
+  logic macro_clock;
+
+  vlu_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (enable),
+    .reset   (reset),
+    .scan_en (scan_en),
+    .gclk    (macro_clock)
+  );
+
+  fakeram7_64x21 u_macro (
+    .clk     (macro_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ru a/rtl/vlu_sram_64x256.sv b/rtl/vlu_sram_64x256.sv
--- a/rtl/vlu_sram_64x256.sv
+++ b/rtl/vlu_sram_64x256.sv
@@ -1,6 +1,8 @@
 // Single-port 64x256 SRAM wrapper around the kit macro.
 module vlu_sram_64x256 (
   input  logic        clk,
+  input  logic        reset,        // synchronized core reset, active high
+  input  logic        scan_en,
   input  logic        enable,       // read or write this cycle
   input  logic        write,
   input  logic [5:0]  address,
@@ -8,8 +10,21 @@
   output logic [255:0] read_data     // valid in the cycle after a read only
 );
 
-  fakeram7_64x256 u_macro (
+  // The macro's clock is gated by its own enable, so the macro is clocked only in a cycle that
+  // reads or writes it (Specification, Low-power stepping). Between reads it holds its last read
+  // data, where the ungated macro returns all ones.
+  logic macro_clock;
+
+  vlu_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (enable),
+    .reset   (reset),
+    .scan_en (scan_en),
+    .gclk    (macro_clock)
+  );
+
+  fakeram7_64x256 u_macro (
+    .clk     (macro_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ru a/rtl/vlu_sram_64x28.sv b/rtl/vlu_sram_64x28.sv
--- a/rtl/vlu_sram_64x28.sv
+++ b/rtl/vlu_sram_64x28.sv
@@ -1,6 +1,8 @@
 // Single-port 64x28 SRAM wrapper around the kit macro.
 module vlu_sram_64x28 (
   input  logic        clk,
+  input  logic        reset,        // synchronized core reset, active high
+  input  logic        scan_en,
   input  logic        enable,       // read or write this cycle
   input  logic        write,
   input  logic [5:0]  address,
@@ -8,8 +10,21 @@
   output logic [27:0] read_data     // valid in the cycle after a read only
 );
 
-  fakeram7_64x28 u_macro (
+  // The macro's clock is gated by its own enable, so the macro is clocked only in a cycle that
+  // reads or writes it (Specification, Low-power stepping). Between reads it holds its last read
+  // data, where the ungated macro returns all ones.
+  logic macro_clock;
+
+  vlu_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (enable),
+    .reset   (reset),
+    .scan_en (scan_en),
+    .gclk    (macro_clock)
+  );
+
+  fakeram7_64x28 u_macro (
+    .clk     (macro_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
