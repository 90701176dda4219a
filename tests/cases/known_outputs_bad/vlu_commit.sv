// Commit inputs, report state of each load, and the fault and completion report.
module vlu_commit
  import vlu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,

  // Commit ports
  input  logic                  commit_oldest_valid,
  input  logic [5:0]            commit_oldest_tag,
  input  logic                  commit_retire,
  input  logic [5:0]            commit_retire_tag,
  input  logic                  commit_flush,

  // Registered copies for the other units
  output logic                  flush,
  output logic                  oldest_valid,
  output logic [5:0]            oldest_tag,

  // Load table, [slot][load number]
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_valid,
  input  logic [1:0][LOADS_PER_SLOT-1:0][5:0]   load_tag,
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_fof,
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_front_done,
  input  logic [1:0][LOADS_PER_SLOT-1:0][10:0]  load_entries,
  output logic                  load_free,
  output logic                  load_free_slot,
  output logic [LOAD_BITS-1:0]  load_free_seq,          // load number

  // Entries leaving the write port
  input  logic                  entry_done,
  input  logic                  entry_done_slot,
  input  logic                  entry_done_seq,
  input  logic                  entry_done_marker,

  // Fault ring heads
  input  logic [1:0]            fault_head_valid,
  input  logic [1:0]            fault_head_seq,
  input  logic [1:0][9:0]       fault_head_element,
  input  logic [1:0][1:0]       fault_head_cause,
  output logic [1:0]            fault_pop,

  // Fault and completion report
  output logic                  fault_valid,
  input  logic                  fault_ready,
  output logic [1:0]            fault_kind,
  output logic [5:0]            fault_tag,
  output logic [9:0]            fault_element,
  output logic [1:0]            fault_cause,

  output logic                  count_load
);

  // COMMIT INPUT REGISTERS
  logic       retire_valid;
  logic [5:0] retire_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush <= 1'b0;
      oldest_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      flush <= commit_flush;
      oldest_valid <= commit_oldest_valid;
      retire_valid <= commit_retire;
    end
    oldest_tag <= commit_oldest_tag;
    retire_tag <= commit_retire_tag;
  end

  // LOAD STATE
  localparam int LOADS = 2 * LOADS_PER_SLOT;

  logic [1:0][LOADS_PER_SLOT-1:0][5:0]  markers_waiting;    // markers out whose fault entry is not taken
  logic [1:0][LOADS_PER_SLOT-1:0]       faulted;
  logic [1:0][LOADS_PER_SLOT-1:0][9:0]  first_element;
  logic [1:0][LOADS_PER_SLOT-1:0][1:0]  first_cause;
  logic [1:0][LOADS_PER_SLOT-1:0]       trim_offered;
  logic [1:0][LOADS_PER_SLOT-1:0]       fault_offered;
  logic [1:0][LOADS_PER_SLOT-1:0]       done_offered;
  logic [1:0][LOADS_PER_SLOT-1:0]       done_taken;

  // RETIRE
  logic [1:0][LOADS_PER_SLOT-1:0] retiring;

  always_comb begin
    load_free_seq = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int number = 0; number < LOADS_PER_SLOT; number++) begin
        retiring[slot][number] = retire_valid && load_valid[slot][number] && done_taken[slot][number]
                                 && load_tag[slot][number] == retire_tag;
        if (retiring[slot][number]) begin
          load_free_seq = load_free_seq | LOAD_BITS'(number);
        end
      end
    end
    load_free = retiring != '0;
    load_free_slot = retiring[1] != '0;
  end

  // LOAD ORDER
  // Entries of a slot leave the write port in the order of its loads, and the load of each is
  // found as in the extract: the number steps past a load once its front end is done and all its
  // entries are out, together with any following done loads that wrote no entry, and after a
  // flush it is taken from the first load that becomes valid.
  logic [1:0][LOAD_BITS-1:0]      order_load;
  logic [1:0][10:0]               order_count;
  logic [1:0]                     order_resync;
  logic [1:0][LOADS_PER_SLOT-1:0] order_passed;     // every entry is out, not yet retired
  logic [1:0][LOAD_BITS-1:0]      order_first;
  logic [1:0]                     order_drained;    // the load is complete
  logic [1:0]                     order_finishing;  // the load is complete with this cycle's entry
  logic [1:0]                     order_step;
  logic [1:0][LOAD_BITS:0]        order_span;       // loads passed in a step, 1 to 8
  logic [1:0][LOADS_PER_SLOT-1:0] order_within;
  logic [1:0]                     entry_out;

  assign entry_out[0] = entry_done && !entry_done_slot;
  assign entry_out[1] = entry_done && entry_done_slot;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [LOAD_BITS-1:0]      number;
      logic [LOADS_PER_SLOT-1:0] empty;
      logic [LOADS_PER_SLOT-1:0] ahead;

      number = order_load[slot];
      order_drained[slot] = load_front_done[slot][number] && !order_passed[slot][number]
                            && order_count[slot] == load_entries[slot][number];
      order_finishing[slot] = load_front_done[slot][number] && !order_passed[slot][number]
                              && order_count[slot] + 11'd1 == load_entries[slot][number];
      order_step[slot] = !order_resync[slot]
                         && (entry_out[slot] ? order_finishing[slot] : order_drained[slot]);

      // Done loads without entries after the pointer
      for (int i = 0; i < LOADS_PER_SLOT; i++) begin
        empty[i] = load_front_done[slot][i] && !order_passed[slot][i] && load_entries[slot][i] == 11'd0;
      end
      for (int k = 0; k < LOADS_PER_SLOT; k++) begin
        ahead[k] = empty[number + LOAD_BITS'(k)];
      end
      order_span[slot] = (LOAD_BITS + 1)'(LOADS_PER_SLOT);
      for (int k = LOADS_PER_SLOT - 1; k >= 1; k--) begin
        if (!ahead[k]) begin
          order_span[slot] = (LOAD_BITS + 1)'(k);
        end
      end
      for (int i = 0; i < LOADS_PER_SLOT; i++) begin
        order_within[slot][i] = {1'b0, LOAD_BITS'(i) - number} < order_span[slot];
      end

      // Load taken up after a flush
      order_first[slot] = '0;
      for (int i = 0; i < LOADS_PER_SLOT; i++) begin
        if (load_valid[slot][i]) begin
          order_first[slot] = order_first[slot] | LOAD_BITS'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset || flush) begin
        if (core_reset) begin
          order_load[slot] <= '0;
        end
        order_count[slot] <= '0;
        order_resync[slot] <= 1'b1;
      end else if (order_resync[slot]) begin
        if (load_valid[slot] != '0) begin
          order_load[slot] <= order_first[slot];
          order_resync[slot] <= 1'b0;
        end
      end else if (order_step[slot]) begin
        order_load[slot] <= order_load[slot] + order_span[slot][LOAD_BITS-1:0];
        order_count[slot] <= '0;
      end else if (entry_out[slot]) begin
        order_count[slot] <= order_count[slot] + 11'd1;
      end
    end
  end

  // With every load number of a slot in use, the load after the youngest is the oldest, which
  // was passed long ago and may have no entries. The flag keeps a number from being passed again
  // before its load retires and the number is dispatched anew.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int i = 0; i < LOADS_PER_SLOT; i++) begin
        if (core_reset || flush || retiring[slot][i]) begin
          order_passed[slot][i] <= 1'b0;
        end else if (order_step[slot] && order_within[slot][i]) begin
          order_passed[slot][i] <= 1'b1;
        end
      end
    end
  end

  // FAULT ORDER
  // Fault entries are taken in the order of their markers. The head entry belongs to the oldest
  // load with a marker waiting, which is never younger than the entry-order load.
  logic [1:0][LOAD_BITS-1:0] fault_load;
  logic [1:0]                fault_step;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic waiting;

      waiting = markers_waiting[slot][fault_load[slot]] != 6'd0;
      fault_pop[slot] = waiting && fault_head_valid[slot];
      fault_step[slot] = !waiting && fault_load[slot] != order_load[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset) begin
        fault_load[slot] <= '0;
      end else if (order_resync[slot]) begin
        fault_load[slot] <= order_first[slot];
      end else if (fault_step[slot]) begin
        fault_load[slot] <= fault_load[slot] + LOAD_BITS'(1);
      end
    end
  end

  // REPORT CHOICE
  // A load offers TRIM or FAULT once its first fault entry is in, and DONE once every
  // element-map entry it wrote has left the write port and none of its markers is pending.
  logic [1:0][LOADS_PER_SLOT-1:0]       trims;
  logic [1:0][LOADS_PER_SLOT-1:0][1:0]  candidate_kind;
  logic [LOADS-1:0]                     candidate;
  logic [LOADS-1:0]                     candidate_rotated;
  logic [LOAD_BITS:0]                   rotation;
  logic [LOAD_BITS:0]                   offset;
  logic [LOAD_BITS:0]                   pick;
  logic                                 pick_slot;
  logic [LOAD_BITS-1:0]                 pick_load;
  logic [1:0]                           pick_kind;
  logic                                 report_slot;
  logic [LOAD_BITS-1:0]                 report_number;
  logic                                 report_load;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int number = 0; number < LOADS_PER_SLOT; number++) begin
        logic fault_due;
        logic trim_due;
        logic done_due;

        trims[slot][number] = load_fof[slot][number] && first_element[slot][number] != 10'd0;
        trim_due = faulted[slot][number] && trims[slot][number] && !trim_offered[slot][number];
        fault_due = faulted[slot][number] && !trims[slot][number] && !fault_offered[slot][number]
                    && oldest_valid && oldest_tag == load_tag[slot][number];
        done_due = (!faulted[slot][number] || (trims[slot][number] && trim_offered[slot][number]))
                   && !done_offered[slot][number] && order_passed[slot][number]
                   && markers_waiting[slot][number] == 6'd0;
        candidate[LOADS_PER_SLOT * slot + number] = load_valid[slot][number]
                                                    && (trim_due || fault_due || done_due);
        candidate_kind[slot][number] = trim_due ? REPORT_TRIM : fault_due ? REPORT_FAULT : REPORT_DONE;
      end
    end

    // Rotating choice among the loads of both slots
    for (int i = 0; i < LOADS; i++) begin
      candidate_rotated[i] = candidate[rotation + (LOAD_BITS + 1)'(i)];
    end
    offset = '0;
    for (int step = LOADS - 1; step >= 0; step--) begin
      if (candidate_rotated[step]) begin
        offset = (LOAD_BITS + 1)'(step);
      end
    end
    pick = rotation + offset;
    pick_slot = pick[LOAD_BITS];
    pick_load = pick[LOAD_BITS-1:0];
    pick_kind = candidate_kind[pick_slot][pick_load];
    report_load = candidate != '0 && !flush && !commit_flush && (!fault_valid || fault_ready);
  end

  // REPORT REGISTER
  // A flush at the port withdraws the offer in the next cycle, ahead of the registered flush.
  always_ff @(posedge clk) begin
    if (commit_flush) begin
      fault_valid <= 1'b0;
    end else if (report_load) begin
      fault_valid <= 1'b1;
    end else if (fault_ready) begin
      fault_valid <= 1'b0;
    end

    if (core_reset) begin
      rotation <= '0;
      count_load <= 1'b0;
    end else begin
      if (report_load) begin
        rotation <= pick + 1'b1;
      end
      count_load <= fault_valid && fault_ready && fault_kind == REPORT_DONE;
    end

    if (report_load) begin
      report_slot <= pick_slot;
      report_number <= pick_load;
      fault_kind <= pick_kind;
      fault_tag <= load_tag[pick_slot][pick_load];
      fault_element <= pick_kind == REPORT_DONE ? 10'd0 : first_element[pick_slot][pick_load];
      fault_cause <= pick_kind == REPORT_FAULT ? first_cause[pick_slot][pick_load] : 2'd0;
    end
  end

  // LOAD STATE UPDATE
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int number = 0; number < LOADS_PER_SLOT; number++) begin
        logic chosen;
        logic marker_out;
        logic marker_taken;

        chosen = report_load && pick == (LOAD_BITS + 1)'(LOADS_PER_SLOT * slot + number);
        marker_out = entry_out[slot] && entry_done_marker && order_load[slot] == LOAD_BITS'(number);
        marker_taken = fault_pop[slot] && fault_load[slot] == LOAD_BITS'(number);
        if (core_reset || flush || retiring[slot][number]) begin
          markers_waiting[slot][number] <= '0;
          faulted[slot][number] <= 1'b0;
          trim_offered[slot][number] <= 1'b0;
          fault_offered[slot][number] <= 1'b0;
          done_offered[slot][number] <= 1'b0;
          done_taken[slot][number] <= 1'b0;
        end else begin
          markers_waiting[slot][number] <= markers_waiting[slot][number] + 6'(marker_out)
                                           - 6'(marker_taken);
          if (marker_taken && !faulted[slot][number]) begin
            faulted[slot][number] <= 1'b1;
            first_element[slot][number] <= fault_head_element[slot];
            first_cause[slot][number] <= fault_head_cause[slot];
          end
          if (chosen) begin
            case (candidate_kind[slot][number])
              REPORT_TRIM: trim_offered[slot][number] <= 1'b1;
              REPORT_FAULT: fault_offered[slot][number] <= 1'b1;
              default: done_offered[slot][number] <= 1'b1;
            endcase
          end
          if (fault_valid && fault_ready && fault_kind == REPORT_DONE
              && report_slot == 1'(slot) && report_number == LOAD_BITS'(number)) begin
            done_taken[slot][number] <= 1'b1;
          end
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (entry_out[slot] && !flush) begin
          assert (!order_resync[slot] && !order_drained[slot]);
          assert (entry_done_seq == order_load[slot][0]);
          assert (load_valid[slot][order_load[slot]]);
        end
        if (fault_pop[slot] && !flush) begin
          assert (fault_head_seq[slot] == fault_load[slot][0]);
        end
        if (!order_resync[slot] && load_valid[slot][order_load[slot]]) begin
          assert (order_count[slot] <= load_entries[slot][order_load[slot]]);
        end
      end
    end
  end

endmodule
