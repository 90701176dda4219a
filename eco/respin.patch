diff -ru a/rtl/vlu.sv b/rtl/vlu.sv
--- a/rtl/vlu.sv
+++ b/rtl/vlu.sv
@@ -259,11 +259,7 @@
   logic                  count_load;
   logic                  count_burst;
   logic                  count_device;
-
-  // The ring-full event has no reader until the FQ_FULL change of the respin
-  /* verilator lint_off UNUSEDSIGNAL */
   logic                  fault_filled;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // Memory ports
   logic [1:0]            index_buffer_enable;
@@ -702,6 +698,7 @@
     .status_busy   (status_busy),
     .error_line    (error_line),
     .error_xlat    (error_xlat),
+    .fault_filled  (fault_filled),
     .count_load    (count_load),
     .count_burst   (count_burst),
     .count_device  (count_device),
diff -ru a/rtl/vlu_config.sv b/rtl/vlu_config.sv
--- a/rtl/vlu_config.sv
+++ b/rtl/vlu_config.sv
@@ -10,6 +10,7 @@
   input  logic [1:0]  status_busy,       // per slot
   input  logic        error_line,        // one-cycle set events
   input  logic        error_xlat,
+  input  logic        fault_filled,
   input  logic        count_load,        // one-cycle count events
   input  logic        count_burst,
   input  logic        count_device,
@@ -103,10 +104,7 @@
     end
   end
 
-  // Bit 2 has no reader in this stepping. It is kept for the FQ_FULL change of the respin.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [2:0] error_clear;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -129,6 +127,17 @@
     end
   end
 
+  // Fault ring full
+  logic fq_full;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fq_full <= 1'b0;
+    end else begin
+      fq_full <= (fq_full & ~error_clear[2]) | fault_filled;
+    end
+  end
+
   // Event counters
   logic [15:0] load_gray;
   logic [15:0] burst_gray;
@@ -192,14 +201,13 @@
 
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
 
diff -ru a/rtl/vlu_splitter.sv b/rtl/vlu_splitter.sv
--- a/rtl/vlu_splitter.sv
+++ b/rtl/vlu_splitter.sv
@@ -1000,6 +1000,9 @@
   logic [1:0]      head_cause;
   (* keep *) logic [1:0] head_device;
   (* keep *) logic [1:0] burst_base;      // a burst but for its credit
+  (* keep *) logic [1:0] oldest_match;
+  (* keep *) logic [1:0] fault_recorded;
+  logic [1:0]      burst_allowed;          // past the device hold
   logic [1:0]      burst_ready;
   logic [1:0]      marker_ready;
   logic [1:0]      ready;
@@ -1045,7 +1048,9 @@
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
@@ -1111,7 +1116,7 @@
   assign issue_sends = issue_valid && !issue_marker;
   assign queue_slot = queue_want[older] ? older : !older;
   assign formed_slot = formed_want[older] ? older : !older;
-  assign queue_go = |queue_want && (issue_sends || credits > 4'(|burst_base)) && !flush;
+  assign queue_go = |queue_want && (issue_sends || credits > 4'(|burst_allowed)) && !flush;
   assign formed_go = !(|queue_want) && |formed_want && (issue_sends || credits > 4'd1) && !flush;
   assign xlat_go = queue_go || formed_go;
   assign xlat_slot = queue_go ? queue_slot : formed_slot;
@@ -1483,13 +1488,8 @@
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
 
