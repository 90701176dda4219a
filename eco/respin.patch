diff -ru a/rtl/vlu.sv b/rtl/vlu.sv
--- a/rtl/vlu.sv
+++ b/rtl/vlu.sv
@@ -259,11 +259,10 @@
   logic                  count_load;
   logic                  count_burst;
   logic                  count_device;
-
-  // The ring-full event has no reader until the FQ_FULL change of the respin
-  /* verilator lint_off UNUSEDSIGNAL */
   logic                  fault_filled;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic                  fq_full;
+  logic                  fq_next;
+  logic                  fq_n;
 
   // Memory ports
   logic [1:0]            index_buffer_enable;
@@ -705,6 +704,9 @@
     .status_busy   (status_busy),
     .error_line    (error_line),
     .error_xlat    (error_xlat),
+    .fault_filled  (fault_filled),
+    .fq_full       (fq_full),
+    .fq_next       (fq_next),
     .count_load    (count_load),
     .count_burst   (count_burst),
     .count_device  (count_device),
@@ -722,17 +724,28 @@
     .ahb_hresp     (ahb_hresp)
   );
 
+  // The FQ_FULL flag is held in the spare flop of group 22, the group that the change script
+  // finds nearest to the flag's inputs, so that the flop keeps its name in the layout.
+  assign fq_full = !fq_n;
+
   vlu_spare #(
-    .GROUPS (SPARE_CORE_GROUPS)
+    .GROUPS     (SPARE_CORE_GROUPS),
+    .FLAG_GROUP (22)
   ) u_spare_core (
-    .clk (clk)
+    .clk       (clk),
+    .flag_next (fq_next),
+    .flag_n    (fq_n)
   );
 
+  /* verilator lint_off PINCONNECTEMPTY */
   vlu_spare #(
     .GROUPS (SPARE_FABRIC_GROUPS)
   ) u_spare_fabric (
-    .clk (hclk)
+    .clk       (hclk),
+    .flag_next (1'b0),
+    .flag_n    ()
   );
+  /* verilator lint_on PINCONNECTEMPTY */
 
   // ======================================================================
   // MEMORIES
diff -ru a/rtl/vlu_config.sv b/rtl/vlu_config.sv
--- a/rtl/vlu_config.sv
+++ b/rtl/vlu_config.sv
@@ -10,6 +10,9 @@
   input  logic [1:0]  status_busy,       // per slot
   input  logic        error_line,        // one-cycle set events
   input  logic        error_xlat,
+  input  logic        fault_filled,
+  input  logic        fq_full,           // FQ_FULL flag from its spare flop
+  output logic        fq_next,
   input  logic        count_load,        // one-cycle count events
   input  logic        count_burst,
   input  logic        count_device,
@@ -103,10 +106,7 @@
     end
   end
 
-  // Bit 2 has no reader in this stepping. It is kept for the FQ_FULL change of the respin.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [2:0] error_clear;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -129,6 +129,10 @@
     end
   end
 
+  // Fault ring full
+  // The flag is held in a spare flop outside this unit, so only its next state is formed here.
+  assign fq_next = !core_reset && ((fq_full && !error_clear[2]) || fault_filled);
+
   // Event counters
   logic [15:0] load_gray;
   logic [15:0] burst_gray;
@@ -192,14 +196,13 @@
 
   // Snapshot words
   // They have no reset, because a reset could change them while the other side samples them.
-  // Bit 2 of the error word stays a flop with its input tied low, so that the respin can feed it.
   logic [2:0] snapshot_status;           // SLOT1_BUSY, SLOT0_BUSY, IDLE
   (* keep *) logic [2:0] snapshot_error;
 
   always_ff @(posedge clk) begin
     if (snapshot_load) begin
       snapshot_status <= {status_busy, status_idle};
-      snapshot_error <= {1'b0, error_bits};
+      snapshot_error <= {fq_full, error_bits};
     end
   end
 
diff -ru a/rtl/vlu_spare.sv b/rtl/vlu_spare.sv
--- a/rtl/vlu_spare.sv
+++ b/rtl/vlu_spare.sv
@@ -1,10 +1,23 @@
 // Spare cell groups for metal-only changes, each one flop and six tied-off gates.
 module vlu_spare #(
-  parameter int GROUPS = 1
+  parameter int GROUPS = 1,
+  parameter int FLAG_GROUP = -1          // group whose flop holds a flag, none below 0
 ) (
-  input  logic clk
+  input  logic clk,
+  input  logic flag_next,
+  output logic flag_n
 );
 
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [GROUPS-1:0] flop_n;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  if (FLAG_GROUP >= 0) begin : g_flag
+    assign flag_n = flop_n[FLAG_GROUP];
+  end else begin : g_no_flag
+    assign flag_n = 1'b1;
+  end
+
   // The instances are kept although their outputs are open, and the floorplan finds them by
   // these names: g_group[N].u_flop, u_inv, u_nand, u_nor, u_and, u_or and u_ao21.
   /* verilator lint_off PINCONNECTEMPTY */
@@ -12,8 +25,8 @@
 
     (* keep *) DFFHQNx1_ASAP7_75t_R u_flop (
       .CLK (clk),
-      .D   (1'b0),
-      .QN  ()
+      .D   (i == FLAG_GROUP ? flag_next : 1'b0),
+      .QN  (flop_n[i])
     );
 
     (* keep *) INVx1_ASAP7_75t_R u_inv (
diff -ru a/rtl/vlu_splitter.sv b/rtl/vlu_splitter.sv
--- a/rtl/vlu_splitter.sv
+++ b/rtl/vlu_splitter.sv
@@ -1003,6 +1003,9 @@
   logic [1:0]      head_cause;
   (* keep *) logic [1:0] head_device;
   (* keep *) logic [1:0] burst_base;      // a burst but for its credit
+  (* keep *) logic [1:0] oldest_match;
+  (* keep *) logic [1:0] fault_recorded;
+  logic [1:0]      burst_allowed;          // past the device hold
   logic [1:0]      burst_ready;
   logic [1:0]      marker_ready;
   logic [1:0]      ready;
@@ -1048,7 +1051,9 @@
       misaligned = queue_head[slot].misaligned;
       burst_base[slot] = waiting && burst_room && head_translated[slot] && !head_fault[slot] && !misaligned
                       && lines_fit[slot];
-      burst_ready[slot] = burst_base[slot] && credit_ok;
+      burst_allowed[slot] = burst_base[slot]
+                         && (!head_device[slot] || (oldest_match[slot] && !fault_recorded[slot] && !cut_hold[slot]));
+      burst_ready[slot] = burst_allowed[slot] && credit_ok;
       marker_ready[slot] = waiting && !after_issue && emap_free[slot] && fault_free[slot]
                         && (misaligned || (head_translated[slot] && head_fault[slot]));
       ready[slot] = burst_ready[slot] || marker_ready[slot];
@@ -1114,7 +1119,7 @@
   assign issue_sends = issue_valid && !issue_marker;
   assign queue_slot = queue_want[older] ? older : !older;
   assign formed_slot = formed_want[older] ? older : !older;
-  assign queue_go = |queue_want && (issue_sends || credits > 4'(|burst_base)) && !flush;
+  assign queue_go = |queue_want && (issue_sends || credits > 4'(|burst_allowed)) && !flush;
   assign formed_go = !(|queue_want) && |formed_want && (issue_sends || credits > 4'd1) && !flush;
   assign xlat_go = queue_go || formed_go;
   assign xlat_slot = queue_go ? queue_slot : formed_slot;
@@ -1500,13 +1505,8 @@
   // RESPIN PROVISIONS
   // ======================================================================
 
-  // Issue does not read these in this stepping. The respin holds device bursts on them, so
-  // they are kept although nothing reads them yet. They follow the load of the slot's head
-  // run, or the load whose run comes next when the queue is empty.
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic [1:0] oldest_match;
-  (* keep *) logic [1:0] fault_recorded;
-  /* verilator lint_on UNUSEDSIGNAL */
+  // The device hold reads these. They follow the load of the slot's head run, or the load whose
+  // run comes next when the queue is empty.
   logic [1:0][2:0] head_load;
   logic [1:0][2:0] fault_load;
 
