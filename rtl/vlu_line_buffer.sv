// Line input register, line-buffer bank writes and the per-slot line rings.
module vlu_line_buffer (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  flush,
  input  logic                  scan_en,

  // Line return
  input  logic                  line_valid,
  input  logic [6:0]            line_tag,
  input  logic [511:0]          line_data,

  // Reservation from issue
  input  logic                  line_reserve,
  input  logic                  line_reserve_slot,
  input  logic [6:0]            line_reserve_count,     // 1 to 64
  output logic [1:0][6:0]       line_free_count,
  output logic [1:0][5:0]       line_tail,

  // Arrival and release for the extract
  output logic [1:0][63:0]      line_arrived,
  input  logic                  line_release,
  input  logic                  line_release_slot,
  input  logic [5:0]            line_release_index,
  input  logic [1:0]            line_release_count,     // 1 or 2 entries from the index

  // Bank write ports of u_line_bank[7:0]
  output logic [7:0]            line_bank_write,
  output logic [7:0][6:0]       line_bank_write_address,
  output logic [7:0][63:0]      line_bank_write_data,

  output logic                  error_line
);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_RESERVED = 2'd1;
  localparam logic [1:0] ENTRY_ARRIVED = 2'd2;
  localparam logic [1:0] ENTRY_DISCARDED = 2'd3;

  // LINE INPUT REGISTER
  logic         input_valid;
  logic [6:0]   input_tag;
  logic [511:0] input_data;
  logic         input_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= line_valid;
    end
    input_tag <= line_tag;
  end

  vlu_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (line_valid),
    .reset   (core_reset),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= line_data;
  end

  // ENTRY STATES
  logic [1:0][63:0][1:0] state;
  logic [1:0][6:0]       head;
  logic [1:0][6:0]       tail;

  logic       input_slot;
  logic [5:0] input_index;
  logic [1:0] input_state;
  logic       accept;
  logic       discard;

  assign input_slot = input_tag[6];
  assign input_index = input_tag[5:0];
  assign input_state = state[input_slot][input_index];
  assign accept = input_valid && input_state == ENTRY_RESERVED;
  assign discard = input_valid && input_state == ENTRY_DISCARDED;

  // BANK WRITE
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      line_bank_write[bank] = accept;
      line_bank_write_address[bank] = input_tag;
      line_bank_write_data[bank] = input_data[64 * bank +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_line <= 1'b0;
    end else begin
      error_line <= input_valid && !accept && !discard;
    end
  end

  // RESERVATION
  // The tail moves at once so that the next burst sees it, and the entries are marked a cycle
  // later to keep the mask decode off the issue path. Lines cannot return that early.
  logic       mark_pending;
  logic       mark_slot;
  logic [5:0] mark_start;
  logic [6:0] mark_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mark_pending <= 1'b0;
    end else begin
      mark_pending <= line_reserve;
    end
    mark_slot <= line_reserve_slot;
    mark_start <= tail[line_reserve_slot][5:0];
    mark_count <= line_reserve_count;
  end

  logic [63:0] mark_run;
  logic [63:0] mark_mask;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      mark_run[i] = 7'(i) < mark_count;
    end
  end

  assign mark_mask = (mark_run << mark_start) | (mark_run >> (7'd64 - {1'b0, mark_start}));

  // RELEASE
  logic [63:0] release_mask;

  always_comb begin
    release_mask = '0;
    release_mask[line_release_index] = 1'b1;
    release_mask[line_release_index + 6'd1] = line_release_count == 2'd2;
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int i = 0; i < 64; i++) begin
        logic marked;
        logic arrives;
        logic released;

        marked = mark_pending && mark_slot == 1'(slot) && mark_mask[i];
        arrives = input_valid && input_slot == 1'(slot) && input_index == 6'(i);
        released = line_release && line_release_slot == 1'(slot) && release_mask[i];

        if (core_reset) begin
          state[slot][i] <= ENTRY_FREE;
        end else begin
          case (state[slot][i])
            ENTRY_FREE: begin
              if (marked) begin
                state[slot][i] <= flush ? ENTRY_DISCARDED : ENTRY_RESERVED;
              end
            end
            ENTRY_RESERVED: begin
              if (arrives) begin
                state[slot][i] <= flush ? ENTRY_FREE : ENTRY_ARRIVED;
              end else if (flush) begin
                state[slot][i] <= ENTRY_DISCARDED;
              end
            end
            ENTRY_ARRIVED: begin
              if (released || flush) begin
                state[slot][i] <= ENTRY_FREE;
              end
            end
            default: begin
              if (arrives) begin
                state[slot][i] <= ENTRY_FREE;
              end
            end
          endcase
        end
      end
    end
  end

  // POINTERS
  // The head steps over up to two free entries a cycle. Between head and tail an entry is free
  // only once released or after a flush, and a discarded entry holds the head until its line is in.
  // Entries of a reservation still read free in the cycle before they are marked, so the head stops
  // short of the first of them. Stopping it for the whole cycle would freeze it under a burst a cycle.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [6:0] used;
      logic       marking;
      logic       first_free;
      logic       second_free;

      used = tail[slot] - head[slot];
      marking = mark_pending && mark_slot == 1'(slot);
      first_free = used != 7'd0 && state[slot][head[slot][5:0]] == ENTRY_FREE
                   && !(marking && head[slot][5:0] == mark_start);
      second_free = used > 7'd1 && state[slot][head[slot][5:0] + 6'd1] == ENTRY_FREE
                    && !(marking && head[slot][5:0] + 6'd1 == mark_start);

      if (core_reset) begin
        head[slot] <= '0;
        tail[slot] <= '0;
      end else begin
        if (line_reserve && line_reserve_slot == 1'(slot)) begin
          tail[slot] <= tail[slot] + line_reserve_count;
        end
        if (first_free) begin
          head[slot] <= head[slot] + (second_free ? 7'd2 : 7'd1);
        end
      end
    end
  end

  // OUTPUTS TO ISSUE AND EXTRACT
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      line_free_count[slot] = 7'd64 - (tail[slot] - head[slot]);
      line_tail[slot] = tail[slot][5:0];
      for (int i = 0; i < 64; i++) begin
        line_arrived[slot][i] = state[slot][i] == ENTRY_ARRIVED;
      end
    end
  end

endmodule
