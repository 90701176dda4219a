module vlu_tb;

  import vlu_model_pkg::*;

  // DESIGN PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         dispatch_valid = 1'b0;
  logic         dispatch_ready;
  logic [1:0]   dispatch_kind = '0;
  logic         dispatch_fof = 1'b0;
  logic         dispatch_masked = 1'b0;
  logic [1:0]   dispatch_width = '0;
  logic [1:0]   dispatch_index_width = '0;
  logic [47:0]  dispatch_base = '0;
  logic [47:0]  dispatch_stride = '0;
  logic [10:0]  dispatch_vl = '0;
  logic [4:0]   dispatch_vd = '0;
  logic [5:0]   dispatch_tag = '0;

  logic         index_valid = 1'b0;
  logic [255:0] index_data = '0;

  logic         rf_valid;
  logic [5:0]   rf_row;
  logic [511:0] rf_data;
  logic [63:0]  rf_be;
  logic [5:0]   rf_tag;

  logic         req_valid;
  logic         req_burst;
  logic [41:0]  req_line_addr;
  logic [5:0]   req_lines;
  logic [6:0]   req_tag;
  logic         req_xlat;
  logic [35:0]  req_xlat_vpn;
  logic [6:0]   req_xlat_tag;
  logic         req_credit = 1'b0;

  logic         line_valid = 1'b0;
  logic [6:0]   line_tag = '0;
  logic [511:0] line_data = '0;

  logic         xlat_valid = 1'b0;
  logic [6:0]   xlat_tag = '0;
  logic         xlat_fault = 1'b0;
  logic         xlat_cause = 1'b0;
  logic         xlat_device = 1'b0;

  logic         commit_oldest_valid = 1'b0;
  logic [5:0]   commit_oldest_tag = '0;
  logic         commit_retire = 1'b0;
  logic [5:0]   commit_retire_tag = '0;
  logic         commit_flush = 1'b0;
  logic         commit_busy;

  logic         fault_valid;
  logic         fault_ready = 1'b0;
  logic [1:0]   fault_kind;
  logic [5:0]   fault_tag;
  logic [9:0]   fault_element;
  logic [1:0]   fault_cause;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // Single subordinate on the bus
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  vlu dut (.*);

  // RUN CONTROL

  localparam real HCLK_PERIOD = 2.5;
  localparam int LOG_LIMIT = 10;
  localparam int STOP_LIMIT = 25;

  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_LOADS = 12'h00C;
  localparam logic [11:0] REG_BURSTS = 12'h010;
  localparam logic [11:0] REG_DEVICE_PAGES = 12'h014;
  localparam logic [11:0] REG_ID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h564C_0008;

  localparam int MASK_ALL = 0;
  localparam int MASK_ALTERNATE = 1;
  localparam int MASK_SPARSE = 2;
  localparam int MASK_RANDOM = 3;
  localparam int MASK_NONE = 4;

  string test_name = "unit_stride";
  int unsigned seed = 1;
  real clk_period = 1.176;
  int max_cycles = 40000;
  int model_failures = 0;
  int test_failures = 0;
  int cycle = 0;

  // RANDOM NUMBERS

  // Own generators give both simulators one sequence for each seed.
  longint unsigned model_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned model_long();
    model_state ^= model_state << 13;
    model_state ^= model_state >> 7;
    model_state ^= model_state << 17;
    return model_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned model_random(int unsigned range);
    longint unsigned value = model_long();
    return range == 0 ? 0 : int'((value >> 16) % longint'(range));
  endfunction

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    /* verilator lint_off ZERODLY */
    forever #(clk_period / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // BENCH STATE

  vlu_page_table page_table = new();
  vlu_load pending[$];
  vlu_load offered;
  vlu_load rob[$];
  vlu_load by_tag[int];
  vlu_load dispatched[$];
  vlu_load draining[$];
  logic [511:0] register_file [64];
  logic [255:0] stream_data[$];

  bit tag_busy [64];
  int tag_free_cycle [64];
  int tag_cursor = 0;

  int page_refs [longint unsigned];
  vlu_load page_release_load[$];
  int page_release_cycle[$];

  // Core model knobs
  int dispatch_gap_max = 2;
  int stream_gap_percent = 20;
  int ready_low_percent = 10;
  int retire_delay_max = 3;
  int oldest_delay_max = 3;
  bit replay_dropped = 1'b1;
  bit hold_ready = 1'b0;
  bit flush_with_retire = 1'b0;
  int flush_requests = 0;
  int flush_served = 0;
  int stray_retire_requests = 0;
  int stray_retire_served = 0;
  int enable_off_from = -1;
  bit oldest_held = 1'b0;
  int oldest_stall_tag = -1;
  bit retire_held = 1'b0;
  longint flush_at_xlat_vpn = -1;

  // Core model state
  bit core_in_reset = 1'b0;
  bit core_active = 1'b0;
  int core_reset_edge = -1;
  int core_release_edge = -1;
  int release_count = 0;
  int core_generation = 0;
  int fault_flush_cycle = -1;
  int report_offered_cycle = -1;
  int first_dispatch_after_release = -1;
  int first_credit_after_release = -1;
  int busy_change_cycle = 0;
  bit busy_expected = 1'b0;
  int dispatch_wait = 0;
  vlu_load oldest_target;
  int oldest_wait = 0;
  vlu_load retire_target;
  int retire_wait = 0;

  // Memory model knobs
  int l2_latency = 20;
  int tlb_latency = 6;
  int credit_limit = 15;
  bit credit_on_complete = 1'b0;
  bit line_shuffle = 1'b0;
  bit xlat_shuffle = 1'b0;
  int line_extra_min = 0;
  int line_extra_max = 0;
  int xlat_extra_max = 0;
  bit lines_gated = 1'b0;
  bit xlat_gated = 1'b0;
  int stray_line_requests = 0;
  int stray_line_served = 0;
  int stray_xlat_requests = 0;
  int stray_xlat_served = 0;
  bit duplicate_next_line = 1'b0;
  bit duplicate_next_xlat = 1'b0;
  bit line_held [2][64];
  bit credits_gated = 1'b0;
  int credit_tokens = 0;
  bit xlat_held_vpn [longint unsigned];

  // Memory model state
  typedef struct {
    int ready;
    int slot;
    int entry;
    longint unsigned line_address;
    int beat;
    int generation;
    bit corrupt;
  } line_return_t;

  typedef struct {
    int ready;
    int slot;
    int entry;
    longint unsigned vpn;
    int beat;
    int generation;
    bit corrupt;
  } xlat_return_t;

  line_return_t line_queue[$];
  xlat_return_t xlat_queue[$];
  bit line_pending [2][64];
  bit xlat_pending [2][64];
  int translated [longint unsigned];
  int beat_outstanding [int];
  int beats_in_flight = 0;
  int beat_serial = 0;
  int credit_unused = 0;
  int device_line_reads [longint unsigned];
  bit credit_open = 1'b0;
  int credit_open_cycle = 0;

  // Write port bus of the last write
  bit rf_held = 1'b0;
  int flush_seen_cycle = -10;
  logic [5:0] rf_last_row;
  logic [511:0] rf_last_data;
  logic [63:0] rf_last_be;
  logic [5:0] rf_last_tag;

  // Load whose bursts and translation requests are checked, alone in the unit
  vlu_load alone;
  int alone_bursts = 0;
  int alone_translations = 0;

  // Bursts in the order sent
  bit burst_log_on = 1'b0;
  longint unsigned burst_log_vpn[$];

  // Every beat since the start of the run
  typedef struct {
    int cycle;
    bit burst;
    int slot;
    int first;
    int lines;
    longint unsigned line_address;
    bit xlat;
    int xlat_slot;
    int xlat_entry;
    longint unsigned vpn;
  } beat_record_t;

  beat_record_t beat_log[$];

  // Line-ring entry where each slot's next burst must start, -1 when not known
  int ring_next [2];

  // Expected ERROR bits (0 clear, 1 set, 2 either)
  int error_line_state = 0;
  int error_xlat_state = 0;
`ifdef VLU_RESPIN
  int error_full_state = 0;
  localparam int FAULT_RING_ENTRIES = 32;

  // A burst that issued before a flush still leaves, so its beat may follow the flush edge.
  localparam int FLUSH_BURST_CYCLES = 4;

  // Load that commit_oldest_valid named last, and the cycle
  vlu_load named_oldest;
  int named_oldest_cycle = -1;

  // Every device line read
  typedef struct {
    int cycle;
    longint unsigned line_address;
    int serial;
  } device_read_t;

  device_read_t device_log[$];
`endif

  // Counts since the last core reset
  int loads_done = 0;
  int bursts_seen = 0;
  int device_seen = 0;

  // Run totals
  int total_done = 0;
  int total_trim = 0;
  int total_fault = 0;
  int total_dropped = 0;
  int total_flushes = 0;
  int total_core_resets = 0;
  int total_bursts = 0;
  int total_lines = 0;
  int total_translations = 0;
  int first_write_cycle = -1;
  int last_write_cycle = -1;
  longint elements_written = 0;

  // FAILURE REPORTING

  task automatic finish_run();
    $display("SUMMARY %s seed %0d: %0d loads dispatched, %0d DONE, %0d TRIM, %0d FAULT, %0d dropped, %0d flushes, %0d core resets, %0d bursts, %0d lines, %0d translations, %0d cycles",
             test_name, seed, dispatched.size(), total_done, total_trim, total_fault, total_dropped,
             total_flushes, total_core_resets, total_bursts, total_lines, total_translations, cycle);
    if (model_failures + test_failures == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL %0d check(s) failed", model_failures + test_failures);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic model_fail(string message);
    model_failures++;
    if (model_failures + test_failures <= LOG_LIMIT) begin
      $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    if (model_failures + test_failures >= STOP_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic test_fail(string message);
    test_failures++;
    if (model_failures + test_failures <= LOG_LIMIT) begin
      $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    if (model_failures + test_failures >= STOP_LIMIT) begin
      finish_run();
    end
  endtask

  // TAGS AND PAGES

  function automatic int take_tag();
    int candidate;
    for (int i = 0; i < 64; i++) begin
      candidate = (tag_cursor + i) % 64;
      if (!tag_busy[candidate] && cycle > tag_free_cycle[candidate] + 4) begin
        tag_busy[candidate] = 1'b1;
        tag_cursor = (candidate + 1) % 64;
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic void give_tag(int tag);
    tag_busy[tag] = 1'b0;
    tag_free_cycle[tag] = cycle;
  endfunction

  function automatic void hold_pages(vlu_load load);
    foreach (load.pages[i]) begin
      if (page_refs.exists(load.pages[i])) begin
        page_refs[load.pages[i]]++;
      end else begin
        page_refs[load.pages[i]] = 1;
      end
    end
  endfunction

  // Pages stay touched for eight cycles after a drop, because a request already leaving may still reach the L2.
  function automatic void schedule_page_release(vlu_load load);
    page_release_load.push_back(load);
    page_release_cycle.push_back(cycle + 8);
  endfunction

  function automatic void release_pages();
    vlu_load load;
    while (page_release_cycle.size() > 0 && page_release_cycle[0] <= cycle) begin
      load = page_release_load.pop_front();
      void'(page_release_cycle.pop_front());
      foreach (load.pages[i]) begin
        if (page_refs.exists(load.pages[i])) begin
          page_refs[load.pages[i]]--;
          if (page_refs[load.pages[i]] <= 0) begin
            page_refs.delete(load.pages[i]);
          end
        end
      end
    end
  endfunction

  function automatic bit page_touched(longint unsigned vpn);
    return page_refs.exists(vpn);
  endfunction

  // CORE MODEL

  always @(posedge clk) begin
    model_step();
  end

  task automatic model_step();
    cycle++;

    if (core_active) begin
      check_known_outputs();
      check_held_bus();
      check_write();
      check_report();
      note_oldest();
      take_dispatch();
      take_retire();
      take_flush();
      take_beat();
      take_credit();
      check_busy();
    end

    track_core_reset();
    check_reset_outputs();
    release_pages();
    while (draining.size() > 0 && draining[0].drop_cycle < cycle - 2) begin
      void'(draining.pop_front());
    end

    drive_core();
    drive_memory();

    if (cycle > max_cycles) begin
      watchdog();
    end
  endtask

  task automatic watchdog();
    int shown = 0;
    model_fail($sformatf("watchdog: test '%s' did not finish within %0d cycles", test_name, max_cycles));
    foreach (rob[i]) begin
      if (shown < 4) begin
        $display("  unfinished %s, state %0d, %0d report(s) taken, last element written %0d",
                 rob[i].describe(), rob[i].state, rob[i].reports_taken, rob[i].last_element);
        shown++;
      end
    end
    $display("  %0d micro-op(s) never dispatched, %0d line(s) and %0d translation(s) held in the L2",
             pending.size() + (offered != null ? 1 : 0), line_queue.size(), xlat_queue.size());
    finish_run();
  endtask

  task automatic check_known_outputs();
    if ($isunknown({dispatch_ready, rf_valid, req_valid, fault_valid, commit_busy})) begin
      model_fail($sformatf("unknown control output: dispatch_ready %b rf_valid %b req_valid %b fault_valid %b commit_busy %b",
                           dispatch_ready, rf_valid, req_valid, fault_valid, commit_busy));
    end
  endtask

  // WRITE CHECK

  // Read as: between writes the bus keeps the last write's values; a core reset starts afresh.
  // The edge after a flush may load the bus once with a dropped row and rf_valid low, because
  // the flush clears the output register, so the values are taken anew there.
  task automatic check_held_bus();
    if (rf_valid === 1'b1 || (rf_held && cycle <= flush_seen_cycle + 2)) begin
      rf_held = 1'b1;
      rf_last_row = rf_row;
      rf_last_data = rf_data;
      rf_last_be = rf_be;
      rf_last_tag = rf_tag;
      return;
    end
    if (rf_held && {rf_row, rf_data, rf_be, rf_tag} !== {rf_last_row, rf_last_data, rf_last_be, rf_last_tag}) begin
      model_fail($sformatf("rf_row, rf_data, rf_be or rf_tag changed with rf_valid low (row %0d tag %0d, last write row %0d tag %0d)",
                           rf_row, rf_tag, rf_last_row, rf_last_tag));
      rf_held = 1'b0;
    end
  endtask

  task automatic check_write();
    vlu_load load;
    int row;
    int tag;
    int w;
    int element;
    int lowest;
    int highest;
    int count;
    string why;
    bit reported;

    if (rf_valid !== 1'b1) begin
      return;
    end
    if ($isunknown({rf_row, rf_be, rf_tag})) begin
      model_fail($sformatf("register-file write with unknown row %h, enables %h or tag %h", rf_row, rf_be, rf_tag));
      return;
    end
    row = int'(rf_row);
    tag = int'(rf_tag);

    if (!by_tag.exists(tag)) begin
      model_fail($sformatf("register-file write to row %0d with tag %0d that no load holds", row, tag));
    end else begin
      load = by_tag[tag];
      if (load.state == LOAD_DROPPED && cycle > load.drop_cycle + 1) begin
        model_fail($sformatf("%s: register-file write %0d cycles after the flush or reset that dropped it",
                             load.describe(), cycle - load.drop_cycle));
      end else if (load.state == LOAD_DONE || load.state == LOAD_RETIRED) begin
        model_fail($sformatf("%s: register-file write to row %0d after its DONE", load.describe(), row));
      end else begin
        w = int'(load.width_bytes());
        lowest = -1;
        highest = -1;
        count = 0;
        reported = 1'b0;
        for (int j = 0; j < ROW_BYTES; j++) begin
          if (rf_be[j] !== 1'b1) begin
            continue;
          end
          why = load.write_rule(row, j, rf_data[8*j +: 8]);
          if (why != "" && !reported) begin
            model_fail($sformatf("%s: bad write: %s", load.describe(), why));
            reported = 1'b1;
          end
          if (why != "") begin
            continue;
          end
          element = load.element_of(row, j);
          if (lowest < 0) begin
            lowest = element;
          end
          highest = element;

          // Read as: every element is written whole, never split over two writes.
          if (j % w == 0) begin
            count++;
            for (int b = 1; b < w; b++) begin
              if (rf_be[j + b] !== 1'b1 && !reported) begin
                model_fail($sformatf("%s: element %0d written with only part of its bytes enabled (rf_be %h)",
                                     load.describe(), element, rf_be));
                reported = 1'b1;
              end
            end
          end
        end

        // Read as: no element is written twice, and none after a higher one.
        if (lowest >= 0 && lowest <= load.last_element && !reported) begin
          model_fail($sformatf("%s: element %0d written after element %0d, not in ascending order",
                               load.describe(), lowest, load.last_element));
        end
        if (highest > load.last_element) begin
          load.last_element = highest;
        end
        elements_written += longint'(count);
        if (first_write_cycle < 0) begin
          first_write_cycle = cycle;
        end
        last_write_cycle = cycle;
      end
    end

    for (int j = 0; j < ROW_BYTES; j++) begin
      if (rf_be[j] === 1'b1) begin
        register_file[row][8*j +: 8] = rf_data[8*j +: 8];
      end
    end
  endtask

  // Completeness at the first offer of a report
  task automatic check_written(vlu_load load, string report_name);
    int limit;
    int w;
    int row;
    int position;
    logic [7:0] expected;
    logic [7:0] actual;

    limit = load.written_limit();
    w = int'(load.width_bytes());
    for (int k = 0; k < limit; k++) begin
      if (!load.active[k]) begin
        continue;
      end
      for (int b = 0; b < w; b++) begin
        row = load.row_of(k);
        position = load.byte_of(k) + b;
        expected = memory_byte(load.address[k] + longint'(b));
        actual = register_file[row][8*position +: 8];
        if (actual !== expected) begin
          model_fail($sformatf("%s: %s offered before element %0d was written (row %0d byte %0d: expected %02h, register file holds %02h)",
                               load.describe(), report_name, k, row, position, expected, actual));
          return;
        end
      end
    end
  endtask

  // REPORT CHECK

  function automatic string report_name(int kind);
    case (kind)
      REPORT_DONE: return "DONE";
      REPORT_FAULT: return "FAULT";
      REPORT_TRIM: return "TRIM";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  task automatic check_report();
    vlu_load load;
    int tag;
    int kind;
    int index;

    if (fault_valid !== 1'b1) begin
      return;
    end
    report_offered_cycle = cycle;
    if ($isunknown({fault_kind, fault_tag, fault_element, fault_cause})) begin
      model_fail($sformatf("report with unknown fields: kind %b tag %b element %b cause %b",
                           fault_kind, fault_tag, fault_element, fault_cause));
      return;
    end
    tag = int'(fault_tag);
    kind = int'(fault_kind);

    if (!by_tag.exists(tag)) begin
      model_fail($sformatf("%s report for tag %0d that no load holds", report_name(kind), tag));
      return;
    end
    load = by_tag[tag];
    if (load.state == LOAD_DROPPED) begin
      if (cycle > load.drop_cycle) begin
        model_fail($sformatf("%s: %s report still offered %0d cycle(s) after the flush or reset that dropped it",
                             load.describe(), report_name(kind), cycle - load.drop_cycle));
      end
      return;
    end
    if (load.state != LOAD_LIVE) begin
      model_fail($sformatf("%s: %s report after the load's DONE", load.describe(), report_name(kind)));
      return;
    end

    index = load.reports_taken;
    if (index >= load.report_kind.size()) begin
      model_fail($sformatf("%s: unexpected %s report after its last expected one", load.describe(), report_name(kind)));
      return;
    end
    if (load.reports_checked == index) begin
      load.reports_checked = index + 1;
      if (kind != load.report_kind[index]) begin
        model_fail($sformatf("%s: expected %s (element %0d, cause %0d), got %s (element %0d, cause %0d)",
                             load.describe(), report_name(load.report_kind[index]), load.report_element[index],
                             load.report_cause[index], report_name(kind), fault_element, fault_cause));
      end else if (kind == REPORT_FAULT &&
                   (int'(fault_element) != load.report_element[index] || int'(fault_cause) != load.report_cause[index])) begin
        model_fail($sformatf("%s: expected FAULT at element %0d with cause %0d, got element %0d with cause %0d",
                             load.describe(), load.report_element[index], load.report_cause[index],
                             fault_element, fault_cause));
      end else if (kind == REPORT_TRIM && int'(fault_element) != load.report_element[index]) begin
        model_fail($sformatf("%s: expected TRIM to %0d, got TRIM to %0d",
                             load.describe(), load.report_element[index], fault_element));
      end
      if (kind == REPORT_FAULT && load.oldest_cycle < 0) begin
        model_fail($sformatf("%s: FAULT offered before commit_oldest_valid named the load", load.describe()));
      end
      check_written(load, report_name(kind));
    end

    if (fault_ready !== 1'b1) begin
      return;
    end
    load.reports_taken++;
    case (kind)
      REPORT_DONE: begin
        load.state = LOAD_DONE;
        load.done_cycle = cycle;
        loads_done++;
        total_done++;
      end
      REPORT_FAULT: begin
        load.flush_on_fault = 1'b1;
        total_fault++;
        if (fault_flush_cycle < 0) begin
          fault_flush_cycle = cycle + 1 + int'(model_random(4));
        end
      end
      default: begin
        total_trim++;
      end
    endcase
  endtask

  task automatic note_oldest();
    if (commit_oldest_valid && rob.size() > 0 && 6'(rob[0].tag) == commit_oldest_tag && rob[0].oldest_cycle < 0) begin
      rob[0].oldest_cycle = cycle;
    end
`ifdef VLU_RESPIN
    if (commit_oldest_valid && rob.size() > 0 && 6'(rob[0].tag) == commit_oldest_tag) begin
      named_oldest = rob[0];
      named_oldest_cycle = cycle;
    end
`endif
  endtask

  // DISPATCH, RETIRE AND FLUSH

  task automatic take_dispatch();
    vlu_load load;
    beat_queue_t beats;

    if (enable_off_from >= 0 && cycle >= enable_off_from && dispatch_ready === 1'b1) begin
      model_fail("dispatch_ready high while CONTROL.ENABLE is clear in the core");
    end

    if (dispatch_valid !== 1'b1 || dispatch_ready !== 1'b1 || offered == null) begin
      return;
    end
    load = offered;
    offered = null;
    load.state = LOAD_LIVE;
    rob.push_back(load);
    by_tag[int'(load.tag)] = load;
    dispatched.push_back(load);
    beats = load.stream_beats();
    foreach (beats[i]) begin
      stream_data.push_back(beats[i]);
    end
    hold_pages(load);
`ifdef VLU_RESPIN
    note_fault_runs();
`endif
    if (load.requests_checked && load.fault_element < 0) begin
      alone = load;
      alone_bursts = 0;
      alone_translations = 0;
    end
    if (first_dispatch_after_release < 0) begin
      first_dispatch_after_release = cycle;
    end
  endtask

`ifdef VLU_RESPIN
  // Read as: a fault ring holds entries of loads in the unit only, so it cannot fill while their
  // fault runs add up to fewer than its entries.
  task automatic note_fault_runs();
    int total = 0;
    foreach (rob[i]) begin
      total += rob[i].fault_runs;
    end
    if (total >= FAULT_RING_ENTRIES && error_full_state == 0) begin
      error_full_state = 2;
    end
  endtask
`endif

  task automatic take_retire();
    vlu_load load;
    if (commit_retire !== 1'b1) begin
      return;
    end
    foreach (rob[i]) begin
      load = rob[i];
      if (6'(load.tag) == commit_retire_tag && load.state == LOAD_DONE && load.done_cycle < cycle) begin
        load.state = LOAD_RETIRED;
        rob.delete(i);
        give_tag(int'(load.tag));
        schedule_page_release(load);
        return;
      end
    end
  endtask

  task automatic drop_all();
    vlu_load load;
    vlu_load replays[$];
    foreach (rob[i]) begin
      load = rob[i];
      load.state = LOAD_DROPPED;
      load.drop_cycle = cycle;
      draining.push_back(load);
      give_tag(int'(load.tag));
      schedule_page_release(load);
      total_dropped++;
      if (replay_dropped && !load.flush_on_fault && load.replays < 3) begin
        replays.push_back(load.copy());
      end
    end
    rob.delete();
    stream_data.delete();
    alone = null;
    if (offered != null) begin
      give_tag(int'(offered.tag));
      pending.push_front(offered);
      offered = null;
    end
    for (int i = replays.size() - 1; i >= 0; i--) begin
      maker.serial++;
      replays[i].serial = maker.serial;
      pending.push_front(replays[i]);
    end
    fault_flush_cycle = -1;
    oldest_target = null;
    retire_target = null;
  endtask

  task automatic take_flush();
    if (commit_flush !== 1'b1) begin
      return;
    end
    total_flushes++;
    flush_seen_cycle = cycle;
    drop_all();
  endtask

  task automatic check_busy();
    bit expected;
    expected = rob.size() > 0;
    if (expected != busy_expected) begin
      busy_expected = expected;
      busy_change_cycle = cycle;
    end

    // commit_busy may lag a retire or flush by six cycles (input, table and output registers).
    if (rst_n === 1'b1 && cycle - busy_change_cycle >= 6 && cycle - core_release_edge >= 6 &&
        commit_busy !== busy_expected) begin
      model_fail($sformatf("commit_busy is %b with %0d unretired load(s) in the unit for six cycles",
                           commit_busy, rob.size()));
      busy_change_cycle = cycle;
    end
  endtask

  // CORE RESET

  task automatic track_core_reset();
    if (rst_n === 1'b0) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edge = cycle;
        if (core_active) begin
          drop_all();
          total_core_resets++;
        end
        core_active = 1'b0;
        rf_held = 1'b0;
        core_generation++;
        credit_open = 1'b0;
        credit_unused = 0;
        translated.delete();
        ring_next[0] = -1;
        ring_next[1] = -1;
        loads_done = 0;
        bursts_seen = 0;
        device_seen = 0;

        // ERROR is core state, taken to clear with the core reset like the counters.
        error_line_state = 0;
        error_xlat_state = 0;
`ifdef VLU_RESPIN
        error_full_state = 0;
`endif
      end
      release_count = 0;
    end else if (core_in_reset) begin
      release_count++;
      if (release_count == 2) begin
        core_in_reset = 1'b0;
        core_active = 1'b1;
        core_release_edge = cycle;
        first_dispatch_after_release = -1;
        first_credit_after_release = -1;
        dispatch_wait = 0;
      end
    end
  endtask

  task automatic check_reset_outputs();
    if (!core_in_reset) begin
      return;
    end
    if (dispatch_ready !== 1'b0 || req_valid !== 1'b0) begin
      model_fail($sformatf("dispatch_ready %b or req_valid %b not low during core reset", dispatch_ready, req_valid));
    end
    if (cycle > core_reset_edge && (rf_valid !== 1'b0 || fault_valid !== 1'b0)) begin
      model_fail($sformatf("rf_valid %b or fault_valid %b not low during core reset", rf_valid, fault_valid));
    end
  endtask

  // CORE DRIVE

  function automatic bit overlaps_in_flight(vlu_load load);
    foreach (rob[i]) begin
      if (load.rows_overlap(rob[i])) begin
        return 1'b1;
      end
    end
    foreach (draining[i]) begin
      if (load.rows_overlap(draining[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic try_offer();
    vlu_load load;
    int tag;
    if (pending.size() == 0) begin
      return;
    end
    if (dispatch_wait > 0) begin
      dispatch_wait--;
      return;
    end
    load = pending[0];
    if (overlaps_in_flight(load)) begin
      return;
    end
    tag = take_tag();
    if (tag < 0) begin
      return;
    end
    void'(pending.pop_front());
    load.tag = tag;
    load.evaluate(page_table);
    if (load.requests_checked) begin
      load.evaluate_runs();
    end
`ifdef VLU_RESPIN
    load.fault_runs = load.count_fault_runs(page_table);
`endif
    offered = load;
    dispatch_wait = int'(model_random(dispatch_gap_max + 1));
  endtask

  task automatic drive_core();
    bit flush_next;
    bit retire_next;
    int retire_tag_next;

    if (!core_active) begin
      dispatch_valid <= 1'b0;
      index_valid <= 1'b0;
      commit_oldest_valid <= 1'b0;
      commit_retire <= 1'b0;
      commit_flush <= 1'b0;
      fault_ready <= 1'b0;
      return;
    end

    // Retire
    retire_next = 1'b0;
    retire_tag_next = int'(model_random(64));
    if (rob.size() > 0 && rob[0].state == LOAD_DONE && !retire_held) begin
      if (retire_target != rob[0]) begin
        retire_target = rob[0];
        retire_wait = int'(model_random(retire_delay_max + 1));
      end
      if (retire_wait > 0) begin
        retire_wait--;
      end else begin
        retire_next = 1'b1;
        retire_tag_next = int'(rob[0].tag);
      end
    end
    if (!retire_next && stray_retire_requests > stray_retire_served) begin
      for (int i = rob.size() - 1; i >= 0; i--) begin
        if (rob[i].state == LOAD_LIVE) begin
          retire_next = 1'b1;
          retire_tag_next = int'(rob[i].tag);
          stray_retire_served++;
          break;
        end
      end
    end

    // Flush
    flush_next = 1'b0;
    if (fault_flush_cycle >= 0 && cycle + 1 >= fault_flush_cycle) begin
      flush_next = 1'b1;
    end
    if (flush_requests > flush_served && (!flush_with_retire || retire_next)) begin
      flush_next = 1'b1;
      flush_served++;
    end

    // Oldest
    // A stalled older instruction heads the ROB. It is no load of the unit, so valid stays low.
    if (oldest_stall_tag >= 0) begin
      commit_oldest_valid <= 1'b0;
      commit_oldest_tag <= 6'(oldest_stall_tag);
    end else if (rob.size() > 0 && !oldest_held) begin
      if (oldest_target != rob[0]) begin
        oldest_target = rob[0];
        oldest_wait = int'(model_random(oldest_delay_max + 1));
      end
      if (oldest_wait > 0) begin
        oldest_wait--;
        commit_oldest_valid <= 1'b0;
        commit_oldest_tag <= 6'(model_random(64));
      end else begin
        commit_oldest_valid <= 1'b1;
        commit_oldest_tag <= 6'(rob[0].tag);
      end
    end else begin
      commit_oldest_valid <= 1'b0;
      commit_oldest_tag <= 6'(model_random(64));
    end

    commit_retire <= retire_next;
    commit_retire_tag <= 6'(retire_tag_next);
    commit_flush <= flush_next;
    fault_ready <= !hold_ready && model_random(100) >= ready_low_percent;

    // Dispatch
    // A micro-op offered with the flush is dropped with the other loads if it transfers on that edge,
    // so half of the flush cycles offer one.
    if (fault_flush_cycle >= 0 || (flush_next && model_random(2) == 0)) begin
      dispatch_valid <= 1'b0;
    end else begin
      if (offered == null) begin
        try_offer();
      end
      if (offered != null) begin
        dispatch_valid <= 1'b1;
        dispatch_kind <= 2'(offered.kind);
        dispatch_fof <= offered.fof;
        dispatch_masked <= offered.masked;
        dispatch_width <= 2'(offered.width_code);
        dispatch_index_width <= 2'(offered.index_code);
        dispatch_base <= 48'(offered.base);
        dispatch_stride <= 48'(offered.stride);
        dispatch_vl <= 11'(offered.vl);
        dispatch_vd <= 5'(offered.vd);
        dispatch_tag <= 6'(offered.tag);
      end else begin
        dispatch_valid <= 1'b0;
      end
    end

    // Index and v0 beats
    if (!flush_next && stream_data.size() > 0 && model_random(100) >= stream_gap_percent) begin
      index_valid <= 1'b1;
      index_data <= stream_data.pop_front();
    end else begin
      index_valid <= 1'b0;
    end
  endtask

  // L2 AND TLB MODEL

  function automatic bit old_returns_waiting();
    foreach (line_queue[i]) begin
      if (line_queue[i].generation < core_generation) begin
        return 1'b1;
      end
    end
    foreach (xlat_queue[i]) begin
      if (xlat_queue[i].generation < core_generation) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void beat_part_done(int beat);
    if (beat < 0 || !beat_outstanding.exists(beat)) begin
      return;
    end
    beat_outstanding[beat]--;
    if (beat_outstanding[beat] == 0) begin
      beat_outstanding.delete(beat);
      beats_in_flight--;
    end
  endfunction

  task automatic take_credit();
    if (req_credit === 1'b1) begin
      credit_unused++;
      if (first_credit_after_release < 0) begin
        first_credit_after_release = cycle;
      end
    end
  endtask

  task automatic take_beat();
    int slot;
    int first;
    int lines;
    int entry;
    int outstanding;
    int serial;
    longint unsigned vpn;
    longint unsigned key;
    line_return_t line;
    xlat_return_t response;

    if (req_valid !== 1'b1) begin
      return;
    end
    if ($isunknown({req_burst, req_xlat}) ||
        (req_burst === 1'b1 && $isunknown({req_line_addr, req_lines, req_tag})) ||
        (req_xlat === 1'b1 && $isunknown({req_xlat_vpn, req_xlat_tag}))) begin
      model_fail("request beat with unknown fields");
      return;
    end
    if (credit_unused <= 0) begin
      model_fail("request beat sent without a credit");
    end else begin
      credit_unused--;
    end
    if (!req_burst && !req_xlat) begin
      model_fail("request beat carries neither a burst nor a translation request");
    end

    serial = beat_serial;
    beat_serial++;
    outstanding = 0;

    if (req_burst) begin
      slot = int'(req_tag[6]);
      first = int'(req_tag[5:0]);
      lines = int'(req_lines) + 1;
      vpn = longint'(req_line_addr[41:6]);
      key = (longint'(slot) << 36) | vpn;
      bursts_seen++;
      total_bursts++;
      if (int'(req_line_addr[5:0]) + lines > 64) begin
        model_fail($sformatf("burst of %0d lines from line 0x%011h crosses a page", lines, req_line_addr));
      end
      if (!page_touched(vpn)) begin
        model_fail($sformatf("burst to page 0x%09h, which holds no active element of a load in the unit", vpn));
      end
      if (page_table.is_fault(vpn)) begin
        model_fail($sformatf("burst to faulting page 0x%09h", vpn));
      end
      if (!translated.exists(key) || translated[key] >= cycle) begin
        model_fail($sformatf("burst to page 0x%09h of slot %0d before a fault-free translation response for it", vpn, slot));
      end
      if (burst_log_on) begin
        burst_log_vpn.push_back(vpn);
      end
`ifdef VLU_RESPIN
      if (page_table.is_device(vpn)) begin
        check_device_burst(longint'(req_line_addr), lines);
      end
`endif

      // Read as: issue reserves at the tail and every reservation leaves as a burst, so the
      // bursts of a slot take its line-ring entries one after another, across flushes too.
      if (ring_next[slot] >= 0 && first != ring_next[slot]) begin
        model_fail($sformatf("burst of %0d lines from line 0x%011h starts at line-ring entry %0d of slot %0d, but the slot's previous burst ended before entry %0d",
                             lines, req_line_addr, first, slot, ring_next[slot]));
      end
      ring_next[slot] = (first + lines) % 64;
      if (alone != null) begin
        if (alone_bursts >= alone.run_lines.size()) begin
          model_fail($sformatf("%s: burst %0d (line 0x%011h, %0d lines), but its runs make only %0d bursts",
                               alone.describe(), alone_bursts, req_line_addr, lines, alone.run_lines.size()));
        end else if (longint'(req_line_addr) != alone.run_line[alone_bursts] || lines != alone.run_lines[alone_bursts]) begin
          model_fail($sformatf("%s: burst %0d is line 0x%011h with %0d lines, expected line 0x%011h with %0d lines",
                               alone.describe(), alone_bursts, req_line_addr, lines,
                               alone.run_line[alone_bursts], alone.run_lines[alone_bursts]));
        end
        alone_bursts++;
      end
      for (int j = 0; j < lines; j++) begin
        entry = (first + j) % 64;
        if (line_pending[slot][entry]) begin
          model_fail($sformatf("burst reserves line-ring entry %0d of slot %0d while its previous line is still out", entry, slot));
        end
        line_pending[slot][entry] = 1'b1;
        line.ready = cycle + l2_latency + j + line_extra_min + int'(model_random(line_extra_max - line_extra_min + 1));
        line.slot = slot;
        line.entry = entry;
        line.line_address = longint'(req_line_addr) + longint'(j);
        if (page_table.is_device(vpn)) begin
          if (device_line_reads.exists(line.line_address)) begin
            device_line_reads[line.line_address]++;
          end else begin
            device_line_reads[line.line_address] = 1;
          end
        end
        line.beat = serial;
        line.generation = core_generation;
        line.corrupt = 1'b0;
        line_queue.push_back(line);
        outstanding++;
      end
    end

    if (req_xlat) begin
      slot = int'(req_xlat_tag[6]);
      entry = int'(req_xlat_tag[5:0]);
      vpn = longint'(req_xlat_vpn);
      total_translations++;
      if (alone != null) begin
        alone_translations++;
      end
      if (flush_at_xlat_vpn >= 0 && vpn == longint'(flush_at_xlat_vpn)) begin
        flush_requests++;
        flush_at_xlat_vpn = -1;
      end
      if (xlat_pending[slot][entry]) begin
        model_fail($sformatf("translation request reuses split-list entry %0d of slot %0d while it waits for a response", entry, slot));
      end
      if (!page_touched(vpn)) begin
        model_fail($sformatf("translation request for page 0x%09h, which holds no active element of a load in the unit", vpn));
      end
      xlat_pending[slot][entry] = 1'b1;
      response.ready = cycle + tlb_latency + int'(model_random(xlat_extra_max + 1));
      response.slot = slot;
      response.entry = entry;
      response.vpn = vpn;
      response.beat = serial;
      response.generation = core_generation;
      response.corrupt = 1'b0;
      xlat_queue.push_back(response);
      outstanding++;
    end

    if (outstanding > 0) begin
      beat_outstanding[serial] = outstanding;
      beats_in_flight++;
    end
    log_beat();
  endtask

`ifdef VLU_RESPIN
  // Read as: a device burst leaves only while commit_oldest_valid names its load, or just after a
  // flush that dropped the load while it was named, and only when no element of that load below
  // the burst's first element faults. A load reads a device line once for each run that holds it.
  task automatic check_device_burst(longint unsigned first_line, int lines);
    vlu_load load;
    int first;
    bit named;
    longint unsigned line_address;
    device_read_t record;

    load = named_oldest;
    named = load != null && load.oldest_cycle >= 0 && load.oldest_cycle < cycle &&
            (named_oldest_cycle == cycle ||
             (load.state == LOAD_DROPPED && named_oldest_cycle >= load.drop_cycle &&
              cycle <= load.drop_cycle + FLUSH_BURST_CYCLES));
    if (!named) begin
      model_fail($sformatf("device burst of %0d line(s) from line 0x%011h sent while commit_oldest_valid named no load of the unit (last named at cycle %0d)",
                           lines, first_line, named_oldest_cycle));
      return;
    end

    // The run's first element is the lowest active one in the burst's first line after the
    // previous device burst of the load, since runs issue in element order.
    first = -1;
    for (int k = load.device_first + 1; k < int'(load.vl); k++) begin
      if (load.active[k] && !load.misaligned(k) && (load.address[k] >> 6) == first_line) begin
        first = k;
        break;
      end
    end
    if (first < 0) begin
      model_fail($sformatf("%s: device burst of %0d line(s) from line 0x%011h holds no element of this load, the oldest",
                           load.describe(), lines, first_line));
      return;
    end
    load.device_first = first;
    if (load.fault_element >= 0 && load.fault_element < first) begin
      model_fail($sformatf("%s: device burst from element %0d sent, but element %0d below it faults",
                           load.describe(), first, load.fault_element));
    end

    for (int j = 0; j < lines; j++) begin
      line_address = first_line + longint'(j);
      record.cycle = cycle;
      record.line_address = line_address;
      record.serial = load.serial;
      device_log.push_back(record);
      if (load.device_reads.exists(line_address)) begin
        load.device_reads[line_address]++;
      end else begin
        load.device_reads[line_address] = 1;
      end
      if (load.device_reads[line_address] > load.runs_holding(line_address)) begin
        model_fail($sformatf("%s: device line 0x%011h read %0d times, more often than runs hold it",
                             load.describe(), line_address, load.device_reads[line_address]));
      end
    end
  endtask
`endif

  task automatic log_beat();
    beat_record_t record;
    record.cycle = cycle;
    record.burst = req_burst;
    record.slot = int'(req_tag[6]);
    record.first = int'(req_tag[5:0]);
    record.lines = int'(req_lines) + 1;
    record.line_address = longint'(req_line_addr);
    record.xlat = req_xlat;
    record.xlat_slot = int'(req_xlat_tag[6]);
    record.xlat_entry = int'(req_xlat_tag[5:0]);
    record.vpn = longint'(req_xlat_vpn);
    beat_log.push_back(record);
  endtask

  function automatic int choose_line();
    int candidates[$];
    if (lines_gated) begin
      return -1;
    end
    foreach (line_queue[i]) begin
      if (line_queue[i].ready <= cycle + 1 && !line_held[line_queue[i].slot][line_queue[i].entry]) begin
        if (!line_shuffle) begin
          return i;
        end
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[model_random(candidates.size())];
  endfunction

  function automatic int choose_xlat();
    int candidates[$];
    if (xlat_gated) begin
      return -1;
    end
    foreach (xlat_queue[i]) begin
      if (xlat_queue[i].ready <= cycle + 1 && !xlat_held_vpn.exists(xlat_queue[i].vpn)) begin
        if (!xlat_shuffle) begin
          return i;
        end
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[model_random(candidates.size())];
  endfunction

  // Old returns are strays after the release, and either way in the first two cycles after it.
  function automatic int stray_state(int state, int generation);
    if (generation >= core_generation || !core_active) begin
      return state;
    end
    if (cycle >= core_release_edge + 2) begin
      return 1;
    end
    return state == 0 ? 2 : state;
  endfunction

  task automatic drive_memory();
    int pick;
    bit grant;
    line_return_t line;
    xlat_return_t response;
    line_return_t copy_line;
    xlat_return_t copy_response;

    // Credits
    if (core_active && !credit_open && !old_returns_waiting()) begin
      credit_open = 1'b1;
      credit_open_cycle = cycle + 2;
    end
    grant = credit_open && cycle >= credit_open_cycle &&
            credit_unused + (credit_on_complete ? beats_in_flight : 0) < credit_limit &&
            (!credits_gated || credit_tokens > 0);
    if (grant && credits_gated) begin
      credit_tokens--;
    end
    req_credit <= grant;

    // The L2 grants no credit while a return of a request from before a core reset is still to come.
    assert (!grant || !old_returns_waiting())
      else model_fail("the L2 model granted a credit with returns of requests from before the core reset still to come");

    // Line return
    pick = choose_line();
    if (pick >= 0) begin
      line = line_queue[pick];
      line_queue.delete(pick);
      line_valid <= 1'b1;
      line_tag <= {1'(line.slot), 6'(line.entry)};
      line_data <= line.corrupt ? ~memory_line(line.line_address) : memory_line(line.line_address);
      if (line.beat >= 0) begin
        line_pending[line.slot][line.entry] = 1'b0;
        beat_part_done(line.beat);
        total_lines++;
        error_line_state = stray_state(error_line_state, line.generation);
        if (duplicate_next_line && line.generation == core_generation) begin
          duplicate_next_line = 1'b0;
          copy_line = line;
          copy_line.ready = cycle + 4;
          copy_line.beat = -1;
          copy_line.corrupt = 1'b1;
          line_queue.push_back(copy_line);
        end
      end else begin
        error_line_state = 1;
      end
    end else if (stray_line_requests > stray_line_served) begin
      stray_line_served++;
      error_line_state = 1;
      line_valid <= 1'b1;
      line_tag <= {1'b0, 6'd37};
      line_data <= ~memory_line(64'h123);
    end else begin
      line_valid <= 1'b0;
    end

    // Translation response
    pick = choose_xlat();
    if (pick >= 0) begin
      response = xlat_queue[pick];
      xlat_queue.delete(pick);
      xlat_valid <= 1'b1;
      xlat_tag <= {1'(response.slot), 6'(response.entry)};
      if (response.corrupt) begin
        xlat_fault <= 1'b1;
        xlat_cause <= 1'b1;
        xlat_device <= 1'b0;
      end else begin
        xlat_fault <= page_table.is_fault(response.vpn);
        xlat_cause <= page_table.cause_of(response.vpn) == 1;
        xlat_device <= page_table.answers_device(response.vpn);
      end
      if (response.beat >= 0) begin
        xlat_pending[response.slot][response.entry] = 1'b0;
        beat_part_done(response.beat);
        error_xlat_state = stray_state(error_xlat_state, response.generation);
        if (response.generation == core_generation && !page_table.is_fault(response.vpn)) begin
          if (!translated.exists((longint'(response.slot) << 36) | response.vpn)) begin
            translated[(longint'(response.slot) << 36) | response.vpn] = cycle + 1;
          end
          if (page_table.is_device(response.vpn)) begin
            device_seen++;
          end
        end
        if (duplicate_next_xlat && response.generation == core_generation) begin
          duplicate_next_xlat = 1'b0;
          copy_response = response;
          copy_response.ready = cycle + 4;
          copy_response.beat = -1;
          copy_response.corrupt = 1'b1;
          xlat_queue.push_back(copy_response);
        end
      end else begin
        error_xlat_state = 1;
      end
    end else if (stray_xlat_requests > stray_xlat_served) begin
      stray_xlat_served++;
      error_xlat_state = 1;
      xlat_valid <= 1'b1;
      xlat_tag <= {1'b1, 6'd21};
      xlat_fault <= 1'b0;
      xlat_cause <= 1'b0;
      xlat_device <= 1'b0;
    end else begin
      xlat_valid <= 1'b0;
    end
  endtask

  // AHB-LITE MANAGER

  int ahb_requests = 0;
  int ahb_completed = 0;
  int ahb_phase = 0;
  bit ahb_request_write = 1'b0;
  logic [11:0] ahb_request_address = '0;
  logic [2:0] ahb_request_size = 3'd2;
  logic [31:0] ahb_request_data = '0;
  logic [31:0] ahb_read_data = '0;
  real ahb_completed_time = 0.0;
  real ahb_data_phase_time = 0.0;

  // Driven and sampled on falling edges, away from the rising edge.
  always @(negedge hclk) begin
    if (ahb_phase == 3) begin
      ahb_completed++;
      ahb_completed_time = $realtime;
      ahb_phase = 0;
    end

    case (ahb_phase)
      0: begin
        if (ahb_requests > ahb_completed) begin
          ahb_hsel = 1'b1;
          ahb_haddr = ahb_request_address;
          ahb_htrans = 2'b10;
          ahb_hwrite = ahb_request_write;
          ahb_hsize = ahb_request_size;
          ahb_phase = ahb_hreadyout === 1'b1 ? 2 : 1;
        end
      end
      1: begin
        if (ahb_hreadyout === 1'b1) begin
          ahb_phase = 2;
        end
      end
      default: begin
        if (ahb_phase == 2) begin
          ahb_data_phase_time = $realtime;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          ahb_hwdata = ahb_request_data;
        end
        if (ahb_hresp !== 1'b0) begin
          test_fail($sformatf("hresp %b in an access to 0x%03h", ahb_hresp, ahb_request_address));
        end
        if (ahb_hreadyout === 1'b1) begin
          ahb_read_data = ahb_hrdata;
          ahb_phase = 3;
        end else begin
          ahb_phase = 4;
        end
      end
    endcase
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_size = size;
    ahb_request_data = data;
    ahb_requests++;
    wait (ahb_completed == ahb_requests);
    read_data = ahb_read_data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, 3'd2, data, ignored);
  endtask

  // Two writes with the second address phase in the first one's data phase. The bus is driven
  // here directly, with the manager above idle.
  task automatic ahb_write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = first;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 400) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      test_fail($sformatf("the first of two pipelined writes to 0x%03h held hreadyout low for 400 hclk cycles", address));
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = second;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 400) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      test_fail($sformatf("the second of two pipelined writes to 0x%03h held hreadyout low for 400 hclk cycles", address));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      test_fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic set_enable(bit value);
    real deadline;
    int wait_for;
    if (value) begin
      enable_off_from = -1;
    end
    ahb_write(REG_CONTROL, {31'b0, value});

    // CONTROL reaches the core within 12 hclk cycles, and two clk cycles cover the ready register.
    if (!value) begin
      @(negedge clk);
      deadline = ahb_data_phase_time + 13.0 * HCLK_PERIOD;
      wait_for = deadline > $realtime ? int'((deadline - $realtime) / clk_period) + 1 : 0;
      enable_off_from = cycle + wait_for + 2;
    end
  endtask

  // TEST HELPERS

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit quiet();
    return pending.size() == 0 && offered == null && rob.size() == 0 && fault_flush_cycle < 0;
  endfunction

  task automatic wait_quiet();
    while (!quiet()) begin
      @(negedge clk);
    end
    wait_cycles(8);
  endtask

  // The load goes alone, and a fault-free one has its bursts and translation requests checked.
  task automatic run_alone(vlu_load load, bit requests);
    wait_quiet();
    load.requests_checked = requests;
    queue_load(load);
    wait_quiet();
    if (alone != null) begin
      if (alone_bursts != alone.run_lines.size()) begin
        model_fail($sformatf("%s: %0d bursts sent for its %0d runs", alone.describe(), alone_bursts, alone.run_lines.size()));
      end
      if (alone_translations != alone.run_translations) begin
        model_fail($sformatf("%s: %0d translation requests sent, expected one for each of its %0d page changes",
                             alone.describe(), alone_translations, alone.run_translations));
      end
      alone = null;
    end
  endtask

  task automatic wait_returns();
    while (line_queue.size() > 0 || xlat_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(8);
  endtask

  // STIMULUS

  localparam longint unsigned RANDOM_REGION = 64'h0000_7A55_0000;

  // Kept in a class because module functions are copied into every caller, which made the build slow.
  class load_maker;
    longint unsigned state;
    int serial;
    int vd_cursor;

    function new(int unsigned start);
      state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(start) * 64'h0000_0100_0000_0101);
      serial = 0;
      vd_cursor = 0;
    endfunction

    function longint unsigned long();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned random(int unsigned range);
      longint unsigned value = long();
      return range == 0 ? 0 : int'((value >> 16) % longint'(range));
    endfunction

    function vlu_load new_load(int unsigned kind, int unsigned width_code, longint unsigned base,
                                         int unsigned vl, string label);
      vlu_load load = new();
      serial++;
      load.serial = serial;
      load.kind = kind;
      load.width_code = width_code;
      load.base = base & ADDRESS_MASK;
      load.vl = vl;
      load.label = label;
      load.index_value = new[vl];

      // Fields the kind does not take carry junk.
      load.stride = long() & ADDRESS_MASK;
      load.index_code = random(4);
      load.fof = (kind == 1 || kind == 2) ? random(2) == 1 : 1'b0;
      load.junk = long();
      for (int i = 0; i < 16; i++) begin
        load.v0[64*i +: 64] = long();
      end
      return load;
    endfunction

    function vlu_load unit_load(int unsigned width_code, longint unsigned base, int unsigned vl, string label);
      return new_load(0, width_code, base, vl, label);
    endfunction

    function vlu_load strided_load(int unsigned width_code, longint unsigned base, longint stride,
                                             int unsigned vl, string label);
      vlu_load load = new_load(1, width_code, base, vl, label);
      load.stride = longint'(stride) & ADDRESS_MASK;
      return load;
    endfunction

    function vlu_load indexed_load(int unsigned width_code, int unsigned index_code, longint unsigned base,
                                             int unsigned vl, string label);
      vlu_load load = new_load(2, width_code, base, vl, label);
      load.index_code = index_code;
      return load;
    endfunction

    // Bits at and above vl stay random.
    function void set_mask(vlu_load load, int pattern);
      load.masked = 1'b1;
      for (int k = 0; k < int'(load.vl); k++) begin
        case (pattern)
          MASK_ALL: load.v0[k] = 1'b1;
          MASK_ALTERNATE: load.v0[k] = k % 2 == 0;
          MASK_SPARSE: load.v0[k] = k % 13 == 1;
          MASK_NONE: load.v0[k] = 1'b0;
          default: load.v0[k] = random(2) == 1;
        endcase
      end
    endfunction

    function void set_mask_range(vlu_load load, int low, int high);
      load.masked = 1'b1;
      for (int k = 0; k < int'(load.vl); k++) begin
        load.v0[k] = k >= low && k < high;
      end
    endfunction

    function void assign_vd(vlu_load load);
      int registers;
      int group;
      int vd;
      registers = (int'(load.row_count()) + 1) / 2;
      group = 1;
      while (group < registers) begin
        group *= 2;
      end
      vd = (vd_cursor + group - 1) / group * group;
      if (load.masked && vd == 0) begin
        vd = group;
      end
      if (vd + group > 32) begin
        vd = load.masked && group < 32 ? group : 0;
      end
      load.vd = vd;
      vd_cursor = (vd + group) % 32;
    endfunction

    function void random_pages(bit faults);
      longint unsigned vpn = RANDOM_REGION >> 12;
      page_table.clear();
      page_table.set_device(vpn + 5);
      page_table.set_device(vpn + 12);
      if (faults) begin
        page_table.set_fault(vpn + 3, CAUSE_PAGE);
        page_table.set_fault(vpn + 9, CAUSE_ACCESS);
      end
    endfunction

    function vlu_load random_load(bit faults);
      vlu_load load;
      int unsigned choice;
      int unsigned kind;
      int unsigned width_code;
      int unsigned index_code;
      int unsigned wb;
      int unsigned vl;
      int unsigned vl_max;
      longint unsigned base;
      longint stride;
      longint strides[$];
      int unsigned page;
      int unsigned offset;

      choice = random(10);
      kind = choice < 4 ? (choice == 3 ? 3 : 0) : (choice < 7 ? 1 : 2);
      width_code = random(4);
      wb = 1 << width_code;
      index_code = random(4);
      vl_max = 1024 / wb;
      if (kind == 2 && 1024 / (1 << index_code) < vl_max) begin
        vl_max = 1024 / (1 << index_code);
      end

      choice = random(20);
      if (choice == 0) begin
        vl = 0;
      end else if (choice < 13) begin
        vl = 1 + random(32);
      end else if (choice < 18) begin
        vl = 1 + random(vl_max / 2);
      end else begin
        vl = vl_max;
      end
      if (vl > vl_max) begin
        vl = vl_max;
      end

      page = random(16);
      offset = random(4096 / wb);
      base = RANDOM_REGION + longint'(page) * 4096 + longint'(offset) * longint'(wb);
      if (faults && width_code > 0 && random(25) == 0) begin
        base = base + 1;
      end

      if (kind == 1) begin
        strides = '{0, longint'(wb), 2 * longint'(wb), 3 * longint'(wb), 64, 72, -longint'(wb), -64,
                    4096, -4096, 4160, 3 * 4096 + 5 * longint'(wb)};
        stride = strides[random(strides.size())];
        if ((stride >= 4096 || stride <= -4096) && vl > 48) begin
          vl = 48;
        end
        if (faults && width_code > 0 && random(25) == 0) begin
          stride = stride + 1;
        end
        load = strided_load(width_code, base, stride, vl, "random strided");
      end else if (kind == 2) begin
        load = indexed_load(width_code, index_code, base, vl, "random indexed");
        for (int k = 0; k < int'(vl); k++) begin
          load.index_value[k] = longint'(random(index_code == 0 ? 256 / wb : 16384 / wb)) * longint'(wb);
          if (faults && width_code > 0 && random(200) == 0) begin
            load.index_value[k] += 1;
          end
        end
      end else begin
        load = new_load(kind, width_code, base, vl, kind == 3 ? "random kind 3" : "random unit-stride");
        load.fof = random(4) == 0;
      end

      if (random(10) < 3) begin
        set_mask(load, int'(random(4)));
      end
      return load;
    endfunction
  endclass

  load_maker maker;

  task automatic queue_load(vlu_load load);
    maker.assign_vd(load);
    pending.push_back(load);
  endtask

  // END OF TEST

  task automatic final_checks();
    wait_quiet();
    wait_returns();
    hold_ready = 1'b0;

    if (pending.size() != 0 || offered != null) begin
      test_fail("micro-ops left undispatched at the end of the test");
    end
    foreach (dispatched[i]) begin
      if (dispatched[i].state != LOAD_RETIRED && dispatched[i].state != LOAD_DROPPED) begin
        test_fail($sformatf("%s never finished", dispatched[i].describe()));
      end
    end
    if (commit_busy !== 1'b0) begin
      test_fail("commit_busy high with every load retired");
    end

    // Snapshots are at most 24 hclk cycles old
    repeat (25) @(posedge hclk);
    ahb_expect(REG_STATUS, 32'h7, 32'h1, "STATUS at the end of the test");
`ifdef VLU_RESPIN
    if (error_line_state != 2 && error_xlat_state != 2) begin
      ahb_expect(REG_ERROR, error_full_state == 2 ? 32'h3 : 32'h7,
                 {29'b0, error_full_state == 1, error_xlat_state == 1, error_line_state == 1}, "ERROR at the end of the test");
    end
`else
    if (error_line_state != 2 && error_xlat_state != 2) begin
      ahb_expect(REG_ERROR, 32'h7, {30'b0, error_xlat_state == 1, error_line_state == 1}, "ERROR at the end of the test");
    end
`endif
    ahb_expect(REG_LOADS, 32'hFFFF, 32'(loads_done), "LOADS at the end of the test");
    ahb_expect(REG_BURSTS, 32'hFFFF, 32'(bursts_seen), "BURSTS at the end of the test");

    // DEVICE_PAGES is checked only without drops, because a dropped load's records may never retire.
    if (total_dropped == 0) begin
      ahb_expect(REG_DEVICE_PAGES, 32'hFFFF, 32'(device_seen), "DEVICE_PAGES at the end of the test");
    end
  endtask

  // RESETS

  task automatic assert_core_reset();
    rst_n = 1'b0;
    #0.05;
    if (dispatch_ready !== 1'b0 || req_valid !== 1'b0) begin
      test_fail($sformatf("dispatch_ready %b or req_valid %b did not fall with the asynchronous core reset",
                          dispatch_ready, req_valid));
    end
  endtask

  task automatic initial_reset();
    #0.2;
    hresetn = 1'b0;
    assert_core_reset();
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (!core_active) begin
      @(negedge clk);
    end
    repeat (4) @(posedge hclk);
    wait_cycles(4);
  endtask

  // TESTS

  localparam longint unsigned UNIT_REGION = 64'h0000_1230_0000;

  task automatic test_unit_stride();
    vlu_load load;
    longint unsigned base;
    longint unsigned page;
    int unsigned wb;
    int unsigned width;
    int waited;

    dispatch_gap_max = 3;
    stream_gap_percent = 25;
    ready_low_percent = 15;

    for (int unsigned w = 0; w < 4; w++) begin
      wb = 1 << w;
      base = UNIT_REGION + longint'(w) * 64'h10000;
      queue_load(maker.unit_load(w, base + 64'h40, 128 / wb, "m1"));
      queue_load(maker.unit_load(w, base + 64'h2E00, 1024 / wb, "m8 across a page"));
      queue_load(maker.unit_load(w, base + 64'h5038, 37, "short odd vl"));
      queue_load(maker.unit_load(w, base + 64'h7000 - 3 * longint'(wb), 9, "page tail"));
      queue_load(maker.unit_load(w, base + 64'h8000 - 64'h100, 512 / wb, "page cross at line 4"));
      load = maker.unit_load(w, base + 64'h9000, 192 / wb, "alternate mask");
      maker.set_mask(load, MASK_ALTERNATE);
      queue_load(load);
      load = maker.unit_load(w, base + 64'hA010, 1024 / wb, "sparse mask");
      maker.set_mask(load, MASK_SPARSE);
      queue_load(load);
      load = maker.unit_load(w, base + 64'hC000 + 8 * longint'(wb), 100, "random mask");
      maker.set_mask(load, MASK_RANDOM);
      queue_load(load);
      load = maker.unit_load(w, base + 64'hD000 + 64'h80, 128 / wb, "fof without fault");
      load.fof = 1'b1;
      queue_load(load);
    end

    queue_load(maker.new_load(3, 1, UNIT_REGION + 64'h4_0010, 50, "kind 3"));
    queue_load(maker.new_load(3, 3, UNIT_REGION + 64'h4_1FC0, 16, "kind 3 across a page"));
    queue_load(maker.unit_load(2, UNIT_REGION + 64'h4_2000, 0, "vl 0"));
    load = maker.unit_load(0, UNIT_REGION + 64'h4_3000, 0, "masked vl 0");
    maker.set_mask(load, MASK_ALL);
    queue_load(load);

    // Masked page crossings
    page = (UNIT_REGION + 64'h5_0000) >> 12;
    page_table.set_fault(page + 1, CAUSE_PAGE);
    load = maker.unit_load(3, ((page + 1) << 12) - 64, 32, "masked crossing into an unmapped page");
    maker.set_mask_range(load, 0, 8);
    queue_load(load);
    load = maker.unit_load(0, ((page + 1) << 12) - 200, 1000, "masked byte load ending before an unmapped page");
    maker.set_mask_range(load, 0, 200);
    load.v0[5] = 1'b0;
    queue_load(load);

    page = (UNIT_REGION + 64'h6_0000) >> 12;
    page_table.set_fault(page, CAUSE_ACCESS);
    load = maker.unit_load(2, ((page + 1) << 12) - 64, 48, "masked starting in a faulting page");
    maker.set_mask_range(load, 16, 48);
    queue_load(load);
    load = maker.unit_load(1, (page << 12) + 64'h100, 300, "every element masked off in a faulting page");
    maker.set_mask(load, MASK_NONE);
    queue_load(load);
    wait_quiet();

    // Loads alone, bursts and translation requests counted
    for (int i = 0; i < 16; i++) begin
      width = i % 4;
      wb = 1 << width;
      base = UNIT_REGION + 64'h8_0000 + longint'(i) * 64'h1_0000 + 64'h1000 - longint'(maker.random(100)) * longint'(wb);
      load = maker.unit_load(width, base, 1 + maker.random(1024 / wb), "alone");
      if (i % 2 == 1) begin
        maker.set_mask(load, i % 4 == 1 ? MASK_SPARSE : MASK_RANDOM);
      end
      run_alone(load, 1'b1);
    end

    // Loads with no element-map entry between two loads of one slot. Slots alternate, so the
    // first and the last of each round share a slot, with six empty loads of that slot between
    // them. The lines come back only once the last load has sent its bursts, so that its first
    // row follows the first load's last row at once. A round holds an odd number of loads, so
    // the next one starts in the other slot, and over the rounds the empty loads take every
    // load number of both slots.
    dispatch_gap_max = 0;
    stream_gap_percent = 0;
    for (int round = 0; round < 6; round++) begin
      wait_quiet();
      maker.vd_cursor = 0;
      lines_gated = 1'b1;
      base = UNIT_REGION + 64'h20_0000 + longint'(round) * 64'h4_0000;
      queue_load(maker.unit_load(0, base, 1024, "long load ahead of empty loads"));
      for (int i = 0; i < 13; i++) begin
        load = maker.unit_load(0, base + 64'h1_0000 + longint'(i) * 64'h100, 8, "every element masked off");
        maker.set_mask(load, MASK_NONE);
        load.v0 = '0;
        queue_load(load);
      end
      load = maker.unit_load(3, base + 64'h2_0000, 64, "masked load after empty loads");
      maker.set_mask(load, MASK_ALTERNATE);
      queue_load(load);
      waited = 0;
      while ((pending.size() > 0 || offered != null || line_queue.size() < 24) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      lines_gated = 1'b0;
    end
    wait_quiet();
  endtask

  localparam longint unsigned STRIDE_REGION = 64'h0000_4560_0000;

  task automatic test_strided();
    vlu_load load;
    longint strides[$];
    longint stride;
    longint unsigned base;
    int unsigned wb;
    int unsigned vl;
    int unsigned width;

    dispatch_gap_max = 2;
    stream_gap_percent = 20;
    ready_low_percent = 10;

    for (int unsigned w = 0; w < 4; w++) begin
      wb = 1 << w;
      strides = '{0, longint'(wb), 2 * longint'(wb), 3 * longint'(wb), 40 * longint'(wb), 64, 64 + longint'(wb),
                  -longint'(wb), -64, -5 * longint'(wb), 4096, -4096, 4096 + 8 * longint'(wb),
                  64'h10_0000 + longint'(wb), 64'h7FFF_0000_0000, -64'h3_0000};
      foreach (strides[i]) begin
        stride = strides[i];
        base = STRIDE_REGION + longint'(w) * 64'h100_0000 + longint'(i) * 64'h4_0000 + 64'h2_0000 + 64'h40;
        if (stride >= -64 && stride <= 64) begin
          vl = 1024 / wb > 150 ? 150 : 1024 / wb;
        end else if (stride < 4096 && stride > -4096) begin
          vl = 60;
        end else begin
          vl = 24;
        end
        queue_load(maker.strided_load(w, base, stride, vl, $sformatf("stride %0d", stride)));
      end

      load = maker.strided_load(w, STRIDE_REGION + longint'(w) * 64'h100_0000 + 64'h80_0000, 3 * longint'(wb), 90, "masked small stride");
      maker.set_mask(load, MASK_ALTERNATE);
      queue_load(load);
      load = maker.strided_load(w, STRIDE_REGION + longint'(w) * 64'h100_0000 + 64'h90_0000, 4096, 40, "masked page stride");
      maker.set_mask(load, MASK_SPARSE);
      queue_load(load);
      load = maker.strided_load(w, STRIDE_REGION + longint'(w) * 64'h100_0000 + 64'hA0_0000, 0, 64, "masked zero stride");
      maker.set_mask(load, MASK_RANDOM);
      queue_load(load);
    end

    // Wrap at 2^48
    queue_load(maker.strided_load(3, 64'hFFFF_FFFF_FE00, 64, 20, "wrap upwards"));
    queue_load(maker.strided_load(2, 64'h0000_0000_0100, -64, 12, "wrap downwards"));
    queue_load(maker.strided_load(0, STRIDE_REGION + 64'h33, 63, 200, "stride 63 bytes"));
    queue_load(maker.strided_load(0, STRIDE_REGION + 64'h1_0033, 65, 200, "stride 65 bytes"));
    queue_load(maker.strided_load(3, STRIDE_REGION + 64'h2_0000, 64, 128, "stride 64, eight-byte elements"));
    queue_load(maker.strided_load(1, STRIDE_REGION + 64'h3_0000, 0, 0, "vl 0"));
    wait_quiet();

    // Loads alone, bursts and translation requests counted
    for (int i = 0; i < 24; i++) begin
      width = i % 4;
      wb = 1 << width;
      strides = '{0, longint'(wb), 2 * longint'(wb), 3 * longint'(wb), 64, 72 + 8 * longint'(wb), -longint'(wb),
                  4096 + 8 * longint'(wb)};
      stride = strides[(i / 3) % strides.size()];
      base = STRIDE_REGION + 64'h600_0000 + longint'(i) * 64'h1_0000 + 64'h1000 - longint'(maker.random(48)) * longint'(wb);
      vl = stride >= 4096 ? 20 : 40 + maker.random(80);
      if (vl > 1024 / wb) begin
        vl = 1024 / wb;
      end
      load = maker.strided_load(width, base, stride, vl, "alone");
      if (i % 3 != 0) begin
        maker.set_mask(load, i % 3 == 1 ? MASK_ALTERNATE : MASK_RANDOM);
      end
      run_alone(load, 1'b1);
    end

    burst_after_response(maker.unit_load(3, STRIDE_REGION + 64'h700_0040, 64, "eight lines in one page"));
    burst_after_response(maker.strided_load(3, STRIDE_REGION + 64'h710_0008, 4096, 96, "one line in each of 96 pages"));
  endtask

  // The latency breakdown of the specification (Dispatch queue) gives the burst 3 cycles after the
  // translation response. The response is registered on the edge that samples it and the head run
  // takes it in that cycle, the run enters the issue register on the next edge and its beat the
  // request register on the one after, so the beat is sampled on the third edge.
  localparam int RESPONSE_TO_BURST = 3;

  // Burst latency of a load alone, with every credit held and the rings empty. The first burst
  // and the burst of each later page leave exactly RESPONSE_TO_BURST cycles after the page's
  // translation response, as a run of a new page never waits for anything else there.
  task automatic burst_after_response(vlu_load load);
    int start;
    int waited;
    int bursts;
    int late;
    int first_late;
    int latency;
    int first_latency;
    longint unsigned key;

    wait_quiet();
    wait_returns();
    waited = 0;
    while (credit_unused < credit_limit && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (credit_unused < credit_limit) begin
      test_fail($sformatf("burst latency: only %0d of %0d credits held before the load", credit_unused, credit_limit));
    end

    start = beat_log.size();
    run_alone(load, 1'b1);

    bursts = 0;
    late = 0;
    first_late = -1;
    first_latency = 0;
    for (int i = start; i < beat_log.size(); i++) begin
      if (!beat_log[i].burst) begin
        continue;
      end
      key = (longint'(beat_log[i].slot) << 36) | (beat_log[i].line_address >> 6);
      if (!translated.exists(key)) begin
        continue;
      end
      latency = beat_log[i].cycle - translated[key];
      if (bursts == 0 && latency != RESPONSE_TO_BURST) begin
        test_fail($sformatf("burst latency: %s: the first burst (line 0x%011h) left %0d cycles after its translation response, expected %0d",
                            load.describe(), beat_log[i].line_address, latency, RESPONSE_TO_BURST));
      end else if (bursts > 0 && latency != RESPONSE_TO_BURST) begin
        if (late == 0) begin
          first_late = bursts;
          first_latency = latency;
        end
        late++;
      end
      bursts++;
    end
    if (late > 0) begin
      test_fail($sformatf("burst latency: %s: %0d of the %0d later bursts did not leave %0d cycles after their page's translation response, the first being burst %0d after %0d cycles",
                          load.describe(), late, bursts - 1, RESPONSE_TO_BURST, first_late, first_latency));
    end
    if (bursts == 0) begin
      test_fail($sformatf("burst latency: %s sent no burst", load.describe()));
    end
    $display("CASE burst latency: %s, %0d burst(s) checked", load.describe(), bursts);
  endtask

  localparam longint unsigned INDEX_REGION = 64'h0000_3330_0000;

  task automatic test_indexed();
    vlu_load load;
    longint unsigned page;
    int unsigned wb;
    int unsigned ib;
    int unsigned vl_max;
    int unsigned vl;
    int unsigned count;
    int unsigned order[$];
    int unsigned swap_with;
    int unsigned value;
    int unsigned combination;
    int unsigned offset;
    int unsigned width;
    int unsigned limit;

    dispatch_gap_max = 2;
    stream_gap_percent = 30;
    ready_low_percent = 10;

    for (int unsigned iw = 0; iw < 4; iw++) begin
      for (int unsigned w = 0; w < 4; w++) begin
        wb = 1 << w;
        ib = 1 << iw;
        vl_max = 1024 / (wb > ib ? wb : ib);
        combination = iw * 4 + w;
        page = INDEX_REGION + longint'(combination) * 64'h1_0000;

        // Permuted within a line, then within the next line
        count = 64 / wb;
        vl = 2 * count > vl_max ? vl_max : 2 * count;
        load = maker.indexed_load(w, iw, page + 64'h40, vl, "permuted within a line");
        order.delete();
        for (int unsigned i = 0; i < count; i++) begin
          order.push_back(i);
        end
        for (int unsigned i = count - 1; i > 0; i--) begin
          swap_with = maker.random(i + 1);
          value = order[i];
          order[i] = order[swap_with];
          order[swap_with] = value;
        end
        for (int unsigned k = 0; k < vl; k++) begin
          offset = order[k % count] * wb + (k / count) * 64;
          load.index_value[k] = longint'(offset);
        end
        queue_load(load);

        // Repeated indices
        vl = vl_max < 24 ? vl_max : 24;
        load = maker.indexed_load(w, iw, page + 64'h1000, vl, "repeated indices");
        for (int unsigned k = 0; k < vl; k++) begin
          load.index_value[k] = longint'(((k * 5) % 7) * wb);
        end
        queue_load(load);

        // Back and forth across a page boundary
        vl = vl_max < 32 ? vl_max : 32;
        load = maker.indexed_load(w, iw, page + 64'h3000 - 64'h80, vl, "crossing pages back and forth");
        for (int unsigned k = 0; k < vl; k++) begin
          load.index_value[k] = longint'((k % 2 == 0 ? 0 : 64'h80) + (k * wb) % 64'h80);
        end
        queue_load(load);

        // Consecutive indices
        vl = vl_max < 40 ? vl_max : 40;
        if (iw == 0 && vl > 256 / wb - 16) begin
          vl = 256 / wb - 16;
        end
        load = maker.indexed_load(w, iw, page + 64'h4000 + 64'h10 * wb, vl, "consecutive indices");
        for (int unsigned k = 0; k < vl; k++) begin
          load.index_value[k] = longint'(k * wb);
        end
        queue_load(load);

        // Masked, random indices
        vl = vl_max < 48 ? vl_max : 48;
        load = maker.indexed_load(w, iw, page + 64'h5000, vl, "masked random indices");
        for (int unsigned k = 0; k < vl; k++) begin
          load.index_value[k] = longint'(maker.random(iw == 0 ? 256 / wb : 12288 / wb) * wb);
        end
        maker.set_mask(load, MASK_RANDOM);
        queue_load(load);
      end
    end

    // High index bits
    load = maker.indexed_load(3, 3, INDEX_REGION + 64'h40_0000, 16, "indices with high bits");
    for (int unsigned k = 0; k < 16; k++) begin
      load.index_value[k] = 64'hABCD_0000_0000_0000 | longint'(k * 8 * 9);
    end
    queue_load(load);
    load = maker.indexed_load(2, 1, 64'hFFFF_FFFF_FF00, 40, "indices wrapping past 2^48");
    for (int unsigned k = 0; k < 40; k++) begin
      load.index_value[k] = longint'((k * 12) % 64'h300) & ~64'h3;
    end
    queue_load(load);
    load = maker.indexed_load(1, 3, INDEX_REGION + 64'h41_0000, 20, "eight-byte indices with bit 47");
    for (int unsigned k = 0; k < 20; k++) begin
      load.index_value[k] = 64'h0000_8000_0000_0000 + longint'(k * 2);
    end
    queue_load(load);
    queue_load(maker.indexed_load(2, 2, INDEX_REGION + 64'h42_0000, 0, "vl 0"));
    load = maker.indexed_load(0, 0, INDEX_REGION + 64'h43_0000, 1024, "1024 byte indices");
    for (int unsigned k = 0; k < 1024; k++) begin
      load.index_value[k] = longint'(maker.random(256));
    end
    queue_load(load);
    wait_quiet();

    // Loads alone, bursts and translation requests counted. Indices come in stretches of
    // consecutive addresses over two pages.
    for (int i = 0; i < 24; i++) begin
      width = (i / 4) % 4;
      wb = 1 << width;
      ib = 1 << (i % 4);
      vl_max = 1024 / (wb > ib ? wb : ib);
      vl = 24 + maker.random(40);
      if (vl > vl_max) begin
        vl = vl_max;
      end
      limit = i % 4 == 0 ? 256 : 8192;
      load = maker.indexed_load(width, i % 4, INDEX_REGION + 64'h50_0000 + longint'(i) * 64'h1_0000, vl, "index stretches alone");
      offset = 0;
      for (int unsigned k = 0; k < vl; k++) begin
        if (k == 0 || maker.random(8) == 0 || offset + wb > limit) begin
          offset = maker.random(limit / wb) * wb;
        end
        load.index_value[k] = longint'(offset);
        offset += wb;
      end
      if (i % 3 == 2) begin
        maker.set_mask(load, MASK_RANDOM);
      end
      run_alone(load, 1'b1);
    end

    response_while_forming();
    v0_reads_meet_beats();
  endtask

  localparam longint unsigned FAULT_REGION = 64'h0000_0BAD_0000;

  task automatic test_faults();
    vlu_load load;
    longint unsigned page;
    int unsigned width;
    int unsigned wb;
    int first;

    dispatch_gap_max = 6;
    stream_gap_percent = 20;
    ready_low_percent = 10;
    oldest_delay_max = 6;
    page = FAULT_REGION >> 12;

    // Faulting pages +1, +3, +7, +9 and device page +5
    page_table.set_fault(page + 1, CAUSE_PAGE);
    page_table.set_fault(page + 3, CAUSE_ACCESS);
    page_table.set_device(page + 5);
    page_table.set_fault(page + 7, CAUSE_PAGE);
    page_table.set_fault(page + 9, CAUSE_ACCESS);

    queue_load(maker.unit_load(2, ((page + 1) << 12) - 40 * 4, 64, "page fault at element 40"));
    queue_load(maker.unit_load(3, ((page + 3) << 12) - 8 * 8, 32, "access fault at element 8"));
    queue_load(maker.unit_load(2, (page << 12) + 64'h102, 20, "misaligned base"));
    load = maker.unit_load(3, (page << 12) + 64'h204, 20, "masked misaligned base, element 0 off");
    maker.set_mask_range(load, 1, 20);
    queue_load(load);
    queue_load(maker.strided_load(2, (page << 12) + 64'h300, 6, 20, "misaligned stride"));
    queue_load(maker.strided_load(1, ((page + 4) << 12) + 64'h400, 4096, 12, "strided into a page fault at element 3"));

    load = maker.indexed_load(2, 1, (page << 12) + 64'h500, 10, "misaligned index at element 5");
    for (int k = 0; k < 10; k++) begin
      load.index_value[k] = longint'(k * 8 + (k == 5 ? 2 : 0));
    end
    queue_load(load);

    load = maker.indexed_load(3, 2, page << 12, 10, "page fault at element 3 before a misaligned element 5");
    for (int k = 0; k < 10; k++) begin
      load.index_value[k] = longint'(k == 3 ? 64'h1008 : (k == 5 ? 64'h604 : k * 8));
    end
    queue_load(load);

    // First fault by element order
    load = maker.indexed_load(1, 2, page << 12, 8, "first fault by element order");
    for (int k = 0; k < 8; k++) begin
      load.index_value[k] = longint'(k == 2 ? 64'h3010 : (k == 6 ? 64'h1010 : k * 2));
    end
    queue_load(load);

    // A misaligned element in a faulting page reports cause 2, as it is never translated.
    load = maker.indexed_load(2, 2, page << 12, 4, "misaligned element in a faulting page");
    for (int k = 0; k < 4; k++) begin
      load.index_value[k] = longint'(k == 0 ? 64'h3002 : k * 4);
    end
    queue_load(load);

    // Good pages after a fault
    load = maker.indexed_load(0, 2, page << 12, 30, "fault at element 2 with later good pages");
    for (int k = 0; k < 30; k++) begin
      load.index_value[k] = longint'(k == 2 ? 64'h7100 : 64'h5000 + k * 67);
    end
    queue_load(load);

    // Fault-only-first
    load = maker.unit_load(1, (page + 1) << 12, 40, "fof fault on element 0");
    load.fof = 1'b1;
    queue_load(load);
    load = maker.unit_load(3, ((page + 1) << 12) - 8, 16, "fof element 1 faults, element 0 active");
    load.fof = 1'b1;
    queue_load(load);
    load = maker.unit_load(3, ((page + 3) << 12) - 8, 16, "fof element 1 faults, element 0 masked off");
    load.fof = 1'b1;
    maker.set_mask_range(load, 1, 16);
    queue_load(load);
    load = maker.unit_load(2, ((page + 7) << 12) - 64, 64, "fof every element masked off");
    load.fof = 1'b1;
    maker.set_mask(load, MASK_NONE);
    queue_load(load);
    load = maker.unit_load(0, (page + 1) << 12, 0, "fof vl 0");
    load.fof = 1'b1;
    queue_load(load);
    load = maker.unit_load(0, ((page + 1) << 12) - 700, 1000, "fof trim at element 700");
    load.fof = 1'b1;
    queue_load(load);
    load = maker.unit_load(1, (page << 12) + 64'h801, 30, "fof misaligned base");
    load.fof = 1'b1;
    queue_load(load);
    load = maker.unit_load(2, (page << 12) + 64'h902, 30, "fof masked misaligned, element 0 off");
    load.fof = 1'b1;
    maker.set_mask_range(load, 1, 30);
    queue_load(load);
    load = maker.new_load(3, 0, ((page + 9) << 12) - 5, 20, "fof kind 3 trim at element 5");
    load.fof = 1'b1;
    queue_load(load);
    load = maker.strided_load(2, (page << 12) + 64'h40, 4096, 6, "fof ignored on a strided load");
    load.fof = 1'b1;
    queue_load(load);
    load = maker.indexed_load(3, 1, (page << 12), 6, "fof ignored on an indexed load");
    load.fof = 1'b1;
    for (int k = 0; k < 6; k++) begin
      load.index_value[k] = longint'(k == 2 ? 64'h9000 : k * 8);
    end
    queue_load(load);
    queue_load(maker.unit_load(3, (page + 5) << 12, 128, "device page"));
    wait_quiet();

    // FAULT behind a long load
    oldest_delay_max = 20;
    queue_load(maker.unit_load(0, (page << 12) + 64'hA000, 1024, "long load ahead of a fault"));
    queue_load(maker.unit_load(2, (page << 12) + 64'h2, 8, "misaligned behind a long load"));
    queue_load(maker.unit_load(0, (page << 12) + 64'hC000, 1024, "long load ahead of a page fault"));
    queue_load(maker.unit_load(3, ((page + 7) << 12), 8, "page fault behind a long load"));
    wait_quiet();

    // Fault-only-first loads alone, so that trims come from every load number of both slots
    oldest_delay_max = 3;
    for (int i = 0; i < 20; i++) begin
      width = i % 4;
      wb = 1 << width;
      first = 1 + (i * 5) % 13;
      load = maker.unit_load(width, ((page + (i % 2 == 0 ? 1 : 3)) << 12) - longint'(first) * longint'(wb),
                             first + 3 + i, "fof trim alone");
      load.fof = 1'b1;
      case (i % 3)
        1: begin
          maker.set_mask(load, MASK_ALL);
          for (int k = 0; k < first; k++) begin
            load.v0[k] = k % 2 == 1;
          end
          load.label = "fof trim alone, elements before it partly masked off";
        end
        2: begin
          maker.set_mask_range(load, first, int'(load.vl));
          load.label = "fof trim alone, every element before it masked off";
        end
        default: begin
        end
      endcase
      run_alone(load, 1'b0);
    end

    map_read_at_flush();
    faults_in_one_slot();
    misaligned_element();
    device_before_unmapped();
`ifdef VLU_RESPIN
    device_page_held();
    device_page_stride();
    fault_before_device();
    device_after_cut();
    indexed_ahead_of_device();
`endif
  endtask

  task automatic test_reorder();
    dispatch_gap_max = 2;
    stream_gap_percent = 40;
    ready_low_percent = 30;
    retire_delay_max = 5;
    oldest_delay_max = 5;
    line_shuffle = 1'b1;
    xlat_shuffle = 1'b1;
    line_extra_max = 40;
    xlat_extra_max = 12;
    maker.random_pages(1'b1);
    for (int i = 0; i < 60; i++) begin
      queue_load(maker.random_load(1'b1));
    end
    wait_quiet();

    empty_entry_reuse();
  endtask

  task automatic request_flush();
    int served;
    served = flush_requests + 1;
    flush_requests++;
    while (flush_served < served) begin
      @(negedge clk);
    end
  endtask

  task automatic test_flush();
    int flavour;
    int waited;

    dispatch_gap_max = 1;
    stream_gap_percent = 20;
    ready_low_percent = 10;
    line_extra_min = 10;
    line_extra_max = 50;
    xlat_extra_max = 8;
    line_shuffle = 1'b1;
    maker.random_pages(1'b0);
    for (int i = 0; i < 50; i++) begin
      queue_load(maker.random_load(1'b0));
    end

    for (int round = 0; round < 10; round++) begin
      waited = 0;
      while ((line_queue.size() < 3 || rob.size() == 0) && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(int'(maker.random(12)));
      flavour = round % 4;
      case (flavour)
        0: request_flush();
        1: begin
          stray_retire_requests++;
          wait_cycles(3);
          request_flush();
        end
        2: begin
          flush_with_retire = 1'b1;
          waited = 0;
          flush_requests++;
          while (flush_served < flush_requests && waited < 300) begin
            @(negedge clk);
            waited++;
          end
          flush_with_retire = 1'b0;
          while (flush_served < flush_requests) begin
            @(negedge clk);
          end
        end
        default: begin
          hold_ready = 1'b1;
          waited = 0;
          while (report_offered_cycle < cycle - 1 && waited < 300) begin
            @(negedge clk);
            waited++;
          end
          request_flush();
          wait_cycles(3);
          hold_ready = 1'b0;
        end
      endcase
    end
    wait_quiet();

    free_lines_after_flush();
    arrived_lines_at_flush();
    extract_line_after_flush();
    flushed_translation_response();
    split_list_behind_flushed_response();
  endtask

  task automatic test_credits();
    longint unsigned older_page;
    bit seen_younger;

    dispatch_gap_max = 1;
    stream_gap_percent = 10;
    ready_low_percent = 5;
    maker.random_pages(1'b0);

    credit_on_complete = 1'b1;
    credit_limit = 1;
    for (int i = 0; i < 14; i++) begin
      queue_load(maker.random_load(1'b0));
    end
    wait_quiet();

    credit_limit = 2;
    line_shuffle = 1'b1;
    for (int i = 0; i < 14; i++) begin
      queue_load(maker.random_load(1'b0));
    end
    wait_quiet();

    credit_on_complete = 1'b0;
    credit_limit = 1;
    for (int i = 0; i < 10; i++) begin
      queue_load(maker.random_load(1'b0));
    end
    wait_quiet();

    // Older waiting runs first. Two loads of one-element runs go to the two slots, and with one
    // credit out at a time both slots have a translated run waiting whenever a credit comes.
    credit_on_complete = 1'b1;
    credit_limit = 1;
    dispatch_gap_max = 0;
    wait_cycles(60);
    burst_log_vpn.delete();
    burst_log_on = 1'b1;
    older_page = (RANDOM_REGION >> 12) + 20;
    queue_load(maker.strided_load(3, older_page << 12, 72, 4, "older one-element runs"));
    queue_load(maker.strided_load(3, (older_page + 1) << 12, 72, 4, "younger one-element runs"));
    wait_quiet();
    burst_log_on = 1'b0;
    seen_younger = 1'b0;
    foreach (burst_log_vpn[i]) begin
      if (burst_log_vpn[i] == older_page + 1) begin
        seen_younger = 1'b1;
      end else if (burst_log_vpn[i] == older_page && seen_younger) begin
        test_fail($sformatf("a burst of the older load went out after one of the younger load, with both slots waiting (burst %0d of %0d)",
                            i, burst_log_vpn.size()));
        break;
      end
    end
    if (burst_log_vpn.size() != 8) begin
      test_fail($sformatf("%0d bursts sent for two loads of four one-element runs", burst_log_vpn.size()));
    end

    flush_at_request_beat();
    held_device_one_credit();
    held_device_behind_other_slot();
  endtask

  localparam longint unsigned RING_REGION = 64'h0000_2000_0000;

  task automatic test_rings();
    vlu_load load;
    longint unsigned page;

    dispatch_gap_max = 0;
    stream_gap_percent = 5;
    ready_low_percent = 5;
    line_extra_min = 70;
    line_extra_max = 90;

    queue_load(maker.strided_load(3, RING_REGION + 64'h18, 4096, 128, "stride 4096, vl 128"));
    queue_load(maker.strided_load(0, RING_REGION + 64'h100_0005, 4096, 1024, "1024 pages"));
    queue_load(maker.strided_load(0, RING_REGION + 64'h200_0000 + 64'h7, 64, 1024, "1024 elements, one per line"));
    queue_load(maker.unit_load(0, RING_REGION + 64'h300_0F00, 1024, "1024 elements, unit-stride"));
    load = maker.indexed_load(0, 1, RING_REGION + 64'h400_0000, 512, "512 scattered indices");
    for (int k = 0; k < 512; k++) begin
      load.index_value[k] = longint'(maker.random(16 * 4096));
    end
    queue_load(load);
    load = maker.strided_load(0, RING_REGION + 64'h500_0000, -4096, 1024, "masked 1024 pages");
    maker.set_mask(load, MASK_SPARSE);
    queue_load(load);
    wait_quiet();

    // Fault ring filled by alternate faulting pages
    page = (RING_REGION + 64'h600_0000) >> 12;
    for (int i = 0; i < 128; i++) begin
      if (i % 2 == 1) begin
        page_table.set_fault(page + longint'(i), CAUSE_PAGE);
      end
    end
    queue_load(maker.strided_load(3, (page << 12) + 64'h40, 4096, 128, "alternate faulting pages"));
    load = maker.unit_load(0, (page << 12) + 64'h100, 1000, "fof behind a full fault ring");
    load.fof = 1'b1;
    queue_load(load);
    wait_quiet();
  endtask

  task automatic test_core_reset();
    int waited;
    int released_at;
    real rise_time;
    real write_done;

    dispatch_gap_max = 1;
    line_extra_min = 20;
    line_extra_max = 60;
    xlat_extra_max = 20;
    maker.random_pages(1'b0);
    for (int i = 0; i < 16; i++) begin
      queue_load(maker.random_load(1'b0));
    end

    waited = 0;
    while (line_queue.size() < 6 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    set_enable(1'b0);
    waited = 0;
    while (line_queue.size() < 4 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (line_queue.size() == 0) begin
      test_fail("no burst outstanding when the core reset was applied");
    end

    // Core reset in mid-traffic, returns arriving during it
    @(negedge clk);
    #0.13;
    assert_core_reset();
    enable_off_from = -1;
    wait_cycles(10);
    lines_gated = 1'b1;
    xlat_gated = 1'b1;
    ahb_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL fabric copy during a core reset");
    if (line_queue.size() == 0) begin
      test_fail("no line left to return after the core reset");
    end
    @(negedge clk);
    rst_n = 1'b1;

    // Dispatch right after the release
    while (!core_active) begin
      @(negedge clk);
    end
    released_at = core_release_edge;
    wait_cycles(6);
    // Read as: dispatch_ready rises within two register stages of the release.
    if (first_dispatch_after_release < 0 || first_dispatch_after_release > released_at + 4) begin
      test_fail($sformatf("no micro-op taken within four cycles of the core reset's release (release edge %0d, first dispatch %0d)",
                          released_at, first_dispatch_after_release));
    end

    // Old returns after the release
    wait_cycles(6);
    lines_gated = 1'b0;
    xlat_gated = 1'b0;
    wait_quiet();
    wait_returns();
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.LINE after lines returned past a core reset");
    if (error_xlat_state == 1) begin
      ahb_expect(REG_ERROR, 32'h2, 32'h2, "ERROR.XLAT after responses past a core reset");
    end
    ahb_write(REG_ERROR, 32'h3);
    @(negedge clk);
    error_line_state = 0;
    error_xlat_state = 0;
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h0, "ERROR after a write of ones");
    ahb_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL fabric copy after a core reset alone");

    // More traffic with the core's own ENABLE back at 1
    for (int i = 0; i < 8; i++) begin
      queue_load(maker.random_load(1'b0));
    end
    wait_quiet();
    set_enable(1'b1);

    // CONTROL write during a core reset
    @(negedge clk);
    assert_core_reset();
    wait_cycles(4);
    ahb_request_write = 1'b1;
    ahb_request_address = REG_CONTROL;
    ahb_request_size = 3'd2;
    ahb_request_data = 32'h1;
    ahb_requests++;
    wait_cycles(30);
    rise_time = $realtime;
    rst_n = 1'b1;
    wait (ahb_completed == ahb_requests);
    write_done = ahb_completed_time;
    if (write_done < rise_time) begin
      test_fail($sformatf("CONTROL write ended at %0.3f ns, during the core reset that ended at %0.3f ns", write_done, rise_time));
    end

    for (int i = 0; i < 6; i++) begin
      queue_load(maker.random_load(1'b0));
    end
    wait_quiet();

    responses_after_core_reset();
    core_reset_with_old_traffic();
  endtask

  task automatic test_fabric_reset();
    int waited;
    logic [31:0] data;

    dispatch_gap_max = 2;
    line_extra_min = 10;
    line_extra_max = 40;
    maker.random_pages(1'b0);
    for (int i = 0; i < 30; i++) begin
      queue_load(maker.random_load(1'b0));
    end

    waited = 0;
    while (line_queue.size() < 4 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    set_enable(1'b0);
    if (rob.size() == 0) begin
      test_fail("no load in flight when the fabric reset was applied");
    end

    // Fabric reset with loads in flight
    @(negedge hclk);
    #0.21;
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;

    // The fabric reset ends on the second rising edge after the port rises, and the ID read starts in the next cycle.
    @(posedge hclk);
    @(posedge hclk);
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      test_fail($sformatf("ID reads %08h in the first access after a fabric reset, expected %08h", data, ID_VALUE));
    end
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL fabric copy after a fabric reset alone");
    wait_cycles(200);
    if (pending.size() == 0) begin
      test_fail("no micro-op left waiting to show that the core kept ENABLE clear");
    end

    while (rob.size() > 0) begin
      @(negedge clk);
    end
    repeat (25) @(posedge hclk);
    ahb_expect(REG_STATUS, 32'h7, 32'h1, "STATUS with the unit drained and ENABLE clear");
    ahb_expect(REG_LOADS, 32'hFFFF, 32'(loads_done), "LOADS across a fabric reset");

    set_enable(1'b1);
    wait_quiet();

    // Release edge of the fabric reset. A write whose address is sampled on the second rising
    // edge after hresetn rises meets logic still in reset and is ignored; one on the next edge is taken.
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    @(posedge hclk);
    ahb_write(REG_CONTROL, 32'h0);
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a write sampled on the fabric reset's release edge");

    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    ahb_write(REG_CONTROL, 32'h0);
    ahb_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after a write sampled on the edge after the fabric reset's release");
    set_enable(1'b1);
    wait_cycles(40);
  endtask

  localparam longint unsigned REGISTER_REGION = 64'h0000_5550_0000;

  task automatic test_registers();
    vlu_load load;
    logic [31:0] data;
    longint unsigned page;
    int waited;

    dispatch_gap_max = 0;
    page = REGISTER_REGION >> 12;
    page_table.set_device(page + 2);
    page_table.set_device(page + 3);

    // Reset values
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after reset");
    ahb_expect(REG_STATUS, 32'h7, 32'h1, "STATUS after reset");
    ahb_expect(REG_ERROR, 32'h7, 32'h0, "ERROR after reset");
    ahb_expect(REG_LOADS, 32'hFFFF, 32'h0, "LOADS after reset");
    ahb_expect(REG_BURSTS, 32'hFFFF, 32'h0, "BURSTS after reset");
    ahb_expect(REG_DEVICE_PAGES, 32'hFFFF, 32'h0, "DEVICE_PAGES after reset");

    // Unmapped addresses and read-only registers
    ahb_expect(12'h01C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x01C");
    ahb_expect(12'h100, 32'hFFFF_FFFF, 32'h0, "unmapped 0x100");
    ahb_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_LOADS, 32'hFFFF);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a write to an unmapped address");
    ahb_expect(REG_LOADS, 32'hFFFF, 32'h0, "LOADS after a write");

    // Halfword read of a whole word
    ahb_transfer(1'b0, REG_ID, 3'd1, 32'h0, data);
    if (data !== ID_VALUE) begin
      test_fail($sformatf("halfword read of ID returns %08h, expected the whole word %08h", data, ID_VALUE));
    end

    // ENABLE stops dispatch
    set_enable(1'b0);
    ahb_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after writing 0");
    queue_load(maker.unit_load(2, REGISTER_REGION + 64'h40, 32, "held by ENABLE"));
    wait_cycles(150);
    if (dispatched.size() != 0) begin
      test_fail("a micro-op was taken with CONTROL.ENABLE clear");
    end

    // Back-to-back writes, the second waiting for the first to cross
    enable_off_from = -1;
    ahb_transfer(1'b1, REG_CONTROL, 3'd2, 32'h0, data);
    ahb_transfer(1'b1, REG_CONTROL, 3'd2, 32'h1, data);
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after two writes");
    wait_quiet();

    // STATUS with two loads held by their lines
    lines_gated = 1'b1;
    queue_load(maker.unit_load(3, REGISTER_REGION + 64'h1000, 64, "held load one"));
    queue_load(maker.unit_load(3, REGISTER_REGION + 64'h1800, 64, "held load two"));
    waited = 0;
    while ((line_queue.size() < 16 || pending.size() > 0 || offered != null) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    repeat (25) @(posedge hclk);

    // Read as: consecutive loads take alternate slots, and a slot holding an unretired load reads busy.
    ahb_expect(REG_STATUS, 32'h7, 32'h6, "STATUS with a held load in each slot");
    lines_gated = 1'b0;
    wait_quiet();

    // Device pages
    queue_load(maker.unit_load(3, ((page + 3) << 12) - 64'h100, 128, "two device pages"));
    load = maker.strided_load(0, ((page + 2) << 12) + 64'h10, 4096, 3, "device pages by stride");
    queue_load(load);
    wait_quiet();
    repeat (25) @(posedge hclk);
    ahb_expect(REG_DEVICE_PAGES, 32'hFFFF, 32'(device_seen), "DEVICE_PAGES after device loads");
    ahb_expect(REG_LOADS, 32'hFFFF, 32'(loads_done), "LOADS");
    ahb_expect(REG_BURSTS, 32'hFFFF, 32'(bursts_seen), "BURSTS");

    // Stray returns and write-one-to-clear
    stray_line_requests++;
    wait_cycles(4);
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h1, "ERROR after a stray line");
    stray_xlat_requests++;
    wait_cycles(4);
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h3, "ERROR after a stray translation response");
    ahb_write(REG_ERROR, 32'h1);
    @(negedge clk);
    error_line_state = 0;
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h2, "ERROR after clearing LINE");
    ahb_write(REG_ERROR, 32'h6);
    @(negedge clk);
    error_xlat_state = 0;
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h0, "ERROR after clearing XLAT");

    // Back-to-back clears, the second address phase in the first one's waited data phase
    stray_line_requests++;
    stray_xlat_requests++;
    wait_cycles(4);
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h3, "ERROR after a stray line and a stray response");
    ahb_write_pair(REG_ERROR, 32'h1, 32'h2);
    @(negedge clk);
    error_line_state = 0;
    error_xlat_state = 0;
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h0, "ERROR after two back-to-back clears");

    // Duplicated returns
    duplicate_next_line = 1'b1;
    duplicate_next_xlat = 1'b1;
    queue_load(maker.unit_load(2, REGISTER_REGION + 64'h2000, 16, "load with duplicated returns"));
    wait_quiet();
    wait_returns();
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h3, "ERROR after duplicated returns");
    ahb_write(REG_ERROR, 32'h3);
    @(negedge clk);
    error_line_state = 0;
    error_xlat_state = 0;

    // More counted loads
    for (int i = 0; i < 20; i++) begin
      queue_load(maker.unit_load(i % 4, REGISTER_REGION + 64'h3000 + longint'(i) * 64'h200, 16, "counted"));
    end
    wait_quiet();
`ifdef VLU_RESPIN
    fault_ring_full();
`endif
  endtask

  localparam longint unsigned WORKLOAD_REGION = 64'h0000_6660_0000;

  // One burst a cycle, less a 5% allowance
  localparam real PAGE_BURSTS_MIN = 0.95;

  task automatic test_workload();
    logic [31:0] id;
    int unsigned wb;
    int lanes;
    longint unsigned base;
    real rate;
    vlu_load load;
    int start;
    int first_burst;
    int last_burst;
    int bursts;
    real burst_rate;

    dispatch_gap_max = 0;
    stream_gap_percent = 0;
    ready_low_percent = 0;
    retire_delay_max = 0;
    oldest_delay_max = 0;
    base = WORKLOAD_REGION;

    for (int unsigned w = 0; w < 4; w++) begin
      wb = 1 << w;
      for (int i = 0; i < 4; i++) begin
        queue_load(maker.unit_load(w, base, 1024 / wb, "workload m8"));
        base += 64'h400 + 64'h40;
        queue_load(maker.unit_load(w, base, 128 / wb, "workload m1"));
        base += 64'h80 + 64'h40;
      end
    end
    first_write_cycle = -1;
    last_write_cycle = -1;
    elements_written = 0;
    wait_quiet();

    ahb_read(REG_ID, id);
    lanes = int'(id[15:0]);
    rate = real'(elements_written) / real'(last_write_cycle - first_write_cycle + 1);
    $display("WORKLOAD %0d elements written from cycle %0d to %0d", elements_written, first_write_cycle, last_write_cycle);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE unit_stride_elements_per_cycle %0.4f", rate);

    // Page bursts of one strided load alone, after the window above
    wait_returns();
    start = beat_log.size();
    load = maker.strided_load(3, WORKLOAD_REGION + 64'h100_0000, 4096, 128, "one burst in each of 128 pages");
    run_alone(load, 1'b1);
    first_burst = -1;
    last_burst = -1;
    bursts = 0;
    for (int i = start; i < beat_log.size(); i++) begin
      if (beat_log[i].burst) begin
        if (first_burst < 0) begin
          first_burst = beat_log[i].cycle;
        end
        last_burst = beat_log[i].cycle;
        bursts++;
      end
    end
    if (bursts == 0) begin
      test_fail("page bursts: the strided load of 128 pages sent no burst");
    end else begin
      burst_rate = real'(bursts) / real'(last_burst - first_burst + 1);
      $display("WORKLOAD %0d bursts from cycle %0d to %0d", bursts, first_burst, last_burst);
      $display("FIGURE page_bursts_per_cycle %0.4f", burst_rate);
      if (burst_rate < PAGE_BURSTS_MIN) begin
        test_fail($sformatf("page bursts: the strided load of 128 pages sent %0d bursts in %0d cycles, %0.4f a cycle, below the one burst a cycle of a load whose runs each open a page (%0.2f at the least)",
                            bursts, last_burst - first_burst + 1, burst_rate, PAGE_BURSTS_MIN));
      end
    end
  endtask

  // PROTOCOL CASES

  localparam longint unsigned CASE_REGION = 64'h0000_9100_0000;

  // Searches kept in a class, because module functions are copied into every caller
  class beat_search;

    function bit line_ready(int slot, int entry);
      foreach (line_queue[i]) begin
        if (line_queue[i].slot == slot && line_queue[i].entry == entry && line_queue[i].ready <= cycle) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int find_burst(longint unsigned line_address, int from);
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].burst && beat_log[i].line_address == line_address) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int bursts_on_slot(int slot, int from);
      int count = 0;
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].burst && beat_log[i].slot == slot) begin
          count++;
        end
      end
      return count;
    endfunction

    function int requests_since(int from);
      int count = 0;
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].xlat) begin
          count++;
        end
      end
      return count;
    endfunction

    function int find_xlat(longint unsigned vpn, int from);
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].xlat && beat_log[i].vpn == vpn) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int xlat_requests_for(longint unsigned vpn, int from);
      int count = 0;
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].xlat && beat_log[i].vpn == vpn) begin
          count++;
        end
      end
      return count;
    endfunction

    function int bursts_holding(longint unsigned line_address, int from);
      int count = 0;
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].burst && line_address >= beat_log[i].line_address &&
            line_address < beat_log[i].line_address + longint'(beat_log[i].lines)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int bursts_in_page(longint unsigned vpn, int from);
      int count = 0;
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].burst && (beat_log[i].line_address >> 6) == vpn) begin
          count++;
        end
      end
      return count;
    endfunction

    function int bursts_since(int from);
      int count = 0;
      for (int i = from; i < beat_log.size(); i++) begin
        if (beat_log[i].burst) begin
          count++;
        end
      end
      return count;
    endfunction

    // Bursts and translation requests to the pages on beats from to last
    function int items_in_pages(longint unsigned first_vpn, int pages, int from, int last);
      int count = 0;
      for (int i = from; i <= last && i < beat_log.size(); i++) begin
        if (beat_log[i].burst && (beat_log[i].line_address >> 6) - first_vpn < longint'(pages)) begin
          count++;
        end
        if (beat_log[i].xlat && beat_log[i].vpn - first_vpn < longint'(pages)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int first_in_pages(longint unsigned first_vpn, int pages, int from);
      for (int i = from; i < beat_log.size(); i++) begin
        if (items_in_pages(first_vpn, pages, i, i) > 0) begin
          return i;
        end
      end
      return -1;
    endfunction

  endclass

  beat_search search = new();

  task automatic hold_lines(bit value);
    for (int slot = 0; slot < 2; slot++) begin
      for (int entry = 0; entry < 64; entry++) begin
        line_held[slot][entry] = value;
      end
    end
  endtask

  task automatic wait_line_ready(int slot, int entry);
    int waited = 0;
    while (!search.line_ready(slot, entry) && waited < 300) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Lets one held line return and waits until it is driven
  task automatic release_line(int slot, int entry);
    int waited = 0;
    line_held[slot][entry] = 1'b0;
    while (line_pending[slot][entry] && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    if (line_pending[slot][entry]) begin
      test_fail($sformatf("the line of entry %0d of slot %0d did not return within 300 cycles of its release", entry, slot));
    end
  endtask

  task automatic wait_burst(longint unsigned line_address, int from, output int index);
    int waited = 0;
    index = search.find_burst(line_address, from);
    while (index < 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
      index = search.find_burst(line_address, from);
    end
  endtask

  task automatic wait_dispatched();
    while (pending.size() > 0 || offered != null) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_bursts(int from, int count);
    int waited = 0;
    while (search.bursts_since(from) < count && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // A load of 64 lines in each slot
  task automatic fill_both_rings(longint unsigned base, string what);
    int start;
    bit seen [2];
    wait_quiet();
    start = beat_log.size();
    queue_load(maker.strided_load(3, base, 64, 64, "every line entry of a slot"));
    queue_load(maker.strided_load(3, base + 64'h1000, 64, 64, "every line entry of a slot"));
    wait_quiet();
    seen[0] = 1'b0;
    seen[1] = 1'b0;
    for (int i = start; i < beat_log.size(); i++) begin
      if (beat_log[i].burst && beat_log[i].lines == 64) begin
        seen[beat_log[i].slot] = 1'b1;
      end
    end
    if (!seen[0] || !seen[1]) begin
      test_fail($sformatf("%s: no burst of 64 lines on slot %0d after the flushes", what, seen[0] ? 1 : 0));
    end
  endtask

  // Free lines after a flush. A load holds all 64 entries of its slot when it is flushed, and
  // only the last entry's line comes back, so the slot's next burst must wait at the tail.
  task automatic free_lines_after_flush();
    longint unsigned base;
    int start;
    int index;
    int slot;
    int first;

    wait_quiet();
    wait_returns();
    replay_dropped = 1'b0;
    base = CASE_REGION;
    hold_lines(1'b1);
    start = beat_log.size();
    queue_load(maker.strided_load(3, base, 64, 64, "every line entry, flushed with its lines out"));
    wait_burst(base >> 6, start, index);
    if (index < 0 || beat_log[index].lines != 64) begin
      test_fail("free lines after a flush: the load of 64 lines was not sent as one burst");
      hold_lines(1'b0);
      replay_dropped = 1'b1;
      wait_quiet();
      return;
    end
    slot = beat_log[index].slot;
    first = beat_log[index].first;
    request_flush();

    // Last entry back, the other slot free
    release_line(slot, (first + 63) % 64);
    for (int entry = 0; entry < 64; entry++) begin
      line_held[1 - slot][entry] = 1'b0;
    end
    start = beat_log.size();
    queue_load(maker.unit_load(3, base + 64'h1_0000, 8, "one line after a flush"));
    queue_load(maker.unit_load(3, base + 64'h2_0000, 8, "one line after a flush"));
    wait_dispatched();
    wait_cycles(80);
    if (search.bursts_on_slot(slot, start) != 0) begin
      model_fail($sformatf("a burst went out on slot %0d after a flush while the old line of line-ring entry %0d, at the tail, was still out",
                           slot, first));
    end

    // Every old line back but the first entry's
    for (int j = 1; j < 63; j++) begin
      release_line(slot, (first + j) % 64);
    end
    wait_cycles(40);
    if (search.bursts_on_slot(slot, start) != 0) begin
      model_fail($sformatf("a burst went out on slot %0d with 63 free line-ring entries behind entry %0d, whose old line was still out",
                           slot, first));
    end
    release_line(slot, first);
    hold_lines(1'b0);
    wait_quiet();
    if (search.bursts_on_slot(slot, start) == 0) begin
      test_fail($sformatf("free lines after a flush: neither one-line load went to slot %0d", slot));
    end
    $display("CASE free lines after a flush: slot %0d, tail at entry %0d", slot, first);
    replay_dropped = 1'b1;
  endtask

  // Arrived lines at a flush. The second line of a two-line burst returns from one cycle before
  // to three after the flush, and both rings must then still take a load of 64 lines.
  task automatic arrived_lines_at_flush();
    longint unsigned base;
    int start;
    int index;
    int slot;
    int first;
    int second;
    int served;

    replay_dropped = 1'b0;
    for (int offset = -1; offset <= 3; offset++) begin
      wait_quiet();
      wait_returns();
      base = CASE_REGION + 64'h10_1000 + longint'(offset) * 64'h1000;
      hold_lines(1'b1);
      start = beat_log.size();
      queue_load(maker.unit_load(3, base, 16, "second line back at a flush"));
      wait_burst(base >> 6, start, index);
      if (index < 0 || beat_log[index].lines != 2) begin
        test_fail("arrived lines at a flush: the two-line load was not sent as one burst");
        hold_lines(1'b0);
        continue;
      end
      slot = beat_log[index].slot;
      first = beat_log[index].first;
      second = (first + 1) % 64;
      wait_line_ready(slot, second);

      // Flush edge minus line edge is the offset
      @(negedge clk);
      served = flush_requests + 1;
      if (offset < 0) begin
        flush_requests++;
        wait_cycles(-offset);
        line_held[slot][second] = 1'b0;
      end else begin
        line_held[slot][second] = 1'b0;
        wait_cycles(offset);
        flush_requests++;
      end
      while (flush_served < served) begin
        @(negedge clk);
      end
      release_line(slot, second);
      wait_cycles(6);
      release_line(slot, first);
      hold_lines(1'b0);
    end
    fill_both_rings(CASE_REGION + 64'h20_0000, "arrived lines at a flush");
    $display("CASE arrived lines at a flush: 5 flushes around the second line's return");
    replay_dropped = 1'b1;
  endtask

  // Extract line after a flush. New bursts follow a one-line burst flushed with its line out,
  // and with 64 of them the last one reuses the flushed entry, so an extract that did not
  // restart at the tail reads the wrong line.
  task automatic extract_line_after_flush();
    longint unsigned base;
    longint unsigned region;
    int count;
    int start;
    int index;
    int slot;
    int entry;
    int bursts;
    int place;

    replay_dropped = 1'b0;
    for (int round = 0; round < 2; round++) begin
      count = round == 0 ? 2 : 64;
      wait_quiet();
      wait_returns();
      region = CASE_REGION + 64'h30_0000 + longint'(round) * 64'h1_0000;
      hold_lines(1'b1);
      start = beat_log.size();
      queue_load(maker.unit_load(3, region, 8, "one line out at a flush"));
      wait_burst(region >> 6, start, index);
      if (index < 0) begin
        test_fail("extract line after a flush: the one-line load sent no burst");
        hold_lines(1'b0);
        continue;
      end
      slot = beat_log[index].slot;
      entry = beat_log[index].first;
      request_flush();

      // One load in each slot, every element in a line of its own
      start = beat_log.size();
      for (int i = 0; i < 2; i++) begin
        base = region + 64'h4000 + longint'(i) * 64'h4000;
        queue_load(maker.strided_load(3, base, 128, count, $sformatf("%0d one-line bursts after a flush", count)));
      end
      wait_bursts(start, 2 * count - 1);
      release_line(slot, entry);
      wait_bursts(start, 2 * count);
      wait_cycles(4);
      bursts = 0;
      for (int i = 0; i < 2; i++) begin
        base = region + 64'h4000 + longint'(i) * 64'h4000;
        for (int k = count - 1; k >= 0; k--) begin
          place = search.find_burst((base >> 6) + longint'(2 * k), start);
          if (place < 0) begin
            continue;
          end
          if (beat_log[place].slot == slot) begin
            bursts++;
          end
          release_line(beat_log[place].slot, beat_log[place].first);
        end
      end
      hold_lines(1'b0);
      wait_quiet();
      if (bursts != count) begin
        test_fail($sformatf("extract line after a flush: %0d bursts of %0d on slot %0d behind the flushed entry %0d",
                            bursts, count, slot, entry));
      end
      $display("CASE extract line after a flush: %0d bursts on slot %0d behind entry %0d", count, slot, entry);
    end
    replay_dropped = 1'b1;
  endtask

  // Flush with a burst in the request register. With credits held back, one credit sends the
  // first burst and the next page's request rides on its beat. The flush is swept over the
  // cycles after that credit.
  task automatic flush_at_request_beat();
    longint unsigned base;
    longint unsigned page;
    int start;
    int waited;
    int flush_cycle;
    bit reached;
    bit rode;
    bit ours;

    reached = 1'b0;
    rode = 1'b0;
    replay_dropped = 1'b0;

    // Down to four credits
    wait_quiet();
    credit_on_complete = 1'b0;
    credit_limit = 4;
    queue_load(maker.strided_load(3, CASE_REGION + 64'h48_0000, 4096, 16, "sixteen pages to use up credits"));
    for (int offset = 0; offset <= 7; offset++) begin
      wait_quiet();
      wait_returns();
      credits_gated = 1'b1;
      credit_tokens = 0;
      wait_cycles(4);
      if (credit_unused > 4) begin
        test_fail($sformatf("flush at a request beat: %0d credits already held", credit_unused));
        credits_gated = 1'b0;
        continue;
      end

      // Four beats, then no credit
      credit_tokens = 4 - credit_unused;
      base = CASE_REGION + 64'h40_0000 + longint'(offset) * 64'h1_0000;
      page = base >> 12;
      start = beat_log.size();
      queue_load(maker.strided_load(3, base, 4096, 8, "flushed around its first burst"));
      waited = 0;
      while ((beat_log.size() < start + 4 || xlat_queue.size() > 0) && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(10);

      // One credit, then the flush
      @(negedge clk);
      credit_tokens = 1;
      wait_cycles(offset);
      request_flush();
      wait_cycles(12);
      flush_cycle = flush_seen_cycle;
      credits_gated = 1'b0;

      for (int i = start; i < beat_log.size(); i++) begin
        ours = (beat_log[i].burst && (beat_log[i].line_address >> 6) - page < 8) ||
               (beat_log[i].xlat && beat_log[i].vpn - page < 8);
        if (!ours || beat_log[i].cycle <= flush_cycle) begin
          continue;
        end

        // Read as: the registered flush stops every beat that would enter the request register
        // in its cycle, so a beat seen on the edge after the flush edge left before it.
        if (beat_log[i].cycle == flush_cycle + 1) begin
          if (beat_log[i].burst) begin
            reached = 1'b1;
            rode = rode || beat_log[i].xlat;
          end
        end else if (beat_log[i].xlat) begin
          model_fail($sformatf("a beat %0d cycles after the flush carries a translation request of the flushed load (page 0x%09h, burst %b)",
                               beat_log[i].cycle - flush_cycle, beat_log[i].vpn, beat_log[i].burst));
        end
      end
    end
    wait_quiet();
    wait_returns();
    if (!reached) begin
      test_fail("flush at a request beat: no flush fell while a burst of the flushed load was in the request register");
    end
    $display("CASE flush at a request beat: burst in the request register at the flush %0s, translation request on its beat %0s",
             reached ? "seen" : "not seen", rode ? "seen" : "not seen");

    // Late responses to the flushed loads' requests are no error
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h3, {30'b0, error_xlat_state == 1, error_line_state == 1},
               "ERROR after responses to requests of flushed loads");
    fill_both_rings(CASE_REGION + 64'h50_0000, "flush at a request beat");
    replay_dropped = 1'b1;
  endtask

  // One credit and a held device burst. A first load leaves exactly one credit with the unit, and
  // the L2 grants the next one only when the previous beat is complete. V (slot 1, 14 pages by a
  // stride of 4 KiB), Y (slot 0, six pages, the first a device page) and X (slot 1, one line)
  // follow, so that X's walk starts while slot 1 still holds V's runs. In the respin Y's device
  // burst waits until Y is the oldest, and while it waits it must keep no request of V from the
  // credit.
  task automatic held_device_one_credit();
    localparam int V_PAGES = 14;
    localparam int Y_PAGES = 6;
    vlu_load v;
    vlu_load y;
    vlu_load x;
    vlu_load loads[$];
    longint unsigned page;
    longint unsigned pages[$];
    int page_counts[$];
    int slots[$];
    int start;
    int waited;
    int first_y;
    int v_items;
    int index;
    int slot;
`ifdef VLU_RESPIN
    int from;
`endif

    page = (CASE_REGION + 64'hC0_0000) >> 12;
    page_table.set_device(page + 64'h40);
    ready_low_percent = 0;
    retire_delay_max = 0;
    oldest_delay_max = 0;
    line_shuffle = 1'b0;
    lead_into_slot(0, (page + 64'h300) << 12);

    // Down to one credit
    credit_on_complete = 1'b1;
    credit_limit = 1;
    run_alone(maker.strided_load(0, (page + 64'h200) << 12, 4096, 20, "twenty pages to use up credits"), 1'b0);
    wait_returns();
    if (credit_unused != 1) begin
      test_fail($sformatf("one credit with a held device burst: %0d credit(s) held after the first load, expected exactly one",
                          credit_unused));
    end

    // V, Y and X
    start = beat_log.size();
`ifdef VLU_RESPIN
    from = device_log.size();
`endif
    v = maker.strided_load(0, page << 12, 4096, V_PAGES, "V, 14 pages by a stride of 4 KiB");
    y = maker.strided_load(0, (page + 64'h40) << 12, 4096, Y_PAGES, "Y, six pages, the first a device page");
    x = maker.unit_load(3, (page + 64'h80) << 12, 8, "X, one line");
    loads = '{v, y, x};
    foreach (loads[i]) begin
      queue_load(loads[i]);
    end
    waited = 0;
    while (!quiet() && waited < 4000) begin
      @(negedge clk);
      waited++;
    end

    // Read as: while V is the oldest load and has a translation request or a burst left, no beat
    // carries one of Y's. A credit comes only once the previous beat is complete, so V's head run
    // is translated then and is the older waiting run, and V's queued translation request rides
    // its burst. Y's first request may only ride V's last burst.
    first_y = search.first_in_pages(page + 64'h40, Y_PAGES, start);
    if (first_y >= 0) begin
      v_items = search.items_in_pages(page, V_PAGES, start, first_y);
      if (v_items < 2 * V_PAGES) begin
        model_fail($sformatf("one credit with a held device burst: a request of Y went out at cycle %0d while V, the oldest load, still had %0d of its %0d translation requests and bursts to send",
                             beat_log[first_y].cycle, 2 * V_PAGES - v_items, 2 * V_PAGES));
      end
    end

    if (!quiet()) begin
      model_fail($sformatf("one credit with a held device burst: the loads did not finish within %0d cycles, %0d beat(s) sent",
                           waited, beat_log.size() - start));
      foreach (loads[i]) begin
        $display("  %s, state %0d, last element written %0d", loads[i].describe(), loads[i].state, loads[i].last_element);
      end
      finish_run();
    end
    wait_returns();

    // Pages, slots and reports
    pages = '{page, page + 64'h40, page + 64'h80};
    page_counts = '{V_PAGES, Y_PAGES, 1};
    slots = '{1, 0, 1};
    foreach (loads[i]) begin
      for (int k = 0; k < page_counts[i]; k++) begin
        if (search.xlat_requests_for(pages[i] + longint'(k), start) != 1 || search.bursts_in_page(pages[i] + longint'(k), start) != 1) begin
          model_fail($sformatf("%s: page %0d had %0d translation request(s) and %0d burst(s), expected one of each",
                               loads[i].describe(), k, search.xlat_requests_for(pages[i] + longint'(k), start),
                               search.bursts_in_page(pages[i] + longint'(k), start)));
        end
      end
      index = search.find_xlat(pages[i], start);
      slot = index >= 0 ? beat_log[index].xlat_slot : -1;
      if (slot != slots[i]) begin
        test_fail($sformatf("one credit with a held device burst: %s took slot %0d, but the case needs slot %0d",
                            loads[i].describe(), slot, slots[i]));
      end
      if (loads[i].state != LOAD_RETIRED || loads[i].reports_taken != 1) begin
        model_fail($sformatf("%s: ended in state %0d after %0d report(s), expected one DONE and its retire",
                             loads[i].describe(), loads[i].state, loads[i].reports_taken));
      end
    end
`ifdef VLU_RESPIN
    expect_device_lines(y, from);
    $display("CASE one credit with a held device burst: Y's first request at cycle %0d, V's DONE at cycle %0d, Y's device line read at cycle %0d",
             first_y >= 0 ? beat_log[first_y].cycle : -1, v.done_cycle, first_device_read(y.serial, from));
`else
    $display("CASE one credit with a held device burst: Y's first request at cycle %0d, V's DONE at cycle %0d",
             first_y >= 0 ? beat_log[first_y].cycle : -1, v.done_cycle);
`endif
    credit_on_complete = 1'b0;
    credit_limit = 15;
  endtask

  // One credit and a held device burst ahead of an older load of the other slot. W (slot 1, two
  // pages), X (slot 0, six pages) and Y (slot 1, a device page, then an ordinary page) follow one
  // another. X's walk and Y's walk both start while slot 1 still holds W's runs, so slot 1 stays
  // the older slot and Y's requests go ahead of X's. Once W's runs are gone, Y's translated device
  // run leads slot 1 while X still has pages to ask for. In the respin that run is held until Y
  // is the oldest, so it must not count as a ready burst when X's request asks for the one credit.
  task automatic held_device_behind_other_slot();
    localparam int W_PAGES = 2;
    localparam int X_PAGES = 6;
    localparam int Y_PAGES = 2;
    vlu_load w;
    vlu_load x;
    vlu_load y;
    vlu_load loads[$];
    longint unsigned page;
    longint unsigned pages[$];
    longint unsigned device_key;
    int page_counts[$];
    int slots[$];
    int start;
    int waited;
    int index;
    int slot;
    int first_y;
    int last_x;
    int device_answer;
`ifdef VLU_RESPIN
    int from;
    int device_burst;
`endif

    page = (CASE_REGION + 64'hE0_0000) >> 12;
    page_table.set_device(page + 64'h40);
    ready_low_percent = 0;
    retire_delay_max = 0;
    oldest_delay_max = 0;
    line_shuffle = 1'b0;
    lead_into_slot(0, (page + 64'h300) << 12);

    // Down to one credit
    credit_on_complete = 1'b1;
    credit_limit = 1;
    run_alone(maker.strided_load(0, (page + 64'h200) << 12, 4096, 20, "twenty pages to use up credits"), 1'b0);
    wait_returns();
    if (credit_unused != 1) begin
      test_fail($sformatf("held device burst behind the other slot: %0d credit(s) held after the first load, expected exactly one",
                          credit_unused));
    end

    // W, X and Y
    start = beat_log.size();
`ifdef VLU_RESPIN
    from = device_log.size();
`endif
    w = maker.strided_load(0, page << 12, 4096, W_PAGES, "W, two pages by a stride of 4 KiB");
    x = maker.strided_load(0, (page + 64'h20) << 12, 4096, X_PAGES, "X, six pages by a stride of 4 KiB");
    y = maker.strided_load(0, (page + 64'h40) << 12, 4096, Y_PAGES, "Y, a device page and an ordinary page");
    loads = '{w, x, y};
    foreach (loads[i]) begin
      queue_load(loads[i]);
    end
    waited = 0;
    while (!quiet() && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!quiet()) begin
      model_fail($sformatf("held device burst behind the other slot: the loads did not finish within %0d cycles, %0d beat(s) sent, %0d credit(s) unused",
                           waited, beat_log.size() - start, credit_unused));
      foreach (loads[i]) begin
        $display("  %s, state %0d, last element written %0d", loads[i].describe(), loads[i].state, loads[i].last_element);
      end
      finish_run();
    end
    wait_returns();

    // The case needs Y's device page answered while X still had a translation request to send.
    first_y = search.find_xlat(page + 64'h40, start);
    last_x = -1;
    for (int i = start; i < beat_log.size(); i++) begin
      if (beat_log[i].xlat && beat_log[i].vpn - (page + 64'h20) < longint'(X_PAGES)) begin
        last_x = i;
      end
    end
    device_key = (64'd1 << 36) | (page + 64'h40);
    device_answer = translated.exists(device_key) ? translated[device_key] : -1;
    if (first_y < 0 || last_x < 0 || device_answer < 0 || device_answer >= beat_log[last_x].cycle) begin
      test_fail($sformatf("held device burst behind the other slot: Y's device page was answered at cycle %0d, not before X's last translation request at cycle %0d",
                          device_answer, last_x >= 0 ? beat_log[last_x].cycle : -1));
    end

    // Pages, slots and reports
    pages = '{page, page + 64'h20, page + 64'h40};
    page_counts = '{W_PAGES, X_PAGES, Y_PAGES};
    slots = '{1, 0, 1};
    foreach (loads[i]) begin
      for (int k = 0; k < page_counts[i]; k++) begin
        if (search.xlat_requests_for(pages[i] + longint'(k), start) != 1 || search.bursts_in_page(pages[i] + longint'(k), start) != 1) begin
          model_fail($sformatf("%s: page %0d had %0d translation request(s) and %0d burst(s), expected one of each",
                               loads[i].describe(), k, search.xlat_requests_for(pages[i] + longint'(k), start),
                               search.bursts_in_page(pages[i] + longint'(k), start)));
        end
      end
      index = search.find_xlat(pages[i], start);
      slot = index >= 0 ? beat_log[index].xlat_slot : -1;
      if (slot != slots[i]) begin
        test_fail($sformatf("held device burst behind the other slot: %s took slot %0d, but the case needs slot %0d",
                            loads[i].describe(), slot, slots[i]));
      end
      if (loads[i].state != LOAD_RETIRED || loads[i].reports_taken != 1) begin
        model_fail($sformatf("%s: ended in state %0d after %0d report(s), expected one DONE and its retire",
                             loads[i].describe(), loads[i].state, loads[i].reports_taken));
      end
    end

`ifdef VLU_RESPIN
    // Read as: Y's device burst waits for X, the older load, to send all it has.
    device_burst = search.find_burst((page + 64'h40) << 6, start);
    if (device_burst >= 0 && search.items_in_pages(page + 64'h20, X_PAGES, device_burst, beat_log.size() - 1) != 0) begin
      model_fail($sformatf("%s: device burst at cycle %0d went ahead of a request or burst of X, the older load",
                           y.describe(), beat_log[device_burst].cycle));
    end
    expect_device_lines(y, from);
    $display("CASE held device burst behind the other slot: Y's device page answered at cycle %0d, X's last request at cycle %0d, X's DONE at cycle %0d, Y's device line read at cycle %0d",
             device_answer, last_x >= 0 ? beat_log[last_x].cycle : -1, x.done_cycle, first_device_read(y.serial, from));
`else
    $display("CASE held device burst behind the other slot: Y's device page answered at cycle %0d, X's last request at cycle %0d, X's DONE at cycle %0d",
             device_answer, last_x >= 0 ? beat_log[last_x].cycle : -1, x.done_cycle);
`endif
    credit_on_complete = 1'b0;
    credit_limit = 15;
  endtask

  // Responses after a core reset. Requests of both slots are held over a core reset, and new
  // loads take the same split-list entries while no credit comes. The old responses then return
  // with a fault, which the unit must drop.
  task automatic responses_after_core_reset();
    longint unsigned base;
    int start;
    int waited;
    int old_entries[$];
    bit reused;

    wait_quiet();
    wait_returns();
    replay_dropped = 1'b0;
    line_extra_min = 0;
    line_extra_max = 0;
    xlat_extra_max = 0;
    base = CASE_REGION + 64'h60_0000;

    // Both split lists start afresh
    @(negedge clk);
    assert_core_reset();
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    while (!core_active) begin
      @(negedge clk);
    end
    wait_cycles(8);

    xlat_gated = 1'b1;
    start = beat_log.size();
    queue_load(maker.unit_load(3, base, 8, "translation held over a core reset"));
    queue_load(maker.unit_load(3, base + 64'h1_0000, 8, "translation held over a core reset"));
    waited = 0;
    while (search.requests_since(start) < 2 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    for (int i = start; i < beat_log.size(); i++) begin
      if (beat_log[i].xlat) begin
        old_entries.push_back(64 * beat_log[i].xlat_slot + beat_log[i].xlat_entry);
      end
    end
    wait_cycles(4);

    @(negedge clk);
    assert_core_reset();
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    while (!core_active) begin
      @(negedge clk);
    end
    start = beat_log.size();
    queue_load(maker.unit_load(3, base + 64'h2_0000, 8, "first page after a core reset"));
    queue_load(maker.unit_load(3, base + 64'h3_0000, 8, "first page after a core reset"));
    wait_dispatched();
    wait_cycles(30);

    // Old responses with a fault, while the new requests wait for credits
    foreach (xlat_queue[i]) begin
      if (xlat_queue[i].generation < core_generation) begin
        xlat_queue[i].corrupt = 1'b1;
      end
    end
    xlat_gated = 1'b0;
    wait_quiet();
    wait_returns();

    reused = 1'b0;
    for (int i = start; i < beat_log.size(); i++) begin
      if (beat_log[i].xlat) begin
        foreach (old_entries[j]) begin
          if (old_entries[j] == 64 * beat_log[i].xlat_slot + beat_log[i].xlat_entry) begin
            reused = 1'b1;
          end
        end
      end
    end
    if (old_entries.size() != 2 || !reused) begin
      test_fail($sformatf("responses after a core reset: %0d requests held over the reset, and no new request used one of their split-list entries",
                          old_entries.size()));
    end
    $display("CASE responses after a core reset: %0d held requests, entries reused %0s", old_entries.size(), reused ? "yes" : "no");

    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h3, 32'h2, "ERROR after faulting responses to requests from before a core reset");
    ahb_write(REG_ERROR, 32'h3);
    @(negedge clk);
    error_line_state = 0;
    error_xlat_state = 0;
    replay_dropped = 1'b1;
  endtask

  // Translation response and run forming in one cycle. The second run of the first page lies
  // one to thirteen groups after the first, so that it forms from well before the response to
  // well after it.
  task automatic response_while_forming();
    vlu_load load;
    longint unsigned base;
    int group;
    int index_code;
    int vl;
    int offset;

    for (int variant = 0; variant < 20; variant++) begin
      index_code = variant < 13 ? 1 : 3;
      group = variant < 13 ? variant + 1 : variant - 12;
      vl = 8 * (group + 1);
      base = CASE_REGION + 64'h70_0000 + longint'(variant) * 64'h1_0000;
      load = maker.indexed_load(3, index_code, base, vl, $sformatf("two runs in the first page, the second in group %0d", group));
      load.masked = 1'b1;
      load.v0 = '0;
      for (int k = 0; k < vl; k++) begin
        if (k < 4) begin
          load.v0[k] = 1'b1;
          offset = 8 * k;
        end else if (k >= 8 * group && k < 8 * group + 4) begin
          load.v0[k] = 1'b1;
          offset = 'h400 + 8 * (k - 8 * group);
        end else begin
          offset = 'h800 + 8 * k;
        end
        load.index_value[k] = longint'(offset);
      end
      run_alone(load, 1'b1);
    end
    $display("CASE response and run forming in one cycle: 20 loads of two runs in one page");
  endtask

  // Index beats and v0 reads of one slot. A masked unit-stride load A (e64, vl 128, every other
  // element active) takes slot s and B, a strided load of 64 one-element runs, takes the other
  // slot, so that C, an indexed load with 32 index beats and a v0 copy, follows A into slot s. C's
  // stream is written while A's rows leave the write port, each with a v0 read of slot s. A read
  // that met a beat and took the write cycle's data would enable A's inactive elements.
  task automatic v0_reads_meet_beats();
    vlu_load a;
    vlu_load b;
    vlu_load c;
    longint unsigned base;
    int beats_during;
    int waited;
    int start;
    int index;

    dispatch_gap_max = 0;
    stream_gap_percent = 30;
    for (int slot = 0; slot < 2; slot++) begin
      for (int round = 0; round < 3; round++) begin
        base = INDEX_REGION + 64'h80_0000 + longint'(slot * 3 + round) * 64'h1_0000;
        lead_into_slot(slot, base + 64'h8000);
        start = beat_log.size();
        a = maker.unit_load(3, base, 128, "A, masked, rows leaving while C streams");
        maker.set_mask(a, MASK_ALTERNATE);
        b = maker.strided_load(3, base + 64'h2000, 72, 64, "B, one-element runs in the other slot");
        c = maker.indexed_load(0, 3, base + 64'h5000, 128, "C, 32 index beats behind A");
        for (int k = 0; k < 128; k++) begin
          c.index_value[k] = longint'(maker.random(512) * 8);
        end
        maker.set_mask(c, MASK_RANDOM);
        queue_load(a);
        queue_load(b);
        queue_load(c);

        // Read as: some index beat is driven while A has rows left to write.
        beats_during = 0;
        waited = 0;
        while (!quiet() && waited < 3000) begin
          @(negedge clk);
          waited++;
          if (index_valid === 1'b1 && a.last_element >= 0 && a.last_element < 127 && a.state == LOAD_LIVE) begin
            beats_during++;
          end
        end
        wait_quiet();
        if (beats_during == 0) begin
          test_fail($sformatf("v0 reads and index beats, slot %0d round %0d: no index beat came while A's rows were being written",
                              slot, round));
        end
        index = search.find_burst(base >> 6, start);
        if (index < 0 || beat_log[index].slot != slot) begin
          test_fail($sformatf("v0 reads and index beats, slot %0d round %0d: A took slot %0d, but the case needs slot %0d",
                              slot, round, index >= 0 ? beat_log[index].slot : -1, slot));
        end
        index = search.find_xlat((base + 64'h5000) >> 12, start);
        if (index < 0 || beat_log[index].xlat_slot != slot) begin
          test_fail($sformatf("v0 reads and index beats, slot %0d round %0d: C took slot %0d, but the case needs slot %0d",
                              slot, round, index >= 0 ? beat_log[index].xlat_slot : -1, slot));
        end
        $display("CASE v0 reads and index beats, slot %0d round %0d: %0d index beat(s) while A's rows were written",
                 slot, round, beats_during);
      end
    end
    dispatch_gap_max = 2;
  endtask

  // Element-map read at a flush. A load whose first page faults is flushed from the response's
  // edge to nine cycles later, so that one flush meets the read of its marker. A load of vl 0 in
  // the other slot makes the next load take the flushed load's slot, right after the flush.
  task automatic map_read_at_flush();
    longint unsigned page;
    int start;
    int waited;
    int served;
    int index;
    int flushed_slot;
    int same_slot;

    page = (CASE_REGION + 64'h80_0000) >> 12;
    page_table.set_fault(page, CAUSE_PAGE);
    page_table.set_fault(page + 2, CAUSE_ACCESS);
    dispatch_gap_max = 0;
    same_slot = 0;
    for (int offset = 0; offset <= 9; offset++) begin
      wait_quiet();
      wait_returns();
      replay_dropped = 1'b0;
      oldest_held = 1'b1;
      xlat_gated = 1'b1;
      start = beat_log.size();
      queue_load(maker.unit_load(2, page << 12, 16, "first page faults, flushed after the response"));
      queue_load(maker.unit_load(3, (page + 1) << 12, 0, "vl 0 in the other slot"));
      waited = 0;
      while ((search.requests_since(start) == 0 || xlat_queue.size() == 0 || xlat_queue[0].ready > cycle) && waited < 500) begin
        @(negedge clk);
        waited++;
      end

      // Flush edge minus response edge is the offset
      @(negedge clk);
      served = flush_requests + 1;
      xlat_gated = 1'b0;
      wait_cycles(offset);
      flush_requests++;
      while (flush_served < served) begin
        @(negedge clk);
      end
      queue_load(maker.unit_load(3, ((page + 2) << 12) - 5 * 8, 16, "access fault at element 5 after a flushed fault"));
      wait_cycles(2);
      oldest_held = 1'b0;
      replay_dropped = 1'b1;
      wait_quiet();

      flushed_slot = -1;
      for (int i = start; i < beat_log.size(); i++) begin
        if (beat_log[i].xlat && beat_log[i].vpn == page && flushed_slot < 0) begin
          flushed_slot = beat_log[i].xlat_slot;
        end
      end
      index = search.find_burst((((page + 2) << 12) - 5 * 8) >> 6, start);
      if (index >= 0 && beat_log[index].slot == flushed_slot) begin
        same_slot++;
      end
    end
    if (same_slot == 0) begin
      test_fail("element-map read at a flush: the load after the flush never took the flushed load's slot");
    end
    $display("CASE element-map read at a flush: next load in the flushed load's slot in %0d of 10 flushes", same_slot);
  endtask

  // SLOT, RESET AND ALIGNMENT CASES

  // One-line loads alone until one goes to the other slot, so that the next load takes this one.
  // With both slots idle, a load takes the slot that did not take the previous load.
  task automatic lead_into_slot(int slot, longint unsigned base);
    int start;
    int index;
    for (int i = 0; i < 2; i++) begin
      wait_quiet();
      start = beat_log.size();
      queue_load(maker.unit_load(3, base + longint'(i) * 64'h40, 8, "one line to choose the next slot"));
      wait_quiet();
      index = search.find_burst((base >> 6) + longint'(i), start);
      if (index >= 0 && beat_log[index].slot != slot) begin
        return;
      end
    end
    test_fail($sformatf("two one-line loads in a row did not leave slot %0d for the next load", slot));
  endtask

  // Three loads of one slot behind a stalled instruction. A, C and E take slot 0, B and D slot 1,
  // and an older instruction that is no load of the unit holds the ROB head. E's second page
  // faults. The ROB moves on only once every burst is back and E's elements before the fault are
  // written, so E's fault is recorded while A and C still wait to retire in the same slot.
  task automatic faults_in_one_slot();
    vlu_load loads[5];
    string names[5];
    longint unsigned page;
    int start;
    int stall_tag;
    int index;
    int waited;
    int done_in_stall;

    wait_quiet();
    wait_returns();
    names = '{"A", "B", "C", "D", "E"};
    page = (CASE_REGION + 64'h90_0000) >> 12;
    page_table.set_fault(page + 5, CAUSE_PAGE);
    dispatch_gap_max = 0;
    oldest_delay_max = 3;
    lead_into_slot(0, (page + 8) << 12);
    replay_dropped = 1'b0;

    stall_tag = take_tag();
    oldest_stall_tag = stall_tag;
    retire_held = 1'b1;
    start = beat_log.size();
    for (int i = 0; i < 4; i++) begin
      loads[i] = maker.unit_load(3, ((page + longint'(i)) << 12) + 64'h80, 8,
                                 $sformatf("%s, one line behind a stalled instruction", names[i]));
      queue_load(loads[i]);
    end
    loads[4] = maker.unit_load(3, ((page + 5) << 12) - 3 * 8, 8, "E, page fault at element 3 behind a stalled instruction");
    queue_load(loads[4]);

    wait_dispatched();
    wait_bursts(start, 5);
    waited = 0;
    while ((line_queue.size() > 0 || loads[4].last_element < 2) && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(40);

    for (int i = 0; i < 5; i++) begin
      index = search.find_burst(loads[i].base >> 6, start);
      if (index < 0) begin
        test_fail($sformatf("faults in one slot: %s sent no burst while the ROB head was stalled", loads[i].describe()));
      end else if (beat_log[index].slot != i % 2) begin
        test_fail($sformatf("faults in one slot: %s went to slot %0d, expected slot %0d", loads[i].describe(),
                            beat_log[index].slot, i % 2));
      end
    end
    index = search.find_xlat(page + 5, start);
    if (index < 0 || beat_log[index].xlat_slot != 0) begin
      test_fail("faults in one slot: E's faulting page was not asked for on slot 0");
    end
    done_in_stall = 0;
    for (int i = 0; i < 4; i++) begin
      if (loads[i].state == LOAD_DONE) begin
        done_in_stall++;
      end
    end
    if (loads[4].reports_taken != 0) begin
      model_fail($sformatf("%s: report taken while the ROB head was another instruction", loads[4].describe()));
    end

    oldest_stall_tag = -1;
    retire_held = 1'b0;
    give_tag(stall_tag);
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      if (loads[i].state != LOAD_RETIRED) begin
        model_fail($sformatf("faults in one slot: %s did not retire after its DONE", loads[i].describe()));
      end
    end
    if (loads[4].reports_taken != 1 || loads[4].state != LOAD_DROPPED) begin
      model_fail($sformatf("faults in one slot: %s gave %0d report(s), expected its FAULT alone", loads[4].describe(),
                           loads[4].reports_taken));
    end
    $display("CASE faults in one slot: A, C and E in slot 0, %0d of 4 DONE during the stall, FAULT of E at element %0d",
             done_in_stall, loads[4].fault_element);
    replay_dropped = 1'b1;
  endtask

  // Reuse of an empty load's table entry. Load A writes no element-map entry (vl 0 in the first
  // round, masked with every v0 bit clear in the second) and leads fifteen loads of one page each,
  // so that the sixteen hold every load number of both slots. An older instruction holds the ROB
  // head until all sixteen have given DONE, then they retire in order, and B, waiting at dispatch,
  // takes the slot and load number that A frees. B's DONE must follow its last element's write.
  task automatic empty_entry_reuse();
    vlu_load loads[16];
    vlu_load load_b;
    longint unsigned base;
    int start;
    int stall_tag;
    int waited;
    int done_count;
    int index;
    int retire_cycle;
    int dispatch_cycle;
    int last_active;
    string variant;

    dispatch_gap_max = 0;
    stream_gap_percent = 0;
    ready_low_percent = 0;
    retire_delay_max = 0;
    oldest_delay_max = 0;
    line_shuffle = 1'b0;
    xlat_shuffle = 1'b0;
    line_extra_max = 0;
    xlat_extra_max = 0;

    for (int round = 0; round < 2; round++) begin
      base = CASE_REGION + 64'hF0_0000 + longint'(round) * 64'h4_0000;
      wait_quiet();
      wait_returns();
      lead_into_slot(0, base + 64'h2_0000);
      maker.vd_cursor = 0;

      // Sixteen loads behind a stalled instruction, B waiting at dispatch
      stall_tag = take_tag();
      oldest_stall_tag = stall_tag;
      retire_held = 1'b1;
      start = beat_log.size();
      if (round == 0) begin
        variant = "vl 0";
        loads[0] = maker.unit_load(3, base, 0, "A, vl 0 ahead of fifteen loads");
      end else begin
        variant = "no v0 bit set";
        loads[0] = maker.unit_load(2, base, 8, "A, every element masked off, ahead of fifteen loads");
        maker.set_mask(loads[0], MASK_NONE);
        loads[0].v0 = '0;
      end
      queue_load(loads[0]);
      for (int i = 1; i < 16; i++) begin
        loads[i] = maker.unit_load(3, base + longint'(i) * 64'h1000, 16, "one page behind A");
        queue_load(loads[i]);
      end
      load_b = maker.unit_load(3, base + 64'h1_0000, 16, "B, in the entry that A frees");
      queue_load(load_b);

      done_count = 0;
      waited = 0;
      while (done_count < 16 && waited < 1000) begin
        @(negedge clk);
        waited++;
        done_count = 0;
        foreach (loads[i]) begin
          if (loads[i].state == LOAD_DONE) begin
            done_count++;
          end
        end
      end
      wait_cycles(20);
      if (done_count < 16) begin
        test_fail($sformatf("empty entry reuse, round %0d: %0d of 16 loads gave DONE behind the stalled instruction",
                            round, done_count));
      end
      if (load_b.state != LOAD_WAITING) begin
        model_fail($sformatf("%s: taken while sixteen unretired loads held every load number", load_b.describe()));
      end
      for (int i = 1; i < 16; i++) begin
        index = search.find_burst(loads[i].base >> 6, start);
        if (index < 0 || beat_log[index].slot != i % 2) begin
          test_fail($sformatf("empty entry reuse, round %0d: %s not on slot %0d, so the slots did not alternate",
                              round, loads[i].describe(), i % 2));
          break;
        end
      end

      // Retire in order, B dispatched into A's entry
      oldest_stall_tag = -1;
      retire_held = 1'b0;
      give_tag(stall_tag);
      retire_cycle = -1;
      dispatch_cycle = -1;
      waited = 0;
      while ((load_b.state == LOAD_WAITING || load_b.state == LOAD_LIVE) && waited < 1000) begin
        @(negedge clk);
        waited++;
        if (retire_cycle < 0 && loads[0].state == LOAD_RETIRED) begin
          retire_cycle = cycle;
        end
        if (dispatch_cycle < 0 && load_b.state != LOAD_WAITING) begin
          dispatch_cycle = cycle;
        end
      end

      // Read as: by the edge that takes B's DONE, its last active element has been written.
      last_active = -1;
      for (int k = 0; k < load_b.written_limit(); k++) begin
        if (load_b.active[k]) begin
          last_active = k;
        end
      end
      if (load_b.state != LOAD_DONE && load_b.state != LOAD_RETIRED) begin
        model_fail($sformatf("%s: no DONE within 1000 cycles of the retires", load_b.describe()));
      end else if (load_b.last_element < last_active) begin
        model_fail($sformatf("%s: DONE at cycle %0d, %0d cycle(s) after its dispatch, with element %0d of %0d written last",
                             load_b.describe(), load_b.done_cycle, load_b.done_cycle - dispatch_cycle,
                             load_b.last_element, last_active));
      end

      wait_quiet();
      index = search.find_burst(load_b.base >> 6, start);
      if (index < 0) begin
        model_fail($sformatf("%s: no burst sent", load_b.describe()));
      end else if (beat_log[index].slot != 0) begin
        test_fail($sformatf("empty entry reuse, round %0d: B took slot %0d, not slot 0 that A left", round,
                            beat_log[index].slot));
      end
      foreach (loads[i]) begin
        if (loads[i].state != LOAD_RETIRED) begin
          model_fail($sformatf("empty entry reuse: %s did not retire", loads[i].describe()));
        end
      end
      $display("CASE empty entry reuse, round %0d (%s): 16 loads DONE in the stall, A retired at cycle %0d, B dispatched at cycle %0d, B's DONE at cycle %0d",
               round, variant, retire_cycle, dispatch_cycle, load_b.done_cycle);
    end
  endtask

  // Translation response of a flushed load. Load A asks for page P and is flushed in the next
  // cycle, with P's response held, and a load of vl 0 in the other slot sends B to A's slot after
  // the flush. B asks for page Q, and P's response returns before Q's. In the first round P is
  // unmapped and Q mapped, in the second P is mapped and Q faults, so that B's split-list entry
  // must take only its own response.
  task automatic flushed_translation_response();
    vlu_load load_a;
    vlu_load load_b;
    longint unsigned page;
    longint unsigned page_p;
    longint unsigned page_q;
    int start;
    int waited;
    int seen_flush;
    int index_a;
    int index_b;
    bit delivered;

    for (int round = 0; round < 2; round++) begin
      page = (CASE_REGION + 64'hA0_0000 + longint'(round) * 64'h1_0000) >> 12;
      page_p = page;
      page_q = page + 1;
      if (round == 0) begin
        page_table.set_fault(page_p, CAUSE_PAGE);
      end else begin
        page_table.set_fault(page_q, CAUSE_ACCESS);
      end
      wait_quiet();
      wait_returns();
      dispatch_gap_max = 0;
      lead_into_slot(0, (page + 4) << 12);
      replay_dropped = 1'b0;

      xlat_held_vpn[page_p] = 1'b1;
      xlat_held_vpn[page_q] = 1'b1;
      seen_flush = flush_seen_cycle;
      flush_at_xlat_vpn = longint'(page_p);
      start = beat_log.size();
      load_a = maker.unit_load(3, (page_p << 12) + 64'h100, 8, "A, flushed in the cycle after its translation request");
      queue_load(load_a);
      queue_load(maker.unit_load(3, (page + 2) << 12, 0, "vl 0 in the other slot"));
      waited = 0;
      while (flush_seen_cycle == seen_flush && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      index_a = search.find_xlat(page_p, start);
      if (index_a < 0 || flush_seen_cycle != beat_log[index_a].cycle + 1) begin
        test_fail($sformatf("flushed translation response, round %0d: no flush in the cycle after A's translation request", round));
        flush_at_xlat_vpn = -1;
        xlat_held_vpn.delete();
        replay_dropped = 1'b1;
        continue;
      end

      load_b = maker.unit_load(3, (page_q << 12) + 64'h40, 8,
                               round == 0 ? "B, its request sent before the flushed load's fault response"
                                          : "B, faulting page asked for before the flushed load's good response");
      queue_load(load_b);
      waited = 0;
      while (search.find_xlat(page_q, start) < 0 && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      index_b = search.find_xlat(page_q, start);
      if (index_b < 0) begin
        test_fail($sformatf("flushed translation response, round %0d: B sent no translation request", round));
      end else if (beat_log[index_b].xlat_slot != beat_log[index_a].xlat_slot) begin
        test_fail($sformatf("flushed translation response, round %0d: B took slot %0d, A had slot %0d", round,
                            beat_log[index_b].xlat_slot, beat_log[index_a].xlat_slot));
      end

      // P's response, then Q's two cycles later
      wait_cycles(2);
      xlat_held_vpn.delete(page_p);
      delivered = 1'b0;
      waited = 0;
      while (!delivered && waited < 100) begin
        @(negedge clk);
        waited++;
        delivered = 1'b1;
        foreach (xlat_queue[i]) begin
          if (xlat_queue[i].vpn == page_p) begin
            delivered = 1'b0;
          end
        end
      end
      wait_cycles(2);
      xlat_held_vpn.delete(page_q);
      wait_quiet();
      wait_returns();

      if (round == 0 && load_b.state != LOAD_RETIRED) begin
        model_fail($sformatf("%s: did not complete after the flushed load's fault response", load_b.describe()));
      end
      if (round == 1 && (load_b.reports_taken != 1 || load_b.state != LOAD_DROPPED)) begin
        model_fail($sformatf("%s: gave %0d report(s), expected its FAULT alone", load_b.describe(), load_b.reports_taken));
      end
      if (round == 1 && search.bursts_in_page(page_q, start) != 0) begin
        model_fail($sformatf("%s: %0d burst(s) to its faulting page 0x%09h", load_b.describe(),
                             search.bursts_in_page(page_q, start), page_q));
      end
      if (index_b >= 0) begin
        $display("CASE flushed translation response, round %0d: A on split-list entry %0d, B on entry %0d of slot %0d",
                 round, beat_log[index_a].xlat_entry, beat_log[index_b].xlat_entry, beat_log[index_b].xlat_slot);
      end
      replay_dropped = 1'b1;
    end
  endtask

  // Split list behind a flushed response. Load A asks for unmapped page P in slot 0 and is flushed
  // in the next cycle with P's response held, so P's split-list entry stays allocated and is the
  // oldest of the ring. B then walks 80 pages by a stride of 4 KiB in the same slot. Its records
  // close behind P's entry and cannot retire, so B may take at most the other 63 entries before
  // forming holds. Once P's response is back, B runs to its DONE. C faults on a page whose response
  // carries xlat_device. DEVICE_PAGES must then have grown by B's six device pages alone.
  localparam int BEHIND_PAGES = 80;

  task automatic split_list_behind_flushed_response();
    vlu_load load_b;
    vlu_load load_c;
    longint unsigned page_p;
    longint unsigned first_b;
    longint unsigned page_c;
    logic [31:0] data;
    int device_b[$];
    int device_before;
    int start;
    int seen_flush;
    int index_a;
    int waited;
    int taken;
    int stalled;
    int held_requests;

    page_p = (CASE_REGION + 64'hD0_0000) >> 12;
    first_b = page_p + 16;
    page_c = page_p + 8;
    page_table.set_fault(page_p, CAUSE_PAGE);
    device_b = '{2, 31, 62, 63, 64, 79};
    foreach (device_b[i]) begin
      page_table.set_device(first_b + longint'(device_b[i]));
    end
    page_table.set_faulting_device(page_c, CAUSE_ACCESS);
    dispatch_gap_max = 0;
    xlat_extra_max = 0;
    wait_quiet();
    wait_returns();
    lead_into_slot(0, (page_p + 4) << 12);
    replay_dropped = 1'b0;

    // Counter at rest
    repeat (25) @(posedge hclk);
    ahb_read(REG_DEVICE_PAGES, data);
    device_before = int'(data[15:0]);

    // A flushed with P's response held
    xlat_held_vpn[page_p] = 1'b1;
    seen_flush = flush_seen_cycle;
    flush_at_xlat_vpn = longint'(page_p);
    start = beat_log.size();
    queue_load(maker.unit_load(3, (page_p << 12) + 64'h80, 8, "A, flushed with its unmapped page's response held"));
    queue_load(maker.unit_load(3, (page_p + 2) << 12, 0, "vl 0 in the other slot"));
    waited = 0;
    while (flush_seen_cycle == seen_flush && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    index_a = search.find_xlat(page_p, start);
    if (index_a < 0 || beat_log[index_a].xlat_slot != 0 || flush_seen_cycle != beat_log[index_a].cycle + 1) begin
      test_fail("split list behind a flushed response: A's request on slot 0 was not followed by a flush in the next cycle");
    end

    // B fills the rest of the ring
    load_b = maker.strided_load(3, (first_b << 12) + 64'h40, 4096, BEHIND_PAGES, "B, 80 pages behind a flushed response");
    queue_load(load_b);
    wait_dispatched();
    taken = 0;
    stalled = 0;
    waited = 0;
    while (stalled < 60 && waited < 2000) begin
      @(negedge clk);
      waited++;
      held_requests = 0;
      for (int i = start; i < beat_log.size(); i++) begin
        if (beat_log[i].xlat && beat_log[i].vpn - first_b < longint'(BEHIND_PAGES)) begin
          held_requests++;
        end
      end
      if (held_requests == taken) begin
        stalled++;
      end else begin
        taken = held_requests;
        stalled = 0;
      end
    end
    for (int i = start; i < beat_log.size(); i++) begin
      if (beat_log[i].xlat && beat_log[i].vpn - first_b < longint'(BEHIND_PAGES) && beat_log[i].xlat_slot != 0) begin
        test_fail($sformatf("split list behind a flushed response: B asked for page 0x%09h on slot %0d, expected slot 0",
                            beat_log[i].vpn, beat_log[i].xlat_slot));
        break;
      end
    end
    if (taken > 63) begin
      model_fail($sformatf("split list behind a flushed response: B took %0d split-list entries while P's response was out, but only 63 are free",
                           taken));
    end else if (taken == 0) begin
      test_fail("split list behind a flushed response: B sent no translation request");
    end

    // P's response returns and B completes
    xlat_held_vpn.delete(page_p);
    wait_quiet();
    wait_returns();
    if (load_b.state != LOAD_RETIRED) begin
      model_fail($sformatf("%s: did not complete once the flushed response was back", load_b.describe()));
    end
    if (search.xlat_requests_for(first_b, start) != 1 || search.xlat_requests_for(first_b + BEHIND_PAGES - 1, start) != 1) begin
      model_fail($sformatf("%s: its first and last pages were not each asked for once", load_b.describe()));
    end

    // C's faulting page answered as device
    load_c = maker.unit_load(3, (page_c << 12) + 64'h200, 8, "C, faulting page answered as device");
    queue_load(load_c);
    wait_quiet();
    wait_returns();
    if (load_c.reports_taken != 1 || load_c.state != LOAD_DROPPED) begin
      model_fail($sformatf("%s: gave %0d report(s), expected its FAULT alone", load_c.describe(), load_c.reports_taken));
    end

    repeat (25) @(posedge hclk);
    ahb_expect(REG_DEVICE_PAGES, 32'hFFFF, 32'((device_before + device_b.size()) % 65536),
               "DEVICE_PAGES after B's six device pages and C's faulting one");
    $display("CASE split list behind a flushed response: B took %0d split-list entries while P's response was out, DEVICE_PAGES %0d to %0d",
             taken, device_before, device_before + device_b.size());
    replay_dropped = 1'b1;
  endtask

  // Core reset with old traffic. After a clean start, a load in each slot has its first burst out
  // and its second page's translation out, all held in the L2 and TLB. Half of the lines and one
  // response return during the core reset and the rest after it, the responses with a fault. A new
  // load crossing a page is offered from the first cycle after the release, so its first burst and
  // its two split-list entries are the old ones of its slot.
  task automatic core_reset_with_old_traffic();
    vlu_load fresh;
    longint unsigned base;
    int start;
    int waited;
    int released_at;
    int index;

    wait_quiet();
    wait_returns();
    replay_dropped = 1'b0;
    dispatch_gap_max = 0;
    line_extra_min = 0;
    line_extra_max = 0;
    xlat_extra_max = 0;
    base = CASE_REGION + 64'hB0_0000;

    // Both rings start afresh
    @(negedge clk);
    assert_core_reset();
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    while (!core_active) begin
      @(negedge clk);
    end
    wait_cycles(8);

    // Old traffic
    hold_lines(1'b1);
    xlat_held_vpn[(base >> 12) + 1] = 1'b1;
    xlat_held_vpn[(base >> 12) + 17] = 1'b1;
    start = beat_log.size();
    queue_load(maker.unit_load(3, base + 64'h1000 - 64'h100, 64, "old load across a page, cut by a core reset"));
    queue_load(maker.unit_load(3, base + 64'h1_1000 - 64'h100, 64, "old load across a page, cut by a core reset"));
    waited = 0;
    while ((search.bursts_since(start) < 2 || search.requests_since(start) < 4) && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    waited = 0;
    while ((!search.line_ready(0, 1) || !search.line_ready(1, 1)) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (line_queue.size() != 8 || xlat_queue.size() != 2) begin
      test_fail($sformatf("core reset with old traffic: %0d lines and %0d responses held, expected 8 and 2",
                          line_queue.size(), xlat_queue.size()));
    end
    foreach (xlat_queue[i]) begin
      xlat_queue[i].corrupt = 1'b1;
    end

    // Reset, half of the old returns during it
    @(negedge clk);
    #0.13;
    assert_core_reset();
    fresh = maker.unit_load(3, base + 64'h2_1000 - 64'h100, 64, "new load across a page, offered right after a core reset");
    queue_load(fresh);
    for (int slot = 0; slot < 2; slot++) begin
      line_held[slot][0] = 1'b0;
      line_held[slot][1] = 1'b0;
    end
    xlat_held_vpn.delete((base >> 12) + 1);
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    while (!core_active) begin
      @(negedge clk);
    end
    released_at = core_release_edge;

    // The rest after it
    wait_cycles(3);
    hold_lines(1'b0);
    xlat_held_vpn.delete();
    wait_quiet();
    wait_returns();

    // Read as: dispatch_ready rises within two register stages of the release.
    if (first_dispatch_after_release < 0 || first_dispatch_after_release > released_at + 4) begin
      test_fail($sformatf("core reset with old traffic: new load taken at cycle %0d, release edge %0d",
                          first_dispatch_after_release, released_at));
    end
    if (fresh.state != LOAD_RETIRED) begin
      model_fail($sformatf("%s: did not complete", fresh.describe()));
    end

    // Every ring pointer is back at entry 0 after a core reset.
    start = beat_log.size() - 1;
    while (start > 0 && beat_log[start].cycle > released_at) begin
      start--;
    end
    index = search.find_burst(fresh.base >> 6, start);
    if (index < 0 || beat_log[index].first != 0) begin
      model_fail($sformatf("%s: first burst not on line-ring entry 0 after the core reset", fresh.describe()));
    end
    index = search.find_xlat((fresh.base >> 12) + 1, start);
    if (index < 0 || beat_log[index].xlat_entry != 1) begin
      model_fail($sformatf("%s: second page not on split-list entry 1 after the core reset", fresh.describe()));
    end
    index = search.find_xlat(fresh.base >> 12, start);
    $display("CASE core reset with old traffic: release at cycle %0d, new load taken at %0d, first credit at %0d, first beat at %0d (translation %0s)",
             released_at, first_dispatch_after_release, first_credit_after_release,
             index >= 0 ? beat_log[index].cycle : -1, index >= 0 && !beat_log[index].burst ? "only" : "with a burst");

    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h1, 32'h1, "ERROR.LINE after old lines returned past a core reset");
    ahb_write(REG_ERROR, 32'h3);
    @(negedge clk);
    error_line_state = 0;
    error_xlat_state = 0;
    replay_dropped = 1'b1;
  endtask

  // Misaligned element across two lines and two pages. Element 5 of an indexed load of 8-byte
  // elements lies at 0x1FFC to 0x2003, the other elements in the first two lines of page 1, so
  // that neither the line at 0x1FC0 nor page 2 is asked for by any element.
  task automatic misaligned_element();
    vlu_load load;
    int start;
    int requests;
    string label;

    for (int variant = 0; variant < 4; variant++) begin
      case (variant)
        0: label = "misaligned element 5 across two lines and two pages";
        1: label = "misaligned element 5 across two pages, fof on an indexed load";
        2: label = "fof, first active element misaligned across two pages";
        default: label = "misaligned element 5 across two pages, masked off";
      endcase
      if (variant == 2) begin
        // Fault-only-first is taken only with unit-stride, where every element shares the base's
        // alignment, so the elements before the misaligned one are masked off here.
        load = maker.unit_load(3, 64'h1FFC - 5 * 8, 16, label);
        load.fof = 1'b1;
        maker.set_mask_range(load, 5, 16);
      end else begin
        load = maker.indexed_load(3, 1, 64'h1000, 16, label);
        for (int k = 0; k < 16; k++) begin
          load.index_value[k] = k == 5 ? 64'hFFC : longint'(k * 8);
        end
        load.fof = variant == 1;
        if (variant == 3) begin
          maker.set_mask(load, MASK_ALL);
          load.v0[5] = 1'b0;
        end
      end
      wait_quiet();
      wait_returns();
      start = beat_log.size();
      run_alone(load, 1'b1);
      requests = search.bursts_holding(64'h1FC0 >> 6, start) + search.xlat_requests_for(2, start) +
                 search.bursts_in_page(2, start);
      if (requests != 0) begin
        model_fail($sformatf("%s: %0d request(s) for the line at 0x1FC0 or page 2, which only the misaligned element covers",
                             load.describe(), requests));
      end
      if (load.state != LOAD_RETIRED && !(load.state == LOAD_DROPPED && load.reports_taken == 1)) begin
        model_fail($sformatf("%s: did not end with its reports", load.describe()));
      end
    end
    $display("CASE misaligned element: FAULT, FAULT with fof ignored, TRIM and DONE");
  endtask

  // Device page before an unmapped page. A fault-only-first load of 32 8-byte elements from
  // 0x1F80 has elements 0 to 15 in device page 1 and 16 to 31 in unmapped page 2. The base
  // revision reads device pages like any other, so it trims vl to 16.
  task automatic device_before_unmapped();
    vlu_load load;
    longint unsigned base;
`ifdef VLU_RESPIN
    int from;
    int start;
    int stall_tag;
`endif

    base = 64'h1F80;
    if (((base + 15 * 8) >> 12) != 1 || ((base + 16 * 8) >> 12) != 2) begin
      test_fail("device before an unmapped page: elements 0 to 15 are not all in page 1");
    end
    page_table.set_device(1);
    page_table.set_fault(2, CAUSE_PAGE);
    wait_quiet();
    wait_returns();
    device_line_reads.delete();
    load = maker.unit_load(3, base, 32, "fof, device page before an unmapped page");
    load.fof = 1'b1;
`ifdef VLU_RESPIN
    // The device page waits while an older instruction holds the ROB head.
    from = device_log.size();
    start = beat_log.size();
    stall_rob_head(stall_tag);
    queue_load(load);
    wait_dispatched();
    wait_cycles(60);
    if (search.find_xlat(1, start) < 0 || search.find_xlat(2, start) < 0) begin
      test_fail("device before an unmapped page: pages 1 and 2 were not both asked for during the stall");
    end
    if (search.bursts_in_page(1, start) != 0) begin
      model_fail($sformatf("%s: burst to its device page while an older instruction held the ROB head", load.describe()));
    end
    release_rob_head(stall_tag);
    wait_quiet();
    expect_device_lines(load, from);
`else
    run_alone(load, 1'b0);
`endif
    if (load.state != LOAD_RETIRED || load.report_kind[0] != REPORT_TRIM || load.report_element[0] != 16) begin
      model_fail($sformatf("%s: did not end with TRIM to 16 and DONE", load.describe()));
    end
    for (longint unsigned line = base >> 6; line < (base >> 6) + 2; line++) begin
      if (!device_line_reads.exists(line)) begin
        model_fail($sformatf("%s: device line 0x%011h never read", load.describe(), line));
      end
    end
    foreach (device_line_reads[line]) begin
      if (device_line_reads[line] != 1) begin
        model_fail($sformatf("%s: device line 0x%011h read %0d times", load.describe(), line, device_line_reads[line]));
      end
    end
    $display("CASE device page before an unmapped page: %0d device line(s) read", device_line_reads.size());
  endtask

`ifdef VLU_RESPIN
  // RESPIN CASES

  localparam longint unsigned DEVICE_REGION = 64'h0000_C0D0_0000;

  // An older instruction that is no load of the unit holds the ROB head, and nothing retires.
  task automatic stall_rob_head(output int tag);
    tag = take_tag();
    oldest_stall_tag = tag;
    retire_held = 1'b1;
  endtask

  task automatic release_rob_head(int tag);
    oldest_stall_tag = -1;
    retire_held = 1'b0;
    give_tag(tag);
  endtask

  // Read as: since the given point of the device log, every device line under the load's elements
  // below its written limit was read exactly once, and no other device line was read.
  task automatic expect_device_lines(vlu_load load, int from);
    int reads [longint unsigned];
    longint unsigned line_address;

    for (int k = 0; k < load.written_limit(); k++) begin
      if (load.active[k] && !load.misaligned(k) && page_table.is_device(load.address[k] >> 12)) begin
        reads[load.address[k] >> 6] = 0;
      end
    end
    for (int i = from; i < device_log.size(); i++) begin
      line_address = device_log[i].line_address;
      if (device_log[i].serial != load.serial || !reads.exists(line_address)) begin
        model_fail($sformatf("%s: device line 0x%011h read at cycle %0d, which none of its elements below %0d needs",
                             load.describe(), line_address, device_log[i].cycle, load.written_limit()));
      end else begin
        reads[line_address]++;
      end
    end
    foreach (reads[line]) begin
      if (reads[line] != 1) begin
        model_fail($sformatf("%s: device line 0x%011h read %0d times, expected once", load.describe(), line, reads[line]));
      end
    end
  endtask

  function automatic int first_device_read(int serial, int from);
    for (int i = from; i < device_log.size(); i++) begin
      if (device_log[i].serial == serial) begin
        return device_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // One device page. The load waits behind an older instruction at the ROB head with its page
  // translated, and its burst leaves only once the load is the oldest.
  task automatic device_page_held();
    vlu_load load;
    longint unsigned page;
    int stall_tag;
    int start;
    int from;
    int waited;

    page = DEVICE_REGION >> 12;
    page_table.set_device(page);
    wait_quiet();
    wait_returns();
    from = device_log.size();
    start = beat_log.size();
    stall_rob_head(stall_tag);
    load = maker.unit_load(3, (page << 12) + 64'h200, 128, "one device page behind an older instruction");
    queue_load(load);
    wait_dispatched();
    waited = 0;
    while ((search.find_xlat(page, start) < 0 || xlat_queue.size() > 0) && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(60);
    if (search.find_xlat(page, start) < 0) begin
      test_fail("one device page: the page was not asked for during the stall");
    end
    if (search.bursts_in_page(page, start) != 0) begin
      model_fail($sformatf("%s: burst to its device page while an older instruction held the ROB head", load.describe()));
    end
    release_rob_head(stall_tag);
    wait_quiet();
    if (load.state != LOAD_RETIRED) begin
      model_fail($sformatf("%s: did not complete", load.describe()));
    end
    expect_device_lines(load, from);
    $display("CASE one device page: translated during the stall, %0d device line(s) read from cycle %0d",
             device_log.size() - from, first_device_read(load.serial, from));
  endtask

  // A stride of 4 KiB into device pages. Four ordinary pages come first, then twelve device pages,
  // with an older instruction at the ROB head. Exactly the four ordinary bursts leave during the
  // stall, and every device line is read once after it.
  task automatic device_page_stride();
    vlu_load load;
    vlu_load other;
    longint unsigned page;
    int stall_tag;
    int start;
    int from;
    int waited;
    int sent;

    page = (DEVICE_REGION + 64'h10_0000) >> 12;
    for (int i = 4; i < 16; i++) begin
      page_table.set_device(page + longint'(i));
    end
    wait_quiet();
    wait_returns();
    from = device_log.size();
    start = beat_log.size();
    stall_rob_head(stall_tag);
    load = maker.strided_load(3, (page << 12) + 64'h40, 4096, 16, "stride 4 KiB, twelve device pages after four ordinary ones");
    other = maker.unit_load(2, (page + 20) << 12, 64, "ordinary load behind the strided one");
    queue_load(load);
    queue_load(other);
    wait_dispatched();
    waited = 0;
    while (search.bursts_since(start) < 4 && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(60);
    for (int i = 0; i < 16; i++) begin
      sent = search.bursts_in_page(page + longint'(i), start);
      if (sent != (i < 4 ? 1 : 0)) begin
        model_fail($sformatf("%s: %0d burst(s) to %s page %0d while an older instruction held the ROB head, expected %0d",
                             load.describe(), sent, i < 4 ? "ordinary" : "device", i, i < 4 ? 1 : 0));
      end
    end
    $display("CASE stride 4 KiB into device pages: the load behind it is %0s during the stall",
             other.state == LOAD_DONE ? "done" : "not done");
    release_rob_head(stall_tag);
    wait_quiet();
    if (load.state != LOAD_RETIRED || other.state != LOAD_RETIRED) begin
      model_fail($sformatf("%s: it or the load behind it did not complete", load.describe()));
    end
    expect_device_lines(load, from);
    $display("CASE stride 4 KiB into device pages: %0d device line(s) read, from cycle %0d",
             device_log.size() - from, first_device_read(load.serial, from));
  endtask

  // A fault before a device page. The load is the oldest at once, so only its recorded fault holds
  // the device burst. Returns are held for 60 cycles, so that the device run waits at the head of
  // its queue while the load is the oldest, and the load then raises its FAULT and is flushed.
  task automatic fault_before_device();
    vlu_load load;
    longint unsigned page;
    int start;
    int from;
    int saved_delay;
    int bursts;

    saved_delay = oldest_delay_max;
    oldest_delay_max = 0;
    for (int variant = 0; variant < 3; variant++) begin
      page = (DEVICE_REGION + 64'h20_0000 + longint'(variant) * 64'h1_0000) >> 12;
      for (int i = 2; i < 6; i++) begin
        page_table.set_device(page + longint'(i));
      end
      case (variant)
        0: begin
          page_table.set_fault(page + 1, CAUSE_PAGE);
          load = maker.strided_load(3, (page << 12) + 64'h80, 4096, 6, "page fault at element 1 before four device pages");
        end
        1: begin
          load = maker.indexed_load(3, 1, page << 12, 8, "misaligned element 1 before a device page");
          for (int k = 0; k < 8; k++) begin
            load.index_value[k] = k == 0 ? 64'h0 : (k == 1 ? 64'h104 : 64'h2000 + longint'(k) * 8);
          end
        end
        default: begin
          page_table.set_fault(page + 1, CAUSE_ACCESS);
          load = maker.unit_load(3, ((page + 2) << 12) - 16, 32, "fof, access fault at element 0 before a device page");
          load.fof = 1'b1;
        end
      endcase
      wait_quiet();
      wait_returns();
      from = device_log.size();
      start = beat_log.size();
      lines_gated = 1'b1;
      queue_load(load);
      wait_dispatched();
      wait_cycles(60);
      lines_gated = 1'b0;
      wait_quiet();
      bursts = 0;
      for (int i = 2; i < 6; i++) begin
        bursts += search.bursts_in_page(page + longint'(i), start);
      end
      if (bursts != 0) begin
        model_fail($sformatf("%s: %0d burst(s) to its device pages", load.describe(), bursts));
      end
      if (load.reports_taken != 1 || load.state != LOAD_DROPPED || load.report_kind[0] != REPORT_FAULT) begin
        model_fail($sformatf("%s: did not end with its FAULT", load.describe()));
      end
      expect_device_lines(load, from);
    end
    oldest_delay_max = saved_delay;
    $display("CASE fault before a device page: page fault, misaligned element and fof, no device line read");
  endtask

  // A device page behind a fault-only-first cut. Load A trims at an unmapped page whose response is
  // held, and load B waits behind it in the same slot with its device page translated. Once the
  // response comes, A's marker cuts A and B's run leads the queue, but B's burst must still wait
  // until A has retired.
  task automatic device_after_cut();
    vlu_load cut_load;
    vlu_load device_load;
    longint unsigned page;
    int start;
    int from;
    int waited;
    int saved_gap;
    int saved_delay;
    int cut_index;
    int device_index;
    int first_read;

    page = (DEVICE_REGION + 64'h40_0000) >> 12;
    page_table.set_fault(page + 1, CAUSE_PAGE);
    page_table.set_device(page + 4);
    wait_quiet();
    wait_returns();
    saved_gap = dispatch_gap_max;
    saved_delay = oldest_delay_max;
    dispatch_gap_max = 0;
    oldest_delay_max = 0;
    from = device_log.size();
    start = beat_log.size();
    xlat_held_vpn[page + 1] = 1'b1;
    cut_load = maker.unit_load(3, ((page + 1) << 12) - 32, 16, "A, fof trimmed at an unmapped page whose response is held");
    cut_load.fof = 1'b1;
    device_load = maker.unit_load(3, (page + 4) << 12, 8, "B, device page behind A in its slot");
    queue_load(cut_load);
    queue_load(maker.unit_load(3, (page + 2) << 12, 0, "vl 0 in the other slot"));
    queue_load(device_load);
    wait_dispatched();
    waited = 0;
    while ((search.find_xlat(page + 4, start) < 0 || xlat_queue.size() > 1) && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(10);
    cut_index = search.find_xlat(page + 1, start);
    device_index = search.find_xlat(page + 4, start);
    if (cut_index < 0 || device_index < 0 || beat_log[cut_index].xlat_slot != beat_log[device_index].xlat_slot) begin
      test_fail("device page behind a cut: B did not follow A in its slot");
    end
    xlat_held_vpn.delete(page + 1);
    wait_quiet();
    dispatch_gap_max = saved_gap;
    oldest_delay_max = saved_delay;
    if (cut_load.state != LOAD_RETIRED || device_load.state != LOAD_RETIRED) begin
      model_fail($sformatf("%s: it or the device-page load behind it did not complete", cut_load.describe()));
    end
    first_read = first_device_read(device_load.serial, from);
    if (first_read >= 0 && first_read <= cut_load.done_cycle) begin
      model_fail($sformatf("%s: device line read at cycle %0d, before the load ahead of it gave DONE at cycle %0d",
                           device_load.describe(), first_read, cut_load.done_cycle));
    end
    expect_device_lines(device_load, from);
    $display("CASE device page behind a cut: A trimmed and gave DONE at cycle %0d, first device line read at cycle %0d",
             cut_load.done_cycle, first_read);
  endtask

  // An indexed load ahead of a device-page load in the other slot. The indexed load's 32 index
  // beats come slowly, and the strided load behind it starts in a device page, so that its burst
  // waits until the indexed load has retired. Both must finish.
  task automatic indexed_ahead_of_device();
    vlu_load indexed;
    vlu_load strided;
    longint unsigned page;
    int from;
    int saved_gap;
    int saved_stream;
    int first_read;

    page = (DEVICE_REGION + 64'h30_0000) >> 12;
    page_table.set_device(page + 8);
    wait_quiet();
    wait_returns();
    saved_gap = dispatch_gap_max;
    saved_stream = stream_gap_percent;
    dispatch_gap_max = 0;
    stream_gap_percent = 75;
    from = device_log.size();
    indexed = maker.indexed_load(3, 3, page << 12, 128, "indexed, 32 slow index beats");
    for (int k = 0; k < 128; k++) begin
      indexed.index_value[k] = longint'((k % 8) * 4096 + (k / 8) * 64);
    end
    strided = maker.strided_load(3, (page + 8) << 12, 64, 32, "strided from a device page, behind the indexed load");
    queue_load(indexed);
    queue_load(strided);
    wait_quiet();
    dispatch_gap_max = saved_gap;
    stream_gap_percent = saved_stream;
    if (indexed.state != LOAD_RETIRED || strided.state != LOAD_RETIRED) begin
      model_fail($sformatf("%s: it or the device-page load behind it did not complete", indexed.describe()));
    end
    first_read = first_device_read(strided.serial, from);
    if (first_read >= 0 && first_read <= indexed.done_cycle) begin
      model_fail($sformatf("%s: device line read at cycle %0d, before the indexed load ahead of it gave DONE at cycle %0d",
                           strided.describe(), first_read, indexed.done_cycle));
    end
    expect_device_lines(strided, from);
    $display("CASE indexed load ahead of a device-page load: DONE at cycle %0d, first device line read at cycle %0d",
             indexed.done_cycle, first_read);
  endtask

  // A full fault ring. One ordinary page, then 39 unmapped pages by a stride of 4 KiB, with every
  // return held, so that no marker leaves and the slot's fault ring fills. FQ_FULL stays set until
  // a 1 is written to it.
  task automatic fault_ring_full();
    vlu_load load;
    longint unsigned page;
    int start;
    int waited;

    page = (REGISTER_REGION + 64'h10_0000) >> 12;
    for (int i = 1; i < 40; i++) begin
      page_table.set_fault(page + longint'(i), CAUSE_PAGE);
    end
    wait_quiet();
    wait_returns();
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h0, "ERROR before a fault ring fills");

    lines_gated = 1'b1;
    start = beat_log.size();
    load = maker.strided_load(3, (page << 12) + 64'h80, 4096, 40, "39 unmapped pages behind a held line");
    queue_load(load);
    wait_dispatched();
    waited = 0;
    while ((search.requests_since(start) < 40 || xlat_queue.size() > 0) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h4, "ERROR with a full fault ring");
    error_full_state = 1;

    lines_gated = 1'b0;
    wait_quiet();
    wait_returns();
    if (load.reports_taken != 1 || load.state != LOAD_DROPPED) begin
      model_fail($sformatf("%s: did not end with its FAULT", load.describe()));
    end
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h4, "ERROR once the full fault ring has drained");
    ahb_write(REG_ERROR, 32'h3);
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h4, "ERROR after writing 1 to LINE and XLAT");
    ahb_write(REG_ERROR, 32'h4);
    @(negedge clk);
    error_full_state = 0;
    repeat (25) @(posedge hclk);
    ahb_expect(REG_ERROR, 32'h7, 32'h0, "ERROR after writing 1 to FQ_FULL");
    $display("CASE full fault ring: FQ_FULL set with %0d translation requests out, cleared by writing 1",
             search.requests_since(start));
  endtask
`endif

  // PROGRAM

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model_state ^= longint'(seed) * 64'h0000_0001_0000_0001;
    maker = new(seed);
    for (int r = 0; r < 64; r++) begin
      for (int j = 0; j < ROW_BYTES; j++) begin
        register_file[r][8*j +: 8] = 8'(r * 7 + j * 13 + 5);
      end
    end
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 1'b0;
      tag_free_cycle[t] = -100;
      for (int slot = 0; slot < 2; slot++) begin
        line_pending[slot][t] = 1'b0;
        xlat_pending[slot][t] = 1'b0;
        line_held[slot][t] = 1'b0;
      end
    end
    offered = null;
    oldest_target = null;
    retire_target = null;
    ring_next[0] = -1;
    ring_next[1] = -1;
    $display("TEST %s seed %0d", test_name, seed);

    initial_reset();
    case (test_name)
      "unit_stride": test_unit_stride();
      "strided": test_strided();
      "indexed": test_indexed();
      "faults": test_faults();
      "reorder": test_reorder();
      "flush": test_flush();
      "credits": test_credits();
      "rings": test_rings();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      "workload": test_workload();
      default: test_fail($sformatf("unknown test '%s'", test_name));
    endcase
    final_checks();
    finish_run();
  end

endmodule
