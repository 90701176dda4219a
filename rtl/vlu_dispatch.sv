// Dispatch queue with the slot choice, the load table and the start of each slot's front end.
module vlu_dispatch
  import vlu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  flush,
  input  logic                  enable,

  // Dispatch port
  input  logic                  dispatch_valid,
  output logic                  dispatch_ready,
  input  logic [1:0]            dispatch_kind,
  input  logic                  dispatch_fof,
  input  logic                  dispatch_masked,
  input  logic [1:0]            dispatch_width,
  input  logic [1:0]            dispatch_index_width,
  input  logic [47:0]           dispatch_base,
  input  logic [47:0]           dispatch_stride,
  input  logic [10:0]           dispatch_vl,
  input  logic [4:0]            dispatch_vd,
  input  logic [5:0]            dispatch_tag,

  // Load table, [slot][load number]
  output logic [1:0][7:0]       load_valid,
  output logic [1:0][7:0][5:0]  load_tag,
  output logic [1:0][7:0][4:0]  load_vd,
  output logic [1:0][7:0][1:0]  load_width,
  output logic [1:0][7:0][10:0] load_vl,
  output logic [1:0][7:0]       load_masked,
  output logic [1:0][7:0]       load_fof,
  output logic [1:0][7:0][1:0]  load_step_mode,
  output logic [1:0][7:0][6:0]  load_step,
  input  logic                  load_free,
  input  logic                  load_free_slot,
  input  logic [2:0]            load_free_seq,          // load number

  // Streams for index fill
  output logic                  stream_push,
  output logic                  stream_slot,
  output logic [2:0]            stream_load,
  output logic [5:0]            stream_index_beats,
  output logic                  stream_masked,
  input  logic                  stream_done,
  input  logic                  stream_done_slot,

  // Front ends
  output logic                  walk_valid,
  output logic                  walk_slot,
  output logic [2:0]            walk_load,
  output logic [1:0]            walk_kind,
  output logic [1:0]            walk_index_width,
  output logic [47:0]           walk_base,
  output logic [47:0]           walk_stride,
  input  logic                  walk_take,
  input  logic [1:0]            front_release,
  output logic [1:0][2:0]       front_load,             // load held by each slot's front end

  // Status
  output logic                  status_idle,
  output logic [1:0]            status_busy,
  output logic                  commit_busy
);

  // INPUT REGISTER
  logic        ready;
  logic        choice;
  logic        transfer;
  logic        input_valid;
  logic        input_slot;
  logic [2:0]  input_load;
  logic [1:0]  input_kind;
  logic        input_fof;
  logic        input_masked;
  logic [1:0]  input_width;
  logic [1:0]  input_index_width;
  logic [47:0] input_base;
  logic [47:0] input_stride;
  logic [10:0] input_vl;
  logic [4:0]  input_vd;
  logic [5:0]  input_tag;

  logic [1:0]      front_busy;
  logic [1:0][2:0] next_load;

  assign dispatch_ready = ready;
  assign transfer = dispatch_valid && ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  // The fields are taken whenever the unit is ready, so that the valid port drives one flop
  always_ff @(posedge clk) begin
    if (ready) begin
      input_slot <= choice;
      input_load <= next_load[choice];
      input_kind <= dispatch_kind == 2'd3 ? KIND_UNIT : dispatch_kind;
      input_fof <= dispatch_fof && (dispatch_kind == KIND_UNIT || dispatch_kind == 2'd3);
      input_masked <= dispatch_masked;
      input_width <= dispatch_width;
      input_index_width <= dispatch_index_width;
      input_base <= dispatch_base;
      input_stride <= dispatch_stride;
      input_vl <= dispatch_vl;
      input_vd <= dispatch_vd;
      input_tag <= dispatch_tag;
    end
  end

  // DERIVED FIELDS
  logic        input_indexed;
  logic        input_short_stride;
  logic [1:0]  input_step_mode;
  logic [6:0]  input_step;
  logic [13:0] input_index_bytes;
  logic [8:0]  input_index_beats;
  logic        input_stream;
  logic        input_write;

  assign input_indexed = input_kind == KIND_INDEXED;
  assign input_short_stride = input_stride[47:7] == '0 && input_stride[6:0] <= 7'd64;

  always_comb begin
    input_step_mode = 2'd0;
    input_step = 7'd1 << input_width;
    if (input_kind == KIND_STRIDED) begin
      input_step_mode = input_short_stride ? 2'd1 : 2'd2;
      input_step = input_short_stride ? input_stride[6:0] : 7'd0;
    end
  end

  // The micro-op's VLMAX keeps an index group within 1024 bytes, so at most 32 beats
  assign input_index_bytes = 14'(input_vl) << input_index_width;
  assign input_index_beats = input_indexed ? 9'((input_index_bytes + 14'd31) >> 5) : 9'd0;
  assign input_stream = input_masked || input_index_beats != 9'd0;

  // A micro-op taken on the edge that samples the flush is dropped here with the others
  assign input_write = input_valid && !flush;

  assign stream_push = input_write && input_stream;
  assign stream_slot = input_slot;
  assign stream_load = input_load;
  assign stream_index_beats = input_index_beats[5:0];
  assign stream_masked = input_masked;

  // LOAD TABLE
  logic [1:0][7:0] valid_next;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int number = 0; number < 8; number++) begin
        valid_next[slot][number] = load_valid[slot][number];
        if (load_free && load_free_slot == 1'(slot) && load_free_seq == 3'(number)) begin
          valid_next[slot][number] = 1'b0;
        end
        if (input_write && input_slot == 1'(slot) && input_load == 3'(number)) begin
          valid_next[slot][number] = 1'b1;
        end
        if (flush) begin
          valid_next[slot][number] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_valid <= '0;
    end else begin
      load_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      load_tag[input_slot][input_load] <= input_tag;
      load_vd[input_slot][input_load] <= input_vd;
      load_width[input_slot][input_load] <= input_width;
      load_vl[input_slot][input_load] <= input_vl;
      load_masked[input_slot][input_load] <= input_masked;
      load_fof[input_slot][input_load] <= input_fof;
      load_step_mode[input_slot][input_load] <= input_step_mode;
      load_step[input_slot][input_load] <= input_step;
    end
  end

  // WALK FIELDS
  // Kept per slot, fixed while the front end is busy. A unit-stride load walks with its element
  // width as the stride.
  logic [1:0][1:0]  slot_kind;
  logic [1:0][1:0]  slot_index_width;
  logic [1:0][47:0] slot_base;
  logic [1:0][47:0] slot_stride;
  logic [47:0]      input_walk_stride;

  assign input_walk_stride = input_kind == KIND_UNIT ? 48'd1 << input_width : input_stride;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      slot_kind[input_slot] <= input_kind;
      slot_index_width[input_slot] <= input_index_width;
      slot_base[input_slot] <= input_base;
      slot_stride[input_slot] <= input_walk_stride;
    end
  end

  // FRONT ENDS
  // Walks go in dispatch order. The younger front end waits for the older one's walk even
  // when its own stream is complete first. A walk can start in the cycle in which its load
  // enters the table, with the walk fields taken from the input register.
  logic [1:0] started;
  logic [1:0] walked;
  logic       first_front;
  logic [1:0] start;
  logic [1:0] unwalked;
  logic       fresh;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      start[slot] = (input_write && !input_stream && input_slot == 1'(slot))
                 || (stream_done && stream_done_slot == 1'(slot));
      unwalked[slot] = front_busy[slot] && !walked[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_load <= '0;
      started <= '0;
      walked <= '0;
      first_front <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (transfer && choice == 1'(slot)) begin
          front_load[slot] <= next_load[slot];
          started[slot] <= 1'b0;
          walked[slot] <= 1'b0;
        end else if (flush || front_release[slot]) begin
          started[slot] <= 1'b0;
          walked[slot] <= 1'b0;
        end else begin
          if (start[slot]) begin
            started[slot] <= 1'b1;
          end
          if (walk_take && walk_slot == 1'(slot)) begin
            walked[slot] <= 1'b1;
          end
        end
      end
      if (transfer) begin
        first_front <= unwalked[!choice] && !flush && !(walk_take && walk_slot != choice)
                       ? !choice : choice;
      end
    end
  end

  // Oldest unwalked front end
  always_comb begin
    walk_slot = unwalked[0] && unwalked[1] ? first_front : unwalked[1];
    walk_valid = unwalked[walk_slot] && (started[walk_slot] || start[walk_slot]);
    walk_load = front_load[walk_slot];
    fresh = input_valid && input_slot == walk_slot;
    walk_kind = fresh ? input_kind : slot_kind[walk_slot];
    walk_index_width = fresh ? input_index_width : slot_index_width[walk_slot];
    walk_base = fresh ? input_base : slot_base[walk_slot];
    walk_stride = fresh ? input_walk_stride : slot_stride[walk_slot];
  end

  // SLOT CHOICE
  // The ready register looks one edge ahead. A slot that takes the micro-op at this edge can take
  // no other, so the port only chooses between two outcomes worked out without it.
  logic [1:0]      busy_next;
  logic [1:0]      can_take;
  logic            last_slot;
  logic            ready_idle;
  logic            choice_idle;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      busy_next[slot] = front_busy[slot] && !front_release[slot] && !flush;
      if (transfer && choice == 1'(slot)) begin
        busy_next[slot] = 1'b1;
      end
      can_take[slot] = !front_busy[slot] || front_release[slot] || flush;
      can_take[slot] = can_take[slot] && !valid_next[slot][next_load[slot]];
    end
  end

  assign ready_idle = enable && |can_take;
  assign choice_idle = can_take[0] && can_take[1] ? !last_slot : can_take[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_busy <= '0;
      next_load <= '0;
      last_slot <= 1'b1;
      ready <= 1'b0;
      choice <= 1'b0;
    end else begin
      front_busy <= busy_next;
      if (transfer) begin
        next_load[choice] <= next_load[choice] + 3'd1;
        last_slot <= choice;
        ready <= enable && can_take[!choice];
        choice <= !choice;
      end else begin
        ready <= ready_idle;
        choice <= choice_idle;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_idle <= 1'b1;
      status_busy <= '0;
      commit_busy <= 1'b0;
    end else begin
      status_idle <= !(|valid_next) && !transfer;
      status_busy[0] <= |valid_next[0] || busy_next[0];
      status_busy[1] <= |valid_next[1] || busy_next[1];
      commit_busy <= |valid_next || transfer;
    end
  end

endmodule
