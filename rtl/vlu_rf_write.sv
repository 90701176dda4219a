// Merge register, v0 masking and the register-file write port.
module vlu_rf_write
  import vlu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  flush,
  input  logic                  scan_en,

  // Load table, [slot][load number]
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_valid,
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_front_done,
  input  logic [1:0][LOADS_PER_SLOT-1:0][10:0]  load_entries,
  input  logic                  load_free,
  input  logic                  load_free_slot,
  input  logic [LOAD_BITS-1:0]  load_free_seq,          // load number

  // Windows and events from the extract
  output logic                  window_ready,           // a window offered in the next cycle is taken
  input  logic                  window_valid,
  input  logic                  window_event,
  input  logic                  window_last,
  input  logic                  window_slot,
  input  logic                  window_seq,
  input  logic [5:0]            window_tag,
  input  logic                  window_masked,
  input  logic [1:0]            window_width,
  input  logic [9:0]            window_element,
  input  logic [5:0]            window_row,
  input  logic [511:0]          window_data,
  input  logic [63:0]           window_enable,

  // v0 copy in the index buffer
  output logic                  v0_read,
  output logic                  v0_read_slot,
  output logic [5:0]            v0_read_row,
  input  logic                  v0_grant,
  input  logic [255:0]          v0_data,

  // Register-file write port
  output logic                  rf_valid,
  output logic [5:0]            rf_row,
  output logic [511:0]          rf_data,
  output logic [63:0]           rf_be,
  output logic [5:0]            rf_tag,

  // Element-map entries that have left the write port
  output logic                  entry_done,
  output logic                  entry_done_slot,
  output logic                  entry_done_seq,
  output logic                  entry_done_marker
);

  // LOAD ORDER
  // Windows of a slot come in the order of its loads, and the load of each is found as in the
  // extract: the number steps past a load once its front end is done and all its entries are in,
  // together with any following done loads that wrote no entry, and after a flush it is taken
  // from the first load that becomes valid.
  logic [1:0][LOAD_BITS-1:0]      order_load;
  logic [1:0][10:0]               order_count;
  logic [1:0]                     order_resync;
  logic [1:0][LOADS_PER_SLOT-1:0] order_passed;     // stepped past and not yet retired
  logic [1:0][LOAD_BITS-1:0]      order_first;
  logic [1:0]                     order_drained;    // the load is complete
  logic [1:0]                     order_finishing;  // the load is complete with this cycle's entry
  logic [1:0]                     order_step;
  logic [1:0][LOAD_BITS:0]        order_span;       // loads passed in a step, 1 to 8
  logic [1:0][LOADS_PER_SLOT-1:0] order_within;
  logic [1:0]                     entry_in;         // last window of an entry taken
  logic [LOAD_BITS-1:0]           window_load;

  assign window_load = order_load[window_slot];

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
                         && (entry_in[slot] ? order_finishing[slot] : order_drained[slot]);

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
      end else if (entry_in[slot]) begin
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
        if (core_reset || flush
            || (load_free && load_free_slot == 1'(slot) && load_free_seq == LOAD_BITS'(i))) begin
          order_passed[slot][i] <= 1'b0;
        end else if (order_step[slot] && order_within[slot][i]) begin
          order_passed[slot][i] <= 1'b1;
        end
      end
    end
  end

  // MERGE REGISTER
  logic                 merge_valid;
  logic                 merge_event;
  logic                 merge_last;
  logic                 merge_slot;
  logic [LOAD_BITS-1:0] merge_load;
  logic [5:0]           merge_tag;
  logic                 merge_masked;
  logic [1:0]           merge_width;
  logic [9:0]           merge_start;            // first element of the row
  logic [5:0]           merge_row;
  logic [511:0]         merge_data;
  logic [63:0]          merge_enable;

  // v0 state of the row in the merge register
  logic         v0_waiting;
  logic         v0_arriving;
  logic         mask_ready;
  logic [63:0]  mask_bits;

  logic accept;
  logic take;
  logic same_row;
  logic merges;
  logic replaces;
  logic merge_free;
  logic send;

  assign take = window_valid && accept;
  assign entry_in[0] = take && window_last && !window_slot;
  assign entry_in[1] = take && window_last && window_slot;
  assign same_row = merge_valid && !merge_event && !merge_last && !window_event
                    && window_slot == merge_slot && window_row == merge_row;
  assign merges = take && same_row;
  assign replaces = take && !same_row;
  assign merge_free = (merge_masked && !merge_event) ? mask_ready : 1'b1;
  assign send = merge_valid && merge_free && (replaces || merge_event || merge_last);

  // Acceptance is promised a cycle ahead, because the extract has a bank read in flight that
  // cannot wait. A new masked row holds the port until its v0 bits are in.
  always_comb begin
    if (replaces) begin
      window_ready = window_event || !window_masked;
    end else begin
      window_ready = send || !merge_valid || merge_event || !merge_masked || mask_ready || v0_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      accept <= 1'b0;
    end else begin
      accept <= window_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      merge_valid <= 1'b0;
    end else if (replaces) begin
      merge_valid <= 1'b1;
    end else if (send) begin
      merge_valid <= 1'b0;
    end

    if (replaces) begin
      merge_event <= window_event;
      merge_last <= window_last;
      merge_slot <= window_slot;
      merge_load <= window_load;
      merge_tag <= window_tag;
      merge_masked <= window_masked;
      merge_width <= window_width;
      merge_start <= window_element & ~(10'h3f >> window_width);
      merge_row <= window_row;
      merge_enable <= window_enable;
    end else if (merges) begin
      merge_last <= window_last;
      merge_enable <= merge_enable | window_enable;
    end

    for (int b = 0; b < 64; b++) begin
      if (replaces || (merges && window_enable[b])) begin
        merge_data[8 * b +: 8] <= window_data[8 * b +: 8];
      end
    end
  end

  // V0 READ
  assign v0_read = v0_waiting;
  assign v0_read_slot = merge_slot;
  assign v0_read_row = {1'b1, merge_load, merge_start[9:8]};

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      v0_waiting <= 1'b0;
      v0_arriving <= 1'b0;
      mask_ready <= 1'b0;
    end else if (replaces) begin
      v0_waiting <= window_masked && !window_event;
      v0_arriving <= 1'b0;
      mask_ready <= 1'b0;
    end else begin
      if (v0_waiting && v0_grant) begin
        v0_waiting <= 1'b0;
      end
      v0_arriving <= v0_waiting && v0_grant;
      if (v0_arriving) begin
        mask_ready <= 1'b1;
      end
    end

    if (v0_arriving) begin
      mask_bits <= 64'(v0_data >> merge_start[7:0]);
    end
  end

  // OUTPUT REGISTER
  logic [63:0] active_bytes;
  logic        row_send;
  logic        output_clock;

  assign row_send = send && !merge_event;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      active_bytes[b] = !merge_masked || mask_bits[b >> merge_width];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      rf_valid <= 1'b0;
      entry_done <= 1'b0;
    end else begin
      rf_valid <= row_send;
      entry_done <= send && (merge_event || merge_last);
    end
    entry_done_slot <= merge_slot;
    entry_done_seq <= merge_load[0];
    entry_done_marker <= merge_event;
  end

  vlu_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (row_send),
    .reset   (core_reset),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rf_row <= merge_row;
    rf_tag <= merge_tag;
    rf_data <= merge_data;
    rf_be <= merge_enable & active_bytes;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(replaces && merge_valid && !merge_free));
      assert (!(take && window_seq != window_load[0]));
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(take && window_slot == 1'(slot) && (order_resync[slot] || order_drained[slot])));
      end
      assert (!(load_free && !flush && !order_passed[load_free_slot][load_free_seq]));
    end
  end

endmodule
