// Page splitter: front-end walk, run forming, page allocation, issue and split-list records.
module vlu_splitter
  import vlu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  flush,
  input  logic                  scan_en,

  // Front ends
  input  logic                  walk_valid,
  input  logic                  walk_slot,
  input  logic [2:0]            walk_load,
  input  logic [1:0]            walk_kind,
  input  logic [1:0]            walk_index_width,
  input  logic [47:0]           walk_base,
  input  logic [47:0]           walk_stride,
  output logic                  walk_take,
  output logic [1:0]            front_release,
  input  logic [1:0][2:0]       front_load,

  // Load table, [slot][load number]
  input  logic [1:0][7:0]       load_valid,
  input  logic [1:0][7:0][5:0]  load_tag,
  input  logic [1:0][7:0][1:0]  load_width,
  input  logic [1:0][7:0][10:0] load_vl,
  input  logic [1:0][7:0]       load_masked,
  input  logic [1:0][7:0]       load_fof,
  output logic [1:0][7:0]       load_front_done,
  output logic [1:0][7:0][10:0] load_entries,
  input  logic                  load_free,           // a load retires on this edge
  input  logic                  load_free_slot,
  input  logic [2:0]            load_free_seq,

  // Index buffer reads
  output logic                  generator_read,
  output logic                  generator_read_slot,
  output logic [5:0]            generator_read_row,
  input  logic                  generator_grant,
  input  logic [255:0]          generator_data,

  // Address generators
  output logic                  lane_init,
  output logic [7:0]            lane_launch,
  output logic                  lane_step,
  output logic                  lane_indexed,
  output logic [47:0]           lane_stride,
  output logic [1:0]            lane_index_width,
  output logic [1:0]            lane_index_part,
  output logic [255:0]          lane_index_row,
  output logic [7:0]            lane_active,
  output logic                  lane_advance,
  output logic [47:0]           lane_base,
  output logic [1:0]            lane_width,
  input  logic [7:0][47:0]      lane_address,
  input  logic [7:0]            lane_address_active,
  input  logic [7:0]            lane_misaligned,

  // Element map, fault rings and line rings
  output logic                  emap_write,
  output logic                  emap_write_slot,
  output logic [27:0]           emap_write_entry,
  input  logic [1:0]            emap_free,
  input  logic [1:0]            emap_two_free,
  output logic                  fault_write,
  output logic                  fault_write_slot,
  output logic [45:0]           fault_write_entry,
  input  logic [1:0]            fault_free,
  output logic                  line_reserve,
  output logic                  line_reserve_slot,
  output logic [6:0]            line_reserve_count,
  input  logic [1:0][6:0]       line_free_count,
  input  logic [1:0][5:0]       line_tail,

  // Beats to the request register
  output logic                  beat_valid,
  output logic                  beat_burst,
  output logic [41:0]           beat_line_address,
  output logic [5:0]            beat_lines,
  output logic [6:0]            beat_tag,
  output logic                  beat_xlat,
  output logic [35:0]           beat_xlat_vpn,
  output logic [6:0]            beat_xlat_tag,
  input  logic [3:0]            credits,

  // Translation response
  input  logic                  xlat_valid,
  input  logic [6:0]            xlat_tag,
  input  logic                  xlat_fault,
  input  logic                  xlat_cause,
  input  logic                  xlat_device,

  // Oldest load at commit, registered
  input  logic                  oldest_valid,
  input  logic [5:0]            oldest_tag,

  // Ports of u_split_list[1:0]
  output logic [1:0]            split_list_enable,
  output logic [1:0]            split_list_write,
  output logic [1:0][5:0]       split_list_address,
  output logic [1:0][20:0]      split_list_write_data,
  input  logic [1:0][20:0]      split_list_read_data,

  output logic                  error_xlat,
  output logic                  count_device
);

  // RUN FORMS
  localparam logic [1:0] MODE_THROUGH = 2'd0;   // unit-stride and short strides
  localparam logic [1:0] MODE_INDEXED = 2'd1;
  localparam logic [1:0] MODE_SINGLE = 2'd2;     // other strides, one element a run

  // RUN QUEUE
  localparam int COUNT_BITS = $clog2(RUN_QUEUE_DEPTH + 1);
  localparam int BODY_DEPTH = RUN_QUEUE_DEPTH - 1;       // runs behind the head run
  localparam int BODY_BITS = $clog2(BODY_DEPTH);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_SETUP,
    WALK_DIRECT,
    WALK_GROUPS
  } walk_state_t;

  // Formed run in the new-run register
  typedef struct packed {
    logic [2:0]  load;            // load number in the slot
    logic        fof;
    logic        misaligned;
    logic [9:0]  first;
    logic [9:0]  last;
    logic [41:0] line;
    logic [5:0]  offset;          // first byte in the first line
    logic [5:0]  last_line;       // line of the last element within the page
  } formed_t;

  // Run waiting for issue
  typedef struct packed {
    logic [2:0]  load;
    logic        fof;
    logic        misaligned;
    logic [9:0]  first;
    logic [9:0]  count;           // elements minus one
    logic [41:0] line;
    logic [5:0]  lines;           // lines minus one
    logic [5:0]  offset;
    logic [5:0]  page;            // split-list index
    logic        page_new;        // first run of its page, owes the translation request
    logic        requested;
    logic        translated;
    logic        fault;
    logic        cause;
    logic        device;
  } waiting_t;

  // Group of eight elements from the address generators
  typedef struct packed {
    logic [7:0][47:0] address;
    logic [7:0]       active;
    logic [7:0]       fault;
    logic [7:0]       joins;       // the element may extend a run that holds the one preceding it
    logic [6:0]       number;
    logic             last;
  } group_t;

  // x == y + z, tested bit by bit with the carries that x implies, so that no carry chain forms
  function automatic logic sum_matches(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] carry_in;
    logic [46:0] carry_out;
    carry_in = x ^ y ^ z;
    carry_out = (y[46:0] & z[46:0]) | (carry_in[46:0] & (y[46:0] | z[46:0]));
    return !carry_in[0] && carry_in[47:1] == carry_out;
  endfunction

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [2:0] place;
    place = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        place = 3'(i);
      end
    end
    return place;
  endfunction

  // ======================================================================
  // WALK CONTROL
  // ======================================================================

  walk_state_t state;
  logic        walk_finish;
  logic        walk_cut;                 // the walking load ended at its first fault
  logic        stall;

  logic        current_slot;
  logic [2:0]  current_load;
  logic        current_unit;
  logic [1:0]  current_mode;
  logic [1:0]  current_width;
  logic [1:0]  current_index_width;
  logic        current_masked;
  logic        current_fof;
  logic [10:0] current_vl;
  logic [47:0] current_base;
  logic [47:0] current_stride;

  logic        take_short_stride;
  logic [10:0] setup_vl;
  logic [1:0]  setup_width;
  logic        setup_masked;
  logic        setup_fof;
  logic        setup_direct;
  logic        setup_step;
  logic        setup_done;                // the direct walk ends with its first run

  assign walk_take = state == WALK_IDLE && walk_valid && !flush;
  assign take_short_stride = walk_stride[47:7] == '0 && walk_stride[6:0] <= 7'd64;

  // A walk can be taken in the cycle in which dispatch writes the load's table entry, so the
  // table fields are read in the setup cycle. The stride of a unit-stride load comes resolved.
  assign setup_vl = load_vl[current_slot][current_load];
  assign setup_width = load_width[current_slot][current_load];
  assign setup_masked = load_masked[current_slot][current_load];
  assign setup_fof = load_fof[current_slot][current_load];
  assign setup_direct = current_unit && !setup_masked;

  // The base's page is measured at the take, with the width of a unit-stride load read from
  // its stride, so that the setup cycle only compares and adds vl.
  logic [1:0]  start_width;
  logic        start_misaligned;
  logic [12:0] start_room;                // elements from the base to the end of its page
  logic [13:0] start_before;              // one element before the base
  logic [1:0]  take_width;

  assign take_width = {walk_stride[3] || walk_stride[2], walk_stride[3] || walk_stride[1]};

  always_ff @(posedge clk) begin
    if (walk_take) begin
      start_width <= take_width;
      start_misaligned <= |(walk_base[2:0] & 3'(walk_stride[2:0] - 3'd1));
      start_room <= ({1'b0, ~walk_base[11:0]} >> take_width) + 13'd1;
      start_before <= {2'b00, walk_base[11:0]} - 14'(walk_stride[3:0]);
    end
  end

  // Walk fields
  always_ff @(posedge clk) begin
    if (walk_take) begin
      current_slot <= walk_slot;
      current_load <= walk_load;
      current_unit <= walk_kind != KIND_STRIDED && walk_kind != KIND_INDEXED;
      current_index_width <= walk_index_width;
      current_base <= walk_base;
      current_stride <= walk_stride;
      if (walk_kind == KIND_INDEXED) begin
        current_mode <= MODE_INDEXED;
      end else if (walk_kind == KIND_STRIDED && !take_short_stride) begin
        current_mode <= MODE_SINGLE;
      end else begin
        current_mode <= MODE_THROUGH;
      end
    end
    if (state == WALK_SETUP) begin
      current_width <= setup_width;
      current_masked <= setup_masked;
      current_fof <= setup_fof;
      current_vl <= setup_vl;
    end
  end

  // Generator start from its own flop, because it fans out to every lane
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_init <= 1'b0;
    end else begin
      lane_init <= walk_take;
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      state <= WALK_IDLE;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (walk_take) begin
            state <= WALK_SETUP;
          end
        end
        WALK_SETUP: begin
          if (setup_vl == '0) begin
            state <= WALK_IDLE;
          end else if (!setup_direct) begin
            state <= WALK_GROUPS;
          end else if (setup_step) begin
            state <= setup_done ? WALK_IDLE : WALK_DIRECT;
          end
        end
        default: begin
          if (walk_finish || walk_cut) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // ======================================================================
  // DIRECT PATH
  // ======================================================================

  // The setup cycle forms the first run from the table fields, and the walk goes on from the
  // next page. The last element of the current page is kept as an index, so that a later run's
  // end needs only a compare and a select.
  logic [10:0] setup_final;
  logic        setup_in_page;
  logic [5:0]  setup_end;                 // line of the last element in its page
  logic [12:0] setup_page_last;
  logic [35:0] setup_next_page;
  formed_t     setup_run;

  logic [9:0]  direct_element;
  logic [12:0] direct_page_last;
  logic [10:0] direct_final;
  logic [35:0] direct_page;
  logic [5:0]  direct_final_line;
  logic        direct_last;
  logic        direct_step;
  formed_t     direct_run;

  assign setup_final = setup_vl - 11'd1;
  assign setup_in_page = 13'(setup_vl) <= start_room;
  assign setup_end = 6'((start_before + (14'(setup_vl) << start_width)) >> 6);
  assign setup_page_last = start_room - 13'd1;
  assign setup_next_page = current_base[47:12] + 36'd1;
  assign setup_step = state == WALK_SETUP && setup_direct && setup_vl != '0 && !stall;
  assign setup_done = start_misaligned || setup_in_page;

  always_comb begin
    setup_run.load = current_load;
    setup_run.fof = setup_fof;
    setup_run.misaligned = start_misaligned;
    setup_run.first = '0;
    setup_run.last = setup_in_page ? setup_final[9:0] : setup_page_last[9:0];
    setup_run.line = current_base[47:6];
    setup_run.offset = current_base[5:0];
    setup_run.last_line = setup_in_page ? setup_end : 6'd63;
    if (start_misaligned) begin
      setup_run.last = '0;
      setup_run.last_line = current_base[11:6];
    end
  end

  assign direct_last = 13'(direct_final) <= direct_page_last;
  assign direct_step = state == WALK_DIRECT && !stall;

  always_comb begin
    direct_run.load = current_load;
    direct_run.fof = current_fof;
    direct_run.misaligned = 1'b0;
    direct_run.first = direct_element;
    direct_run.last = direct_last ? direct_final[9:0] : direct_page_last[9:0];
    direct_run.line = {direct_page, 6'd0};
    direct_run.offset = '0;
    direct_run.last_line = direct_last ? direct_final_line : 6'd63;
  end

  // Second page and next page
  always_ff @(posedge clk) begin
    if (setup_step) begin
      direct_element <= start_room[9:0];
      direct_page_last <= setup_page_last + (13'd4096 >> start_width);
      direct_final <= setup_final;
      direct_page <= setup_next_page;
      direct_final_line <= setup_end;
    end else if (direct_step) begin
      direct_element <= 10'(direct_page_last + 13'd1);
      direct_page_last <= direct_page_last + (13'd4096 >> current_width);
      direct_page <= direct_page + 36'd1;
    end
  end

  // ======================================================================
  // GENERATOR CONTROL
  // ======================================================================

  logic [6:0]   last_group;
  logic [6:0]   launch_group;
  logic         launch_half;             // second index row of a group of 64-bit indices
  logic         launch_first;
  logic         launch_done;
  logic         stage1_valid;
  logic [6:0]   stage1_group;
  logic         stage2_valid;
  logic [6:0]   stage2_group;
  logic [1:0]   fifo_count;
  logic         head_valid;

  logic         indexed;
  logic         wide_index;
  logic         launch_ok;
  logic         launch;
  logic         launch_whole;            // the launch completes a group

  // Index rows
  logic [5:0]   index_next_row;
  logic [5:0]   index_last_row;
  logic         index_more;
  logic         index_inflight;
  logic         index_live;
  logic [255:0] index_staging;
  logic         index_clock;
  logic         index_available;
  logic         index_last_use;
  logic         index_consumed;
  logic         index_want;

  // v0 rows
  logic [1:0]   v0_next_row;
  logic         v0_more;
  logic         v0_inflight;
  logic         v0_live;
  logic [255:0] v0_staging;
  logic         v0_clock;
  logic         v0_available;
  logic         v0_last_use;
  logic         v0_consumed;
  logic         v0_want;
  logic [255:0] v0_row;
  logic [7:0]   mask_bits;

  assign indexed = current_mode == MODE_INDEXED;
  assign wide_index = indexed && current_index_width == 2'd3;

  // Last index row of the load
  always_comb begin
    case (current_index_width)
      2'd0: index_last_row = 6'(last_group >> 2);
      2'd1: index_last_row = 6'(last_group >> 1);
      2'd2: index_last_row = 6'(last_group);
      default: index_last_row = 6'({last_group, 1'b1});
    endcase
  end

  // Last group of an index row
  always_comb begin
    case (current_index_width)
      2'd0: index_last_use = launch_group[1:0] == 2'd3 || launch_group == last_group;
      2'd1: index_last_use = launch_group[0] || launch_group == last_group;
      default: index_last_use = 1'b1;
    endcase
  end

  // A group starts only when the head register and the group queue have room for it and for
  // the two groups ahead of it. The generators never stall.
  assign index_available = index_inflight || index_live;
  assign v0_available = v0_inflight || v0_live;
  assign launch_ok = state == WALK_GROUPS && !launch_done
                  && 3'(head_valid) + 3'(fifo_count) + 3'(stage1_valid) + 3'(stage2_valid) < 3'd4
                  && (!indexed || index_available)
                  && (!current_masked || v0_available);
  assign launch = launch_ok;
  assign launch_whole = !wide_index || launch_half;
  assign v0_last_use = launch_group[4:0] == 5'd31 || launch_group == last_group;
  assign index_consumed = launch && indexed && index_last_use;
  assign v0_consumed = launch && launch_whole && current_masked && v0_last_use;
  assign index_want = state == WALK_GROUPS && indexed && index_more
                   && (!index_available || index_consumed);
  assign v0_want = state == WALK_GROUPS && current_masked && v0_more
                && (!v0_available || v0_consumed);

  // Row reads, v0 first
  assign generator_read = index_want || v0_want;
  assign generator_read_slot = current_slot;
  assign generator_read_row = v0_want ? {1'b1, current_load, v0_next_row} : index_next_row;

  always_ff @(posedge clk) begin
    if (core_reset || flush || state == WALK_SETUP) begin
      index_inflight <= 1'b0;
      index_live <= 1'b0;
      v0_inflight <= 1'b0;
      v0_live <= 1'b0;
    end else begin
      index_inflight <= generator_grant && !v0_want;
      index_live <= index_available && !index_consumed;
      v0_inflight <= generator_grant && v0_want;
      v0_live <= v0_available && !v0_consumed;
    end
  end

  // Row counters
  always_ff @(posedge clk) begin
    if (state == WALK_SETUP) begin
      last_group <= 7'((setup_vl - 11'd1) >> 3);
      index_next_row <= '0;
      v0_next_row <= '0;
      index_more <= current_mode == MODE_INDEXED;
      v0_more <= setup_masked;
    end else begin
      if (generator_grant && !v0_want) begin
        index_next_row <= index_next_row + 6'd1;
        index_more <= index_next_row != index_last_row;
      end
      if (generator_grant && v0_want) begin
        v0_next_row <= v0_next_row + 2'd1;
        v0_more <= v0_next_row != last_group[6:5];
      end
    end
  end

  // Staging registers
  vlu_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (index_inflight),
    .reset   (core_reset),
    .scan_en (scan_en),
    .gclk    (index_clock)
  );

  always_ff @(posedge index_clock) begin
    index_staging <= generator_data;
  end

  vlu_clock_gate u_v0_gate (
    .clk     (clk),
    .enable  (v0_inflight),
    .reset   (core_reset),
    .scan_en (scan_en),
    .gclk    (v0_clock)
  );

  always_ff @(posedge v0_clock) begin
    v0_staging <= generator_data;
  end

  // Launch
  assign v0_row = v0_inflight ? generator_data : v0_staging;
  assign mask_bits = v0_row[8 * launch_group[4:0] +: 8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_launch[i] = launch && (!wide_index || launch_half == (i >= 4));
      lane_active[i] = 11'({launch_group, 3'(i)}) < current_vl && (!current_masked || mask_bits[i]);
    end
  end

  assign lane_step = !launch_first;
  assign lane_indexed = indexed;
  assign lane_stride = current_stride;
  assign lane_index_width = current_index_width;
  assign lane_index_part = launch_group[1:0];
  assign lane_index_row = index_inflight ? generator_data : index_staging;
  assign lane_advance = stage1_valid;
  assign lane_base = current_base;
  assign lane_width = current_width;

  // Group counter and stages
  always_ff @(posedge clk) begin
    if (core_reset || flush || state == WALK_SETUP) begin
      launch_group <= '0;
      launch_half <= 1'b0;
      launch_first <= 1'b1;
      launch_done <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= launch && launch_whole;
      stage2_valid <= stage1_valid;
      if (launch) begin
        launch_half <= wide_index && !launch_half;
        launch_first <= 1'b0;
      end
      if (launch && launch_whole) begin
        launch_group <= launch_group + 7'd1;
        launch_done <= launch_group == last_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch && launch_whole) begin
      stage1_group <= launch_group;
    end
    stage2_group <= stage1_group;
  end

  // ======================================================================
  // GROUP QUEUE
  // ======================================================================

  // Element relations are worked out here, ahead of the run loop, which only selects among the
  // break bits. A group goes straight into the loop's head register when the queue is empty.
  group_t [2:0] fifo;
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic         fifo_write;
  group_t       arriving;
  logic [47:0]  previous_address;
  group_t       head;
  logic         head_take;
  logic         group_done;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [47:0] preceding;
      logic        same_page;
      logic        next_in_line;
      logic        in_range;
      logic        opening;

      preceding = i == 0 ? previous_address : lane_address[i == 0 ? 0 : i - 1];
      same_page = lane_address[i][47:12] == preceding[47:12];
      next_in_line = sum_matches(lane_address[i], preceding, 48'd1 << current_width);
      in_range = 11'({stage2_group, 3'(i)}) < current_vl;
      opening = i == 0 && stage2_group == '0;

      arriving.address[i] = lane_address[i];
      arriving.active[i] = lane_address_active[i];
      arriving.fault[i] = lane_address_active[i] && lane_misaligned[i];
      case (current_mode)
        MODE_THROUGH: begin
          arriving.joins[i] = in_range && same_page && !lane_misaligned[i] && !opening;
        end
        MODE_INDEXED: begin
          arriving.joins[i] = lane_address_active[i] && !lane_misaligned[i] && same_page
                          && next_in_line && !opening;
        end
        default: begin
          arriving.joins[i] = 1'b0;
        end
      endcase
    end
    arriving.number = stage2_group;
    arriving.last = stage2_group == last_group;
  end

  assign head_take = !head_valid || group_done;
  assign fifo_write = stage2_valid && !(head_take && fifo_count == '0);

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      previous_address <= lane_address[7];
    end
    if (fifo_write) begin
      fifo[fifo_tail] <= arriving;
    end
    if (head_take) begin
      head <= fifo_count != '0 ? fifo[fifo_head] : arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush || state == WALK_SETUP) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid <= fifo_count != '0 || stage2_valid;
      end
      if (head_take && fifo_count != '0) begin
        fifo_head <= fifo_head == 2'd2 ? 2'd0 : fifo_head + 2'd1;
      end
      if (fifo_write) begin
        fifo_tail <= fifo_tail == 2'd2 ? 2'd0 : fifo_tail + 2'd1;
      end
      fifo_count <= fifo_count + 2'(fifo_write) - 2'(head_take && fifo_count != '0);
    end
  end

  // ======================================================================
  // RUN LOOP
  // ======================================================================

  logic [2:0]  position;
  logic        run_open;
  logic [9:0]  run_first;
  logic [41:0] run_line;
  logic [5:0]  run_offset;
  logic [9:0]  run_last;
  logic [5:0]  run_last_line;

  logic [7:0]  from_position;
  logic [7:0]  starts;
  logic [2:0]  start_lane;
  logic [7:0]  after_start;
  logic [7:0]  breaks;
  logic        any_break;
  logic [2:0]  break_lane;
  logic [2:0]  end_lane;
  logic        loop_step;
  logic        loop_emit;
  logic        loop_fault;
  logic        end_stored;
  formed_t     loop_run;

  assign loop_step = state == WALK_GROUPS && head_valid && !stall;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      from_position[i] = 3'(i) >= position;
      after_start[i] = 3'(i) > start_lane;
    end
  end

  // Start and end of the run
  assign starts = head.active & from_position;
  assign start_lane = first_set(starts);
  assign breaks = ~head.joins & (run_open ? from_position : after_start);
  assign any_break = |breaks;
  assign break_lane = first_set(breaks);
  assign end_lane = any_break ? break_lane - 3'd1 : 3'd7;
  assign end_stored = run_open && any_break && break_lane == 3'd0;
  assign loop_fault = !run_open && |starts && head.fault[start_lane];

  // Run decision
  always_comb begin
    loop_emit = 1'b0;
    group_done = 1'b0;
    walk_finish = 1'b0;
    if (state == WALK_SETUP) begin
      walk_finish = setup_step && setup_done;
    end else if (state == WALK_DIRECT) begin
      walk_finish = direct_step && direct_last;
    end else if (loop_step) begin
      if (run_open) begin
        loop_emit = any_break || head.last;
        group_done = !any_break;
      end else if (!(|starts)) begin
        group_done = 1'b1;
      end else if (loop_fault) begin
        loop_emit = 1'b1;
        group_done = start_lane == 3'd7;
      end else begin
        // A one-element run ends at once, also in lane 7, because no later element can join it
        loop_emit = any_break || head.last || current_mode == MODE_SINGLE;
        group_done = !any_break;
      end
      walk_finish = group_done && head.last;
    end
  end

  always_comb begin
    loop_run.load = current_load;
    loop_run.fof = current_fof;
    loop_run.misaligned = loop_fault;
    loop_run.first = run_open ? run_first : {head.number, start_lane};
    loop_run.line = run_open ? run_line : head.address[start_lane][47:6];
    loop_run.offset = run_open ? run_offset : head.address[start_lane][5:0];
    loop_run.last = end_stored ? run_last : {head.number, end_lane};
    loop_run.last_line = end_stored ? run_last_line : head.address[end_lane][11:6];
    if (loop_fault) begin
      loop_run.last = {head.number, start_lane};
      loop_run.last_line = head.address[start_lane][11:6];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush || state == WALK_SETUP) begin
      position <= '0;
      run_open <= 1'b0;
    end else if (loop_step) begin
      if (group_done) begin
        position <= '0;
        run_open <= !loop_emit && (run_open || |starts);
      end else if (loop_fault) begin
        position <= start_lane + 3'd1;
      end else begin
        position <= break_lane;
        run_open <= 1'b0;
      end
    end
  end

  // Run carried into the next group
  always_ff @(posedge clk) begin
    if (loop_step && group_done) begin
      if (!run_open) begin
        run_first <= {head.number, start_lane};
        run_line <= head.address[start_lane][47:6];
        run_offset <= head.address[start_lane][5:0];
      end
      run_last <= {head.number, 3'd7};
      run_last_line <= head.address[7][11:6];
    end
  end

  // ======================================================================
  // NEW-RUN REGISTERS AND PAGE ALLOCATION
  // ======================================================================

  // One new-run register and one page register per slot, so that a run that waits for room
  // in its own slot never holds up the walk of the other slot.
  logic [1:0]       formed_valid;
  formed_t [1:0]    formed;
  logic [1:0]       formed_leave;
  logic [1:0]       formed_new_page;
  logic [1:0]       formed_drop;
  waiting_t [1:0]   formed_entry;

  logic [1:0]       page_valid;
  logic [1:0][2:0]  page_load;
  logic [1:0][35:0] page_number;
  logic [1:0][5:0]  page_index;
  logic [1:0]       page_translated;
  logic [1:0]       page_fault;
  logic [1:0]       page_cause;
  logic [1:0]       page_device;

  logic             response_valid;
  logic             response_slot;
  logic [5:0]       response_index;
  logic             response_fault;
  logic             response_cause;
  logic             response_device;
  logic             response_match;

  logic [1:0][COUNT_BITS-1:0] queue_count;
  logic [1:0][6:0]  split_head;
  logic [1:0][6:0]  split_tail;
  logic [1:0]       split_room;
  logic [1:0]       cut;
  logic [2:0]       cut_load;
  logic [1:0]       formed_request;

  assign stall = formed_valid[current_slot] && !formed_leave[current_slot];

  // A page belongs to one load, so the first run of every load opens a page of its own
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic page_match;
      logic page_answer;

      page_match = page_valid[slot] && page_load[slot] == formed[slot].load
                && page_number[slot] == formed[slot].line[41:6];
      page_answer = response_match && response_slot == 1'(slot) && response_index == page_index[slot];
      formed_new_page[slot] = !formed[slot].misaligned && !page_match;
      formed_leave[slot] = formed_valid[slot] && !flush && !cut[slot]
                        && queue_count[slot] != COUNT_BITS'(RUN_QUEUE_DEPTH)
                        && (!formed_new_page[slot] || split_room[slot]);
      formed_drop[slot] = cut[slot] && formed[slot].load == cut_load;

      formed_entry[slot].load = formed[slot].load;
      formed_entry[slot].fof = formed[slot].fof;
      formed_entry[slot].misaligned = formed[slot].misaligned;
      formed_entry[slot].first = formed[slot].first;
      formed_entry[slot].count = formed[slot].last - formed[slot].first;
      formed_entry[slot].line = formed[slot].line;
      formed_entry[slot].lines = formed[slot].last_line - formed[slot].line[5:0];
      formed_entry[slot].offset = formed[slot].offset;
      formed_entry[slot].page = formed_new_page[slot] ? split_tail[slot][5:0] : page_index[slot];
      formed_entry[slot].page_new = formed_new_page[slot];
      formed_entry[slot].requested = 1'b0;
      formed_entry[slot].translated = page_match && (page_translated[slot] || page_answer);
      formed_entry[slot].fault = page_answer ? response_fault : page_fault[slot];
      formed_entry[slot].cause = page_answer ? response_cause : page_cause[slot];
      formed_entry[slot].device = page_answer ? response_device : page_device[slot];
    end
  end

  // A run of a younger load that the walk forms while an older load is cut is kept
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset || flush) begin
        formed_valid[slot] <= 1'b0;
      end else if (current_slot == 1'(slot) && !stall) begin
        formed_valid[slot] <= (setup_step || direct_step || loop_emit) && !walk_cut;
      end else if (formed_leave[slot] || formed_drop[slot]) begin
        formed_valid[slot] <= 1'b0;
      end
      if (current_slot == 1'(slot) && !stall) begin
        if (state == WALK_SETUP) begin
          formed[slot] <= setup_run;
        end else if (state == WALK_DIRECT) begin
          formed[slot] <= direct_run;
        end else begin
          formed[slot] <= loop_run;
        end
      end
    end
  end

  // The page is forgotten once its load has left the table, so that a later load with the same
  // number never finds it.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset || flush) begin
        page_valid[slot] <= 1'b0;
      end else if (formed_leave[slot] && formed_new_page[slot]) begin
        page_valid[slot] <= 1'b1;
      end else if (!load_valid[slot][page_load[slot]]) begin
        page_valid[slot] <= 1'b0;
      end
      if (formed_leave[slot] && formed_new_page[slot]) begin
        page_load[slot] <= formed[slot].load;
        page_number[slot] <= formed[slot].line[41:6];
        page_index[slot] <= split_tail[slot][5:0];
        page_translated[slot] <= 1'b0;
      end else if (response_match && response_slot == 1'(slot)
                   && response_index == page_index[slot]) begin
        page_translated[slot] <= 1'b1;
        page_fault[slot] <= response_fault;
        page_cause[slot] <= response_cause;
        page_device[slot] <= response_device;
      end
    end
  end

  // ======================================================================
  // TRANSLATION RESPONSES
  // ======================================================================

  logic [1:0][63:0] waiting_response;       // request sent, no response yet
  logic             answer_valid;
  logic             answer_slot;
  logic [5:0]       answer_index;
  logic             lookup_slot;
  logic [5:0]       lookup_index;
  logic [1:0]       lookup_waiting;

  // The tag is registered three times: for the head runs' compare, which the issue choice
  // waits on, for the lookup of the waiting flags, and for the compares of every other run,
  // so that none of the three loads another.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      response_valid <= xlat_valid;
      answer_valid <= xlat_valid;
    end
    response_slot <= xlat_tag[6];
    response_index <= xlat_tag[5:0];
    answer_slot <= xlat_tag[6];
    answer_index <= xlat_tag[5:0];
    lookup_slot <= xlat_tag[6];
    lookup_index <= xlat_tag[5:0];
    response_fault <= xlat_fault;
    response_cause <= xlat_cause;
    response_device <= xlat_device;
  end

  assign lookup_waiting[0] = waiting_response[0][lookup_index];
  assign lookup_waiting[1] = waiting_response[1][lookup_index];
  assign response_match = response_valid && lookup_waiting[lookup_slot];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_xlat <= 1'b0;
    end else begin
      error_xlat <= response_valid && !response_match;
    end
  end

  // ======================================================================
  // WAITING RUNS
  // ======================================================================

  // The head run of each slot has a register of its own, which the issue choice reads. The runs
  // behind it wait in a ring, which is written at its tail and read into the head register.
  waiting_t [1:0]                 queue_head;
  waiting_t [1:0][BODY_DEPTH-1:0] queue_body;
  logic [1:0][BODY_DEPTH-1:0]     body_valid;
  logic [1:0][BODY_BITS-1:0]      body_read;
  logic [1:0][BODY_BITS-1:0]      body_write;
  logic [1:0][2:0]                following_load;   // load of the run that becomes the head when the head leaves
  logic                           older;            // slot whose waiting runs are older

  logic        issue_valid;
  logic        issue_slot;
  logic        issue_marker;
  logic [2:0]  issue_load;
  logic        issue_fof;
  logic        issue_misaligned;
  logic [9:0]  issue_first;
  logic [9:0]  issue_count;
  logic [41:0] issue_line;
  logic [5:0]  issue_lines;
  logic [5:0]  issue_offset;
  logic [5:0]  issue_page;
  logic        issue_fault;
  logic        issue_device;
  logic [1:0]  issue_cause;
  logic        issue_sends;
  logic [1:0]  issue_follows;                       // the issue register holds a burst of the head run's load

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      following_load[slot] = queue_count[slot] > COUNT_BITS'(1) ? queue_body[slot][body_read[slot]].load : formed[slot].load;
    end
  end

  // Issue choice
  // The respin's device hold goes between burst_base and its loads, so synthesis keeps that net
  // and the head run's device bit as they are. A held burst then neither issues nor keeps a
  // queued translation request from the last credit.
  logic [1:0]      lines_fit;
  logic [1:0]      head_answer;
  logic [1:0]      head_translated;
  logic [1:0]      head_fault;
  logic [1:0]      head_cause;
  (* keep *) logic [1:0] head_device;
  (* keep *) logic [1:0] burst_base;      // a burst but for its credit
  logic [1:0]      burst_ready;
  logic [1:0]      marker_ready;
  logic [1:0]      ready;
  logic            credit_ok;
  logic            pick;
  logic            pick_go;
  logic            pick_burst;
  logic [1:0]      cut_hold;               // runs of a cut load may lead the queue
  logic [1:0][2:0] cut_number;
  logic [1:0]      drop_pop;               // the head run belongs to a cut load
  logic [1:0]      pop;

  // A response for the head run is used in the cycle it is registered. An untranslated head
  // run always opens its page, so once its request is out a response with its page index is
  // its own and needs no lookup.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      head_answer[slot] = answer_valid && answer_slot == 1'(slot) && queue_count[slot] != '0
                       && queue_head[slot].requested && !queue_head[slot].translated
                       && queue_head[slot].page == answer_index;
      head_translated[slot] = queue_head[slot].translated || head_answer[slot];
      head_fault[slot] = head_answer[slot] ? response_fault : queue_head[slot].fault;
      head_cause[slot] = head_answer[slot] ? response_cause : queue_head[slot].cause;
      head_device[slot] = head_answer[slot] ? response_device : queue_head[slot].device;
    end
  end

  // The element map and line room do not yet count the run in the issue register. A burst may
  // follow a burst of its own load at once, on the element map's two-free flag and a line room
  // that counts both. Any other run waits a cycle after a run of its slot, so that the cut of a
  // fault-only-first marker catches the next run and the respin's oldest-load compare, which is a
  // cycle behind the head, is never read for a new load.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic waiting;
      logic after_issue;
      logic burst_room;
      logic misaligned;

      waiting = queue_count[slot] != '0 && !drop_pop[slot];
      after_issue = issue_valid && issue_slot == 1'(slot);
      burst_room = after_issue ? issue_follows[slot] && emap_two_free[slot] : emap_free[slot];
      misaligned = queue_head[slot].misaligned;
      burst_base[slot] = waiting && burst_room && head_translated[slot] && !head_fault[slot] && !misaligned
                      && lines_fit[slot];
      burst_ready[slot] = burst_base[slot] && credit_ok;
      marker_ready[slot] = waiting && !after_issue && emap_free[slot] && fault_free[slot]
                        && (misaligned || (head_translated[slot] && head_fault[slot]));
      ready[slot] = burst_ready[slot] || marker_ready[slot];
    end
  end

  // Older slot first
  assign pick = ready[older] ? older : !older;
  assign pick_go = |ready;
  assign pick_burst = pick_go && burst_ready[pick];

  // TRANSLATION REQUESTS
  // A request goes straight to the request register. The oldest unrequested page of the queues
  // goes first, else a page that opens as its run enters the queue. A request without a burst
  // takes a credit of its own. It waits for a second credit while a burst is ready, and always
  // from the new-run register, so that the burst choice never depends on it and a last credit
  // goes to the burst, whose beat the request then rides.
  logic [1:0]                 head_want;
  logic [1:0][BODY_DEPTH-1:0] body_want;
  logic [1:0]                 queue_want;
  logic [1:0][BODY_BITS-1:0]  queue_entry;
  logic [1:0]                 formed_want;
  logic                       queue_slot;
  logic                       formed_slot;
  logic                       queue_go;
  logic                       formed_go;
  logic                       xlat_go;
  logic                       xlat_slot;
  logic [5:0]                 xlat_page;
  logic [35:0]                xlat_vpn;

  // Oldest want: the head, then the ring from its read pointer
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [BODY_DEPTH-1:0] later;
      logic [BODY_BITS-1:0]  first_later;
      logic [BODY_BITS-1:0]  first_any;

      head_want[slot] = queue_count[slot] != '0 && queue_head[slot].page_new && !queue_head[slot].requested
                     && !(cut_hold[slot] && queue_head[slot].load == cut_number[slot]);
      for (int entry = 0; entry < BODY_DEPTH; entry++) begin
        body_want[slot][entry] = body_valid[slot][entry] && queue_body[slot][entry].page_new
                              && !queue_body[slot][entry].requested
                              && !(cut_hold[slot] && queue_body[slot][entry].load == cut_number[slot]);
        later[entry] = body_want[slot][entry] && BODY_BITS'(entry) >= body_read[slot];
      end
      first_later = '0;
      first_any = '0;
      for (int entry = BODY_DEPTH - 1; entry >= 0; entry--) begin
        if (later[entry]) begin
          first_later = BODY_BITS'(entry);
        end
        if (body_want[slot][entry]) begin
          first_any = BODY_BITS'(entry);
        end
      end
      queue_want[slot] = head_want[slot] || |body_want[slot];
      queue_entry[slot] = |later ? first_later : first_any;
      formed_want[slot] = formed_leave[slot] && formed_new_page[slot];
    end
  end

  assign issue_sends = issue_valid && !issue_marker;
  assign queue_slot = queue_want[older] ? older : !older;
  assign formed_slot = formed_want[older] ? older : !older;
  assign queue_go = |queue_want && (issue_sends || credits > 4'(|burst_base)) && !flush;
  assign formed_go = !(|queue_want) && |formed_want && (issue_sends || credits > 4'd1) && !flush;
  assign xlat_go = queue_go || formed_go;
  assign xlat_slot = queue_go ? queue_slot : formed_slot;
  assign credit_ok = credits > 4'(issue_sends);
  assign formed_request[0] = formed_go && !formed_slot;
  assign formed_request[1] = formed_go && formed_slot;

  always_comb begin
    if (!queue_go) begin
      xlat_page = split_tail[formed_slot][5:0];
      xlat_vpn = formed[formed_slot].line[41:6];
    end else if (head_want[queue_slot]) begin
      xlat_page = queue_head[queue_slot].page;
      xlat_vpn = queue_head[queue_slot].line[41:6];
    end else begin
      xlat_page = queue_body[queue_slot][queue_entry[queue_slot]].page;
      xlat_vpn = queue_body[queue_slot][queue_entry[queue_slot]].line[41:6];
    end
  end

  // FAULT-ONLY-FIRST END
  // The first fault run of a fault-only-first load ends it. Its walk stops, a run of it in the
  // new-run register is dropped at once, and its runs in the queue, which lead the queue, are
  // dropped one a cycle in place of issue. Pages that they opened are freed like those of a
  // flush. Runs of younger loads of the slot stay.
  assign cut_load = issue_load;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      cut[slot] = issue_valid && !flush && issue_marker && issue_fof && issue_slot == 1'(slot);
      drop_pop[slot] = cut_hold[slot] && queue_count[slot] != '0
                    && queue_head[slot].load == cut_number[slot];
      pop[slot] = (pick_go && pick == 1'(slot)) || drop_pop[slot];
    end
  end

  assign walk_cut = state != WALK_IDLE && cut[current_slot] && current_load == cut_load;

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      cut_hold <= '0;
    end else begin
      cut_hold <= cut | drop_pop;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (cut[slot]) begin
        cut_number[slot] <= cut_load;
      end
    end
  end

  // Queue count
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset || flush) begin
        queue_count[slot] <= '0;
      end else begin
        queue_count[slot] <= queue_count[slot] - COUNT_BITS'(pop[slot]) + COUNT_BITS'(formed_leave[slot]);
      end
    end
  end

  // Response and request mark on every waiting run, then a pop and a push. A run that enters
  // behind a head is written into the ring even when the head leaves in the same cycle, so that
  // the late pop steers only the head register and the read pointer. The run that refills the
  // head is selected before the response reaches it, to keep the response off the ring select.
  waiting_t [1:0]                 head_next;
  waiting_t [1:0][BODY_DEPTH-1:0] body_next;
  waiting_t [1:0]                 refill;
  waiting_t [1:0]                 entering;
  logic [1:0]                     body_push;
  logic [1:0]                     body_take;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      head_next[slot] = queue_head[slot];
      body_next[slot] = queue_body[slot];
      if (response_match && response_slot == 1'(slot)) begin
        if (!head_next[slot].misaligned && head_next[slot].page == response_index) begin
          head_next[slot].translated = 1'b1;
          head_next[slot].fault = response_fault;
          head_next[slot].cause = response_cause;
          head_next[slot].device = response_device;
        end
        for (int entry = 0; entry < BODY_DEPTH; entry++) begin
          if (!body_next[slot][entry].misaligned && body_next[slot][entry].page == response_index) begin
            body_next[slot][entry].translated = 1'b1;
            body_next[slot][entry].fault = response_fault;
            body_next[slot][entry].cause = response_cause;
            body_next[slot][entry].device = response_device;
          end
        end
      end
      if (queue_go && queue_slot == 1'(slot)) begin
        if (head_want[slot]) begin
          head_next[slot].requested = 1'b1;
        end else begin
          body_next[slot][queue_entry[slot]].requested = 1'b1;
        end
      end

      refill[slot] = queue_body[slot][body_read[slot]];
      if (response_match && response_slot == 1'(slot) && !refill[slot].misaligned
          && refill[slot].page == response_index) begin
        refill[slot].translated = 1'b1;
        refill[slot].fault = response_fault;
        refill[slot].cause = response_cause;
        refill[slot].device = response_device;
      end
      if (queue_go && queue_slot == 1'(slot) && !head_want[slot] && queue_entry[slot] == body_read[slot]) begin
        refill[slot].requested = 1'b1;
      end

      entering[slot] = formed_entry[slot];
      entering[slot].requested = formed_request[slot];
      body_push[slot] = formed_leave[slot] && queue_count[slot] != '0;
      body_take[slot] = pop[slot] && (queue_count[slot] > COUNT_BITS'(1) || formed_leave[slot]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (pop[slot]) begin
        queue_head[slot] <= queue_count[slot] > COUNT_BITS'(1) ? refill[slot] : entering[slot];
      end else if (formed_leave[slot] && queue_count[slot] == '0) begin
        queue_head[slot] <= entering[slot];
      end else begin
        queue_head[slot] <= head_next[slot];
      end
      for (int entry = 0; entry < BODY_DEPTH; entry++) begin
        if (body_push[slot] && body_write[slot] == BODY_BITS'(entry)) begin
          queue_body[slot][entry] <= entering[slot];
        end else begin
          queue_body[slot][entry] <= body_next[slot][entry];
        end
      end
    end
  end

  // A run written and taken in one cycle leaves its ring entry invalid
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset || flush) begin
        body_read[slot] <= '0;
        body_write[slot] <= '0;
        body_valid[slot] <= '0;
      end else begin
        if (body_push[slot]) begin
          body_write[slot] <= body_write[slot] == BODY_BITS'(BODY_DEPTH - 1) ? '0 : body_write[slot] + 1'b1;
        end
        if (body_take[slot]) begin
          body_read[slot] <= body_read[slot] == BODY_BITS'(BODY_DEPTH - 1) ? '0 : body_read[slot] + 1'b1;
        end
        for (int entry = 0; entry < BODY_DEPTH; entry++) begin
          if (body_take[slot] && body_read[slot] == BODY_BITS'(entry)) begin
            body_valid[slot][entry] <= 1'b0;
          end else if (body_push[slot] && body_write[slot] == BODY_BITS'(entry)) begin
            body_valid[slot][entry] <= 1'b1;
          end
        end
      end
    end
  end

  // The line room of the next head run is judged a cycle ahead, and the pop picks one of the
  // results at the end. The free count does not yet show a reservation that leaves the issue
  // register in this cycle, so it is added to the demand. A head that leaves now is counted
  // against the run behind it, because that run may issue while the first still holds the
  // register. The results are kept apart from the pop so that no compare is shared across it.
  logic [1:0] fit_head;
  logic [1:0] fit_behind;
  logic [1:0] fit_entering;
  logic [1:0] fit_formed;
  logic [1:0] fit_staying;
  logic [1:0] fit_moving;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [7:0] reserved;
      logic [7:0] free;
      logic [7:0] first_line;               // minus the new run's first line in its page

      reserved = line_reserve && line_reserve_slot == 1'(slot) ? {1'b0, line_reserve_count} : 8'd0;
      free = {1'b0, line_free_count[slot]};
      first_line = {2'b11, ~formed[slot].line[5:0]};
      fit_head[slot] = {2'b00, queue_head[slot].lines} + reserved < free;
      fit_behind[slot] = {2'b00, queue_body[slot][body_read[slot]].lines} + {2'b00, queue_head[slot].lines}
                         + 8'd1 + reserved < free;
      fit_entering[slot] = {2'b00, formed[slot].last_line} + first_line + {2'b00, queue_head[slot].lines}
                           + 8'd2 + reserved < free;
      fit_formed[slot] = {2'b00, formed[slot].last_line} + first_line + 8'd1 + reserved < free;
      fit_staying[slot] = queue_count[slot] != '0 ? fit_head[slot] : fit_formed[slot];
      fit_moving[slot] = queue_count[slot] > COUNT_BITS'(1) ? fit_behind[slot] : fit_entering[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      lines_fit[slot] <= (pop[slot] && fit_moving[slot]) || (!pop[slot] && fit_staying[slot]);
    end
  end

  // Burst after a burst of the same load
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      issue_follows[slot] <= pick_burst && pick == 1'(slot) && following_load[slot] == queue_head[slot].load;
    end
  end

  // Older slot
  // A walk that starts while its own slot still holds runs of an earlier load leaves the choice
  // as it is, because those runs are older than any of the other slot's.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      older <= 1'b0;
    end else if (walk_take && queue_count[walk_slot] == '0 && !formed_valid[walk_slot]) begin
      older <= queue_count[!walk_slot] != '0 || formed_valid[!walk_slot] ? !walk_slot : walk_slot;
    end
  end

  // ======================================================================
  // ISSUE REGISTER
  // ======================================================================

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go) begin
      issue_slot <= pick;
      issue_marker <= !pick_burst;
      issue_load <= queue_head[pick].load;
      issue_fof <= queue_head[pick].fof;
      issue_misaligned <= queue_head[pick].misaligned;
      issue_first <= queue_head[pick].first;
      issue_count <= queue_head[pick].count;
      issue_line <= queue_head[pick].line;
      issue_lines <= queue_head[pick].lines;
      issue_offset <= queue_head[pick].offset;
      issue_page <= queue_head[pick].page;
      issue_fault <= head_fault[pick];
      issue_device <= head_device[pick];
      issue_cause <= queue_head[pick].misaligned ? CAUSE_MISALIGNED : {1'b0, head_cause[pick]};
    end
  end

  // The register is still full in the flush cycle, so its outputs are held back there
  logic issue_live;
  logic issue_burst;

  assign issue_live = issue_valid && !flush;
  assign issue_burst = issue_live && !issue_marker;

  // Element map and fault ring
  assign emap_write = issue_live;
  assign emap_write_slot = issue_slot;
  assign emap_write_entry = issue_marker
                          ? {issue_load[0], 1'b1, issue_first, 16'd0}
                          : {issue_load[0], 1'b0, issue_first, issue_count, issue_offset};

  assign fault_write = issue_live && issue_marker;
  assign fault_write_slot = issue_slot;
  assign fault_write_entry = {issue_load[0], issue_first, issue_cause, 33'd0};

  // Line ring and beat
  assign line_reserve = issue_burst;
  assign line_reserve_slot = issue_slot;
  assign line_reserve_count = 7'(issue_lines) + 7'd1;

  assign beat_valid = (issue_sends || xlat_go) && !flush;
  assign beat_burst = issue_burst;
  assign beat_line_address = issue_line;
  assign beat_lines = issue_lines;
  assign beat_tag = {issue_slot, line_tail[issue_slot]};
  assign beat_xlat = xlat_go;
  assign beat_xlat_vpn = xlat_vpn;
  assign beat_xlat_tag = {xlat_slot, xlat_page};

  // ======================================================================
  // FRONT-END RELEASE
  // ======================================================================

  // The front end is released once the walk has formed the load's last run. The load's front
  // end is done once no run of it is left in the new-run register, the queue or issue.
  logic            walk_end;
  logic [1:0]      walk_done;
  logic [1:0]      release_now;
  logic [1:0][7:0] walk_ended;
  logic [1:0][7:0] runs_left;

  assign walk_end = walk_finish || (state == WALK_SETUP && setup_vl == '0) || walk_cut;

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      walk_done <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        walk_done[slot] <= walk_end && current_slot == 1'(slot);
      end
    end
  end

  assign release_now = flush ? 2'b00 : walk_done;
  assign front_release = release_now;

  // Loads with runs left
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      runs_left[slot] = '0;
      if (formed_valid[slot]) begin
        runs_left[slot][formed[slot].load] = 1'b1;
      end
      if (queue_count[slot] != '0) begin
        runs_left[slot][queue_head[slot].load] = 1'b1;
      end
      for (int entry = 0; entry < BODY_DEPTH; entry++) begin
        if (body_valid[slot][entry]) begin
          runs_left[slot][queue_body[slot][entry].load] = 1'b1;
        end
      end
      if (issue_valid && issue_slot == 1'(slot)) begin
        runs_left[slot][issue_load] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      walk_ended <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int number = 0; number < 8; number++) begin
          if (!load_valid[slot][number]) begin
            walk_ended[slot][number] <= 1'b0;
          end else if (walk_end && current_slot == 1'(slot) && current_load == 3'(number)) begin
            walk_ended[slot][number] <= 1'b1;
          end
        end
      end
    end
  end

  // Front-end done and entry counts
  // A load that retires on an edge reads as not done, with no entries, from that edge on, so
  // that no reader takes its number for a done load without entries before it is dispatched anew.
  logic [1:0][7:0] load_freeing;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int number = 0; number < 8; number++) begin
        load_freeing[slot][number] = load_free && load_free_slot == 1'(slot)
                                     && load_free_seq == 3'(number);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_front_done <= '0;
      load_entries <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int number = 0; number < 8; number++) begin
          load_front_done[slot][number] <= load_valid[slot][number] && !load_freeing[slot][number]
                                           && !flush && walk_ended[slot][number]
                                           && !runs_left[slot][number];
          if (!load_valid[slot][number] || load_freeing[slot][number]) begin
            load_entries[slot][number] <= '0;
          end else if (emap_write && emap_write_slot == 1'(slot) && issue_load == 3'(number)) begin
            load_entries[slot][number] <= load_entries[slot][number] + 11'd1;
          end
        end
      end
    end
  end

  // ======================================================================
  // RESPIN PROVISIONS
  // ======================================================================

  // Issue does not read these in this stepping. The respin holds device bursts on them, so
  // they are kept although nothing reads them yet. They follow the load of the slot's head
  // run, or the load whose run comes next when the queue is empty.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [1:0] oldest_match;
  (* keep *) logic [1:0] fault_recorded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][2:0] head_load;
  logic [1:0][2:0] fault_load;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (queue_count[slot] != '0) begin
        head_load[slot] = queue_head[slot].load;
      end else if (formed_valid[slot]) begin
        head_load[slot] = formed[slot].load;
      end else begin
        head_load[slot] = front_load[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      oldest_match <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        oldest_match[slot] <= oldest_valid && oldest_tag == load_tag[slot][head_load[slot]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      fault_recorded <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fault_write && fault_write_slot == 1'(slot)) begin
          fault_recorded[slot] <= 1'b1;
        end else if (head_load[slot] != fault_load[slot]) begin
          fault_recorded[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fault_write) begin
      fault_load[fault_write_slot] <= issue_load;
    end
  end

  // ======================================================================
  // PAGE RECORDS
  // ======================================================================

  // Record written at the next page, or once its load's front end is done. The close is
  // registered, so it is not taken for a record that starts in the same cycle. One record is
  // written a cycle, so that the walker finds one split-list SRAM free: a close waits for a
  // cycle without a page change, and its due flag stays set until it is written, also after its
  // load has retired.
  logic [1:0]       record_valid;
  logic [1:0][5:0]  record_page;
  logic [1:0][2:0]  record_load;
  logic [1:0][9:0]  record_first;
  logic [1:0][5:0]  record_runs;
  logic [1:0]       record_device;
  logic [1:0]       record_fault;
  logic [1:0][1:0]  record_cause;
  logic [1:0]       record_due;
  logic [1:0]       record_change;
  logic [1:0]       record_close;
  logic [1:0]       record_write;
  logic             issue_paged;

  assign issue_paged = issue_live && !issue_misaligned;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      record_change[slot] = record_valid[slot] && issue_paged && issue_slot == 1'(slot)
                         && record_page[slot] != issue_page;
    end
    record_close[0] = record_valid[0] && record_due[0] && !(|record_change);
    record_close[1] = record_valid[1] && record_due[1] && !(|record_change) && !record_close[0];
    record_write = record_change | record_close;
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      record_due <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        record_due[slot] <= record_valid[slot] && !record_close[slot] && !(issue_paged && issue_slot == 1'(slot))
                            && (record_due[slot] || load_front_done[slot][record_load[slot]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      record_valid <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (issue_paged && issue_slot == 1'(slot)) begin
          record_valid[slot] <= 1'b1;
        end else if (record_close[slot]) begin
          record_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (issue_paged && issue_slot == 1'(slot)) begin
        if (!record_valid[slot] || record_write[slot]) begin
          record_page[slot] <= issue_page;
          record_load[slot] <= issue_load;
          record_first[slot] <= issue_first;
          record_runs[slot] <= 6'd1;
          record_device[slot] <= issue_device;
          record_fault[slot] <= issue_fault;
          record_cause[slot] <= issue_cause;
        end else if (record_runs[slot] != 6'd63) begin
          record_runs[slot] <= record_runs[slot] + 6'd1;
        end
      end
    end
  end

  // ======================================================================
  // SPLIT-LIST RING
  // ======================================================================

  // Entry i of a slot's ring is kept in SRAM i mod 2 at row {slot, i / 2}. The record write has
  // its SRAM, and the walker reads the oldest closed record of one slot a cycle, the slots in
  // turn, whenever its SRAM is not the one written, so that it keeps up with one page a cycle.
  //
  // Entries that a flush left without a record, and entries that a fault-only-first end
  // dropped, are freed without a read, in each slot on its own, but only once their translation
  // has answered, so that a late response never meets an entry of a new load. A dropped entry
  // never holds a record, because no run of its page has issued.
  logic [1:0][6:0]  drop_end;
  logic [1:0][63:0] recorded;
  logic [1:0][63:0] dropped;
  logic             record_slot;
  logic             record_bank;
  logic             walker_turn;
  logic [1:0]       can_read;
  logic [1:0]       can_drop;
  logic [1:0]       walker_read;
  logic             walker_slot;
  logic [1:0]       split_advance;
  logic             walker_pending;          // a record read is under way
  logic             walker_bank;
  logic             walker_device;
  logic             walker_fault;

  assign record_slot = record_write[1];
  assign record_bank = record_page[record_slot][0];

  // Oldest entry of each ring
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [5:0] oldest;

      oldest = split_head[slot][5:0];
      can_read[slot] = split_head[slot] != split_tail[slot] && recorded[slot][oldest]
                    && !(|record_write && record_bank == oldest[0]);
      can_drop[slot] = (split_head[slot] != drop_end[slot] || dropped[slot][oldest])
                    && !recorded[slot][oldest] && !waiting_response[slot][oldest]
                    && !record_write[slot];
    end
  end

  assign walker_device = split_list_read_data[walker_bank][3];
  assign walker_fault = split_list_read_data[walker_bank][2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      walker_read[slot] = can_read[slot] && (walker_turn == 1'(slot) || !can_read[1 - slot]);
      split_advance[slot] = walker_read[slot] || can_drop[slot];
    end
  end

  assign walker_slot = walker_read[1];

  // Record walk, device bit 3 and fault bit 2 in the cycle after the read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walker_pending <= 1'b0;
      walker_turn <= 1'b0;
      count_device <= 1'b0;
    end else begin
      walker_pending <= |walker_read;
      if (|walker_read) begin
        walker_turn <= !walker_slot;
      end
      count_device <= walker_pending && walker_device && !walker_fault;
    end
    walker_bank <= split_head[walker_slot][0];
  end

  // Split-list ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic write_here;

      write_here = |record_write && record_bank == 1'(bank);
      split_list_enable[bank] = write_here || (|walker_read && split_head[walker_slot][0] == 1'(bank));
      split_list_write[bank] = write_here;
      split_list_address[bank] = write_here ? {record_slot, record_page[record_slot][5:1]}
                                            : {walker_slot, split_head[walker_slot][5:1]};
      split_list_write_data[bank] = {
        record_load[record_slot][0],
        record_first[record_slot],
        record_runs[record_slot],
        record_device[record_slot],
        record_fault[record_slot],
        record_cause[record_slot]
      };
    end
  end

  // Ring pointers and entry flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      split_head <= '0;
      split_tail <= '0;
      drop_end <= '0;
      split_room <= '1;
      recorded <= '0;
      dropped <= '0;
      waiting_response <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        // Room is judged a cycle late, so one entry is kept back for the allocation in flight
        split_room[slot] <= 7'(split_tail[slot] - split_head[slot]) < 7'd63;
        if (formed_leave[slot] && formed_new_page[slot]) begin
          split_tail[slot] <= split_tail[slot] + 7'd1;
        end
        if (split_advance[slot]) begin
          split_head[slot] <= split_head[slot] + 7'd1;
        end
        if (flush) begin
          drop_end[slot] <= split_tail[slot];
        end else if (split_advance[slot] && split_head[slot] == drop_end[slot]) begin
          drop_end[slot] <= split_head[slot] + 7'd1;
        end
        if (record_write[slot]) begin
          recorded[slot][record_page[slot]] <= 1'b1;
        end
        if (walker_read[slot]) begin
          recorded[slot][split_head[slot][5:0]] <= 1'b0;
        end
        if (drop_pop[slot] && queue_head[slot].page_new) begin
          dropped[slot][queue_head[slot].page] <= 1'b1;
        end
        if (can_drop[slot]) begin
          dropped[slot][split_head[slot][5:0]] <= 1'b0;
        end
      end
      if (beat_valid && beat_xlat) begin
        waiting_response[xlat_slot][xlat_page] <= 1'b1;
      end
      if (response_match) begin
        waiting_response[response_slot][response_index] <= 1'b0;
      end
    end
  end

  // ======================================================================
  // CHECKS
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(emap_write && !emap_free[emap_write_slot]));
      assert (!(fault_write && !fault_free[fault_write_slot]));
      assert (!(line_reserve && line_reserve_count > line_free_count[line_reserve_slot]));
      assert (!(beat_valid && credits == '0));
      assert (!(head_answer[0] && !response_match));
      assert (!(head_answer[1] && !response_match));
      assert (!(record_write[0] && record_write[1]));
      assert (!(walker_read[0] && walker_read[1]));
      assert (!(can_read[0] && dropped[0][split_head[0][5:0]]));
      assert (!(can_read[1] && dropped[1][split_head[1][5:0]]));
      for (int slot = 0; slot < 2; slot++) begin
        int behind;

        behind = 0;
        for (int entry = 0; entry < BODY_DEPTH; entry++) begin
          assert (!(cut_hold[slot] && !drop_pop[slot] && body_valid[slot][entry]
                    && queue_body[slot][entry].load == cut_number[slot]));
          behind += int'(body_valid[slot][entry]);
        end
        assert (behind == (queue_count[slot] == '0 ? 0 : int'(queue_count[slot]) - 1));
      end
      assert (7'(split_tail[0] - split_head[0]) <= 7'd64);
      assert (7'(split_tail[1] - split_head[1]) <= 7'd64);
    end
  end

endmodule
