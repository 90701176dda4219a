// Element-map walk, window choice, lane select and placement of the extract crossbar.
module vlu_extract
  import vlu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  flush,

  // Load table, [slot][load number]
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_valid,
  input  logic [1:0][LOADS_PER_SLOT-1:0][5:0]   load_tag,
  input  logic [1:0][LOADS_PER_SLOT-1:0][4:0]   load_vd,
  input  logic [1:0][LOADS_PER_SLOT-1:0][1:0]   load_width,
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_masked,
  input  logic [1:0][LOADS_PER_SLOT-1:0][1:0]   load_step_mode,
  input  logic [1:0][LOADS_PER_SLOT-1:0][6:0]   load_step,
  input  logic [1:0][LOADS_PER_SLOT-1:0]        load_front_done,
  input  logic [1:0][LOADS_PER_SLOT-1:0][10:0]  load_entries,
  input  logic                  load_free,
  input  logic                  load_free_slot,
  input  logic [LOAD_BITS-1:0]  load_free_seq,          // load number

  // Element-map writes from issue
  input  logic                  emap_write,
  input  logic                  emap_write_slot,
  input  logic [27:0]           emap_write_entry,
  output logic [1:0]            emap_free,
  output logic [1:0]            emap_two_free,          // two free entries, registered

  // Ports of u_element_map[1:0]
  output logic [1:0]            element_map_enable,
  output logic [1:0]            element_map_write,
  output logic [1:0][5:0]       element_map_address,
  output logic [1:0][27:0]      element_map_write_data,
  input  logic [1:0][27:0]      element_map_read_data,

  // Line rings
  input  logic [1:0][63:0]      line_arrived,
  input  logic [1:0][5:0]       line_tail,
  output logic                  line_release,
  output logic                  line_release_slot,
  output logic [5:0]            line_release_index,
  output logic [1:0]            line_release_count,

  // Read ports of u_line_bank[7:0]
  output logic [7:0]            line_bank_read,
  output logic [7:0][6:0]       line_bank_read_address,
  input  logic [7:0][63:0]      line_bank_read_data,

  // Windows and events to the write port
  input  logic                  window_ready,           // a window offered in the next cycle is taken
  output logic                  window_valid,
  output logic                  window_event,           // fault marker, no data
  output logic                  window_last,            // last window of its element-map entry
  output logic                  window_slot,
  output logic                  window_seq,
  output logic [5:0]            window_tag,
  output logic                  window_masked,
  output logic [1:0]            window_width,
  output logic [9:0]            window_element,         // first element of the window
  output logic [5:0]            window_row,
  output logic [511:0]          window_data,
  output logic [63:0]           window_enable
);

  localparam int QUEUE_DEPTH = 3;

  // ELEMENT-MAP RINGS
  // Entry i of a slot's ring is kept in SRAM i mod 2 at row {slot, i / 2}, so that a write stream
  // and a read stream of consecutive entries meet in one SRAM at most once and then alternate.
  // The write from issue always has its SRAM, and a read that finds its SRAM taken waits.
  logic [1:0][6:0]                  map_tail;
  logic [1:0][6:0]                  map_read;
  logic                             map_write_now;
  logic                             map_write_bank;
  logic [1:0]                       read_want;
  logic                             read_clash;
  logic                             read_first;             // slot served first when both want one SRAM
  logic [1:0]                       map_read_now;
  logic [1:0]                       read_pending;
  logic [1:0]                       read_bank;
  logic [1:0][QUEUE_DEPTH-1:0][27:0] queue;
  logic [1:0][1:0]                  queue_count;
  logic [1:0]                       queue_pop;

  assign map_write_now = emap_write && !flush;
  assign map_write_bank = map_tail[emap_write_slot][0];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [6:0] used;

      used = map_tail[slot] - map_read[slot];
      emap_free[slot] = !used[6];
      read_want[slot] = used != 7'd0
                        && {1'b0, queue_count[slot]} + {2'b0, read_pending[slot]} < 3'(QUEUE_DEPTH)
                        && !(map_write_now && map_write_bank == map_read[slot][0]);
    end
    read_clash = read_want[0] && read_want[1] && map_read[0][0] == map_read[1][0];
    map_read_now[0] = read_want[0] && !(read_clash && read_first);
    map_read_now[1] = read_want[1] && !(read_clash && !read_first);
  end

  // SRAM ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic write_here;
      logic reader;

      write_here = map_write_now && map_write_bank == 1'(bank);
      reader = map_read_now[1] && map_read[1][0] == 1'(bank);
      element_map_enable[bank] = write_here
                                 || (map_read_now[0] && map_read[0][0] == 1'(bank))
                                 || (map_read_now[1] && map_read[1][0] == 1'(bank));
      element_map_write[bank] = write_here;
      element_map_address[bank] = write_here ? {emap_write_slot, map_tail[emap_write_slot][5:1]}
                                             : {reader, map_read[reader][5:1]};
      element_map_write_data[bank] = emap_write_entry;
    end
  end

  // At most one entry is written a cycle, so a ring with 61 entries in use still has two free
  // entries in the next cycle. Issue reads the flag when its register holds a burst of the slot.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset) begin
        emap_two_free[slot] <= 1'b0;
      end else begin
        emap_two_free[slot] <= 7'(map_tail[slot] - map_read[slot]) <= 7'd61;
      end
    end
  end

  // Look-ahead queue per slot, filled from the SRAM the cycle after each read
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [1:0] kept;

      kept = queue_count[slot] - {1'b0, queue_pop[slot]};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (read_pending[slot] && kept == 2'(i)) begin
          queue[slot][i] <= element_map_read_data[read_bank[slot]];
        end else if (queue_pop[slot] && i < QUEUE_DEPTH - 1) begin
          queue[slot][i] <= queue[slot][i + 1];
        end
      end

      read_bank[slot] <= map_read[slot][0];
      if (core_reset || flush) begin
        map_tail[slot] <= '0;
        map_read[slot] <= '0;
        read_pending[slot] <= 1'b0;
        queue_count[slot] <= '0;
      end else begin
        if (map_write_now && emap_write_slot == 1'(slot)) begin
          map_tail[slot] <= map_tail[slot] + 7'd1;
        end
        if (map_read_now[slot]) begin
          map_read[slot] <= map_read[slot] + 7'd1;
        end
        read_pending[slot] <= map_read_now[slot];
        queue_count[slot] <= kept + {1'b0, read_pending[slot]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_first <= 1'b0;
    end else if (read_clash) begin
      read_first <= !read_first;
    end
  end

  // LOAD ORDER
  // Entries of a slot come in the order of its loads. Each slot keeps the number of the load whose
  // entries it takes next, and steps past that load once its front end is done and all its entries
  // are taken, together with any following done loads that wrote no entry, because the entries on
  // either side of those can come in consecutive cycles. After a flush the number is taken from
  // the first load that becomes valid, because dispatch numbers run on.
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
                         && (queue_pop[slot] ? order_finishing[slot] : order_drained[slot]);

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
      end else if (queue_pop[slot]) begin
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

  // CURRENT BURST
  logic                       current_active;
  logic                       current_slot;
  logic                       current_seq;
  logic                       current_marker;
  logic [5:0]                 current_tag;
  logic [4:0]                 current_vd;
  logic [1:0]                 current_width;
  logic                       current_masked;
  logic [5:0]                 current_line;
  logic [5:0]                 current_offset;
  logic [9:0]                 current_element;
  logic [9:0]                 current_left;           // elements left minus one
  logic [LANES:1][9:0]        current_times;          // i times the step

  // WINDOW CHOICE
  // The whole choice is made twice, for a window that may reach into line L + 1 and for one
  // that stays in line L, and the arrival of line L + 1 picks one at the end. The arrival
  // flags come late through their 64-way selects.
  logic                       arrived_line;
  logic                       arrived_following;
  logic                       arrived_second;
  logic [6:0]                 width_bytes;
  logic [1:0][6:0]            room_bytes;
  logic [5:0]                 row_mask;
  logic [5:0]                 row_left;
  logic [LANES:0][9:0]        times;
  logic [LANES:0][7:0]        position;
  logic [1:0][LANES-1:0]      allow;
  logic [1:0][7:0]            choice_next;
  logic [1:0]                 choice_last;            // last element lies in line L + 1
  logic [1:0][3:0]            choice_count;
  logic [1:0]                 choice_end;
  logic [7:0]                 position_next;
  logic                       last_following;
  logic [3:0]                 window_count;
  logic                       burst_end;

  assign arrived_line = line_arrived[current_slot][current_line];
  assign arrived_following = line_arrived[current_slot][current_line + 6'd1];
  assign arrived_second = line_arrived[current_slot][current_line + 6'd2];
  assign width_bytes = 7'd1 << current_width;
  assign room_bytes[0] = 7'd64 - {1'b0, current_offset} - width_bytes;
  assign room_bytes[1] = 7'd64 - {4'd0, current_offset[2:0]} - width_bytes;
  assign row_mask = 6'd63 >> current_width;
  assign row_left = row_mask - (current_element[5:0] & row_mask);
  assign times = {current_times, 10'd0};

  always_comb begin
    for (int i = 0; i <= LANES; i++) begin
      position[i] = {2'd0, current_offset} + times[i][7:0];
    end
    for (int pair = 0; pair < 2; pair++) begin
      choice_next[pair] = '0;
      choice_last[pair] = 1'b0;
      choice_count[pair] = '0;
      for (int i = 0; i < LANES; i++) begin
        allow[pair][i] = times[i] <= {3'd0, room_bytes[pair]}
                         && current_left >= 10'(i)
                         && row_left >= 6'(i);
      end
      for (int i = 0; i < LANES; i++) begin
        if (allow[pair][i] && (i == LANES - 1 || !allow[pair][(i + 1) % LANES])) begin
          choice_next[pair] = choice_next[pair] | position[i + 1];
          choice_last[pair] = choice_last[pair] | position[i][6];
          choice_count[pair] = choice_count[pair] | 4'(i + 1);
        end
      end
      choice_end[pair] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        choice_end[pair] = choice_end[pair] | (current_left == 10'(i) && allow[pair][i]);
      end
    end
    position_next = choice_next[arrived_following];
    last_following = choice_last[arrived_following];
    window_count = choice_count[arrived_following];
    burst_end = choice_end[arrived_following];
  end

  // PIPELINE ROOM
  // The bank data are valid for one cycle only, so a window is started only when the two
  // registers behind the read can take it whatever the write port does next.
  logic       read_valid;
  logic       select_valid;
  logic       window_accept;
  logic       window_pop;
  logic [1:0] held_next;
  logic       room;
  logic       issue;
  logic       finish;

  assign window_pop = window_valid && window_accept;
  assign held_next = {1'b0, select_valid} + {1'b0, window_valid} + {1'b0, read_valid} - {1'b0, window_pop};
  assign room = held_next < 2'd2 || window_ready;
  assign issue = current_active && !flush && room && (current_marker || arrived_line);
  assign finish = issue && (current_marker || burst_end);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_accept <= 1'b0;
    end else begin
      window_accept <= window_ready;
    end
  end

  // BURST SELECTION
  logic [1:0][5:0]  next_line;
  logic [5:0]       line_after;
  logic [1:0]       head_ready;
  logic             continue_ready;
  logic             prefer_slot;
  logic             open;
  logic             take;
  logic             chosen;
  logic             flush_delayed;

  assign line_after = current_marker ? current_line : current_line + 6'd1 + {5'd0, last_following};
  assign open = !current_active || finish;

  // The slot's next burst starts at line L + 1 or L + 2, or at L after a marker
  always_comb begin
    if (current_marker) begin
      continue_ready = arrived_line;
    end else if (last_following) begin
      continue_ready = arrived_second;
    end else begin
      continue_ready = arrived_following;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic marker;
      logic continues;

      marker = queue[slot][0][26];
      continues = finish && current_slot == 1'(slot);
      head_ready[slot] = queue_count[slot] != 2'd0
                         && (marker || (continues ? continue_ready : line_arrived[slot][next_line[slot]]));
    end
    chosen = (head_ready[0] && head_ready[1]) ? prefer_slot : head_ready[1];
    take = open && !flush && head_ready != 2'b00;
    queue_pop[0] = take && !chosen;
    queue_pop[1] = take && chosen;
  end

  // Burst setup from each slot's queue head and load, chosen late
  logic [1:0][5:0]            head_tag;
  logic [1:0][4:0]            head_vd;
  logic [1:0][1:0]            head_width;
  logic [1:0]                 head_masked;
  logic [1:0][LANES:1][9:0]   head_times;
  logic [27:0]                setup_entry;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [LOAD_BITS-1:0] number;
      logic [6:0]           step;

      number = order_load[slot];
      head_tag[slot] = load_tag[slot][number];
      head_vd[slot] = load_vd[slot][number];
      head_width[slot] = load_width[slot][number];
      head_masked[slot] = load_masked[slot][number];
      step = load_step_mode[slot][number] == 2'd1 ? load_step[slot][number] : 7'd1 << head_width[slot];
      for (int i = 1; i <= LANES; i++) begin
        head_times[slot][i] = 10'(i) * {3'd0, step};
      end
    end
    setup_entry = queue[chosen][0];
  end

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      current_active <= 1'b0;
    end else if (take) begin
      current_active <= 1'b1;
    end else if (finish) begin
      current_active <= 1'b0;
    end

    if (take) begin
      current_slot <= chosen;
      current_seq <= setup_entry[27];
      current_marker <= setup_entry[26];
      current_element <= setup_entry[25:16];
      current_left <= setup_entry[15:6];
      current_offset <= setup_entry[5:0];
      current_line <= (finish && current_slot == chosen) ? line_after : next_line[chosen];
      current_tag <= head_tag[chosen];
      current_vd <= head_vd[chosen];
      current_width <= head_width[chosen];
      current_masked <= head_masked[chosen];
      current_times <= head_times[chosen];
    end else if (issue && !finish) begin
      current_element <= current_element + {6'd0, window_count};
      current_left <= current_left - {6'd0, window_count};
      current_offset <= position_next[5:0];
      current_line <= current_line + {4'd0, position_next[7:6]};
    end
  end

  // Each slot's next burst starts at the line after its previous burst. After a flush the
  // pointers are taken from the line-ring tail one cycle late, once a reservation made in the
  // flush cycle has moved the tail.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_delayed <= 1'b0;
      prefer_slot <= 1'b0;
      next_line <= '0;
    end else begin
      flush_delayed <= flush;
      if (take) begin
        prefer_slot <= !chosen;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (flush || flush_delayed) begin
          next_line[slot] <= line_tail[slot];
        end else if (finish && current_slot == 1'(slot)) begin
          next_line[slot] <= line_after;
        end
      end
    end
  end

  // BANK READS
  // Banks below the offset read line L + 1, and only once it is in, so that no bank reads a
  // row in the cycle it is written.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic following;

      following = 3'(bank) < current_offset[5:3];
      line_bank_read[bank] = current_active && !current_marker
                             && (following ? arrived_following : arrived_line);
      line_bank_read_address[bank] = {current_slot, following ? current_line + 6'd1 : current_line};
    end
  end

  // LINE RELEASE
  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      line_release <= 1'b0;
    end else begin
      line_release <= issue && !current_marker && (burst_end || position_next[7:6] != 2'd0);
    end
    line_release_slot <= current_slot;
    line_release_index <= current_line;
    line_release_count <= burst_end ? 2'd1 + {1'b0, last_following} : position_next[7:6];
  end

  // READ STAGE
  logic                     read_event;
  logic                     read_last;
  logic                     read_slot;
  logic                     read_seq;
  logic [5:0]               read_tag;
  logic                     read_masked;
  logic [1:0]               read_width;
  logic [9:0]               read_element;
  logic [5:0]               read_row;
  logic [3:0]               read_count;
  logic [LANES-1:0][5:0]    read_offset;
  logic [3:0]               group_row;

  assign group_row = 4'(({3'd0, current_element} << current_width) >> 6);

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
    read_event <= current_marker;
    read_last <= finish;
    read_slot <= current_slot;
    read_seq <= current_seq;
    read_tag <= current_tag;
    read_masked <= current_masked;
    read_width <= current_width;
    read_element <= current_element;
    read_row <= {current_vd, 1'b0} + {2'd0, group_row};
    read_count <= window_count;
    for (int i = 0; i < LANES; i++) begin
      read_offset[i] <= position[i][5:0];
    end
  end

  // LANE SELECT
  logic [LANES-1:0][63:0] lane_value;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_value[i] = line_bank_read_data[read_offset[i][5:3]] >> {read_offset[i][2:0], 3'd0};
    end
  end

  // SELECT STAGE
  logic                     select_event;
  logic                     select_last;
  logic                     select_slot;
  logic                     select_seq;
  logic [5:0]               select_tag;
  logic                     select_masked;
  logic [1:0]               select_width;
  logic [9:0]               select_element;
  logic [5:0]               select_row;
  logic [3:0]               select_count;
  logic [LANES-1:0][63:0]   select_lanes;
  logic                     select_move;

  assign select_move = select_valid && (!window_valid || window_pop);

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      select_valid <= 1'b0;
    end else if (read_valid) begin
      select_valid <= 1'b1;
    end else if (select_move) begin
      select_valid <= 1'b0;
    end

    if (read_valid) begin
      select_event <= read_event;
      select_last <= read_last;
      select_slot <= read_slot;
      select_seq <= read_seq;
      select_tag <= read_tag;
      select_masked <= read_masked;
      select_width <= read_width;
      select_element <= read_element;
      select_row <= read_row;
      select_count <= read_count;
      select_lanes <= lane_value;
    end
  end

  // PLACEMENT
  // Lanes are packed element by element and shifted to the window's first destination byte.
  // The window never wraps past the end of the row.
  logic [63:0][7:0] packed_bytes;
  logic [5:0]       destination;
  logic [6:0]       window_bytes;
  logic [63:0]      window_span;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      packed_bytes[b] = 8'd0;
      for (int width = 0; width < 4; width++) begin
        if (select_width == 2'(width) && (b >> width) < LANES) begin
          packed_bytes[b] = select_lanes[(b >> width) % LANES][8 * (b % (1 << width)) +: 8];
        end
      end
    end
    destination = 6'({3'd0, select_element} << select_width);
    window_bytes = {3'd0, select_count} << select_width;
    for (int b = 0; b < 64; b++) begin
      window_span[b] = 7'(b) < window_bytes;
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      window_valid <= 1'b0;
    end else if (select_move) begin
      window_valid <= 1'b1;
    end else if (window_pop) begin
      window_valid <= 1'b0;
    end

    if (select_move) begin
      window_event <= select_event;
      window_last <= select_last;
      window_slot <= select_slot;
      window_seq <= select_seq;
      window_tag <= select_tag;
      window_masked <= select_masked;
      window_width <= select_width;
      window_element <= select_element;
      window_row <= select_row;
      window_data <= packed_bytes << {destination, 3'd0};
      window_enable <= select_event ? 64'd0 : window_span << destination;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(read_valid && select_valid && !select_move));
      assert (!(emap_write && !flush && !emap_free[emap_write_slot]));
      assert (!(map_read_now[0] && map_read_now[1] && map_read[0][0] == map_read[1][0]));
      assert (!(map_write_now && map_read_now[0] && map_read[0][0] == map_write_bank));
      assert (!(map_write_now && map_read_now[1] && map_read[1][0] == map_write_bank));
      assert (!(take && !load_valid[chosen][order_load[chosen]]));
      assert (!(take && setup_entry[27] != order_load[chosen][0]));
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(queue_pop[slot] && (order_resync[slot] || order_drained[slot])));
        assert (!(order_resync[slot] && (load_valid[slot] & (load_valid[slot] - 1'b1)) != '0));
      end
      assert (!(load_free && !flush && !order_passed[load_free_slot][load_free_seq]));
    end
  end

endmodule
