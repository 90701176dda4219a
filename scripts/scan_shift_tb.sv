module scan_shift_tb;

  import scan_chain_pkg::*;

  // DESIGN PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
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

  assign ahb_hready = ahb_hreadyout !== 1'b0;

  vlu dut (.*);

  // CLOCKS
  // Both clocks run at the shift period. hclk lags by a quarter period, so that no edge of one
  // domain meets an edge of the other.

  localparam real PERIOD = 10.0;
  localparam int FABRIC_CHAIN = 15;
  localparam int WINDOW = 128;              // bits compared at each scan_out
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;

  initial begin
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) hclk = ~hclk;
  end

  // PATTERNS

  int longest;
  int shifts;
  bit pattern [CHAINS][];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  string first_seen [CHAINS];
  int passed = 0;
  int failed = 0;

  function automatic void make_patterns();
    longint unsigned state;
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    shifts = longest + WINDOW;
    foreach (pattern[chain]) begin
      pattern[chain] = new[shifts];
      state = 64'h9E37_79B9_7F4A_7C15 + 64'(chain) * 64'hBF58_476D_1CE4_E5B9;
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        pattern[chain][bit_index] = state[40];
      end
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
  endfunction

  function automatic void verdict(bit ok, string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  // Shift count t is the number of rising edges taken; after t edges a chain of length L shows
  // the bit that entered on edge t - L + 1, inverted once for each flop and inverter on the way.
  task automatic compare(int chain, int taken);
    int position;
    logic expected;
    position = taken - LENGTH[chain];
    if (position < 0 || position >= WINDOW) begin
      return;
    end
    expected = pattern[chain][position] ^ INVERTS[chain];
    if (scan_out[chain] !== expected) begin
      if (wrong[chain] == 0) begin
        first_wrong[chain] = taken;
        first_seen[chain] = $sformatf("%b where %b was due", scan_out[chain], expected);
      end
      wrong[chain]++;
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on falling edges, away from the flops' edge.

  task automatic shift_core();
    for (int taken = 0; taken < shifts; taken++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != FABRIC_CHAIN) begin
          compare(chain, taken);
          scan_in[chain] = pattern[chain][taken];
        end
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != FABRIC_CHAIN) begin
        compare(chain, shifts);
      end
    end
  endtask

  task automatic shift_fabric();
    for (int taken = 0; taken < shifts; taken++) begin
      @(negedge hclk);
      compare(FABRIC_CHAIN, taken);
      scan_in[FABRIC_CHAIN] = pattern[FABRIC_CHAIN][taken];
    end
    @(negedge hclk);
    compare(FABRIC_CHAIN, shifts);
  endtask

  // AHB-LITE READ

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit ended);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1 && waited < 100) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waited < 100) begin
      @(negedge hclk);
      waited++;
    end
    data = ahb_hrdata;
    ended = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
  endtask

  // LOADS
  // Each load runs alone against an L2 and TLB that answer at the latencies the unit is sized for.
  // Its element addresses, runs, pages and written bytes are worked out from its fields, and the
  // ports are held to them exactly.

  localparam int CREDITS = 4;
  localparam int CREDIT_RETURN = 3;         // cycles from a beat to its credit's return
  localparam int TLB_LATENCY = 6;
  localparam int L2_LATENCY = 20;
  localparam int LOAD_LIMIT = 400;          // cycles before a load counts as stuck
  localparam int SETTLE = 8;                // cycles watched after the retire
  localparam int MAX_ROWS = 16;

  string        load_name;
  logic [1:0]   load_kind;
  logic         load_masked;
  logic [1:0]   load_width;
  logic [1:0]   load_index_width;
  logic [47:0]  load_base;
  int           load_vl;
  logic [4:0]   load_vd;
  logic [5:0]   load_tag;
  logic [63:0]  load_index [$];
  logic [1023:0] load_v0;

  // DUE
  logic [47:0]  element_address [$];
  bit           element_active [$];
  logic [35:0]  due_pages [$];
  logic [41:0]  due_lines [$];
  int           due_line_counts [$];
  int           due_translation [$];        // translation that each burst waits for
  logic [63:0]  due_bytes [MAX_ROWS];
  int           due_rows;
  logic [255:0] stream [$];

  function automatic int width_bytes();
    return 1 << load_width;
  endfunction

  function automatic int first_row();
    return 2 * int'(load_vd);
  endfunction

  function automatic logic [7:0] memory_byte(logic [47:0] address);
    return 8'(address * 48'd29) ^ address[13:6] ^ 8'h6B;
  endfunction

  function automatic logic [511:0] memory_line(logic [47:0] address);
    logic [511:0] line;
    for (int offset = 0; offset < 64; offset++) begin
      line[8 * offset +: 8] = memory_byte(address + 48'(offset));
    end
    return line;
  endfunction

  // Whether element next continues the run that so far ends at element last
  function automatic bit joins(int last, int next);
    if (element_address[next][47:12] != element_address[last][47:12]) begin
      return 1'b0;
    end
    if (load_kind == 2'd2) begin
      return element_active[next]
             && element_address[next] == element_address[last] + 48'(width_bytes());
    end
    return 1'b1;
  endfunction

  // Unit-stride and indexed loads with aligned elements only
  function automatic void plan_load();
    int last;
    int bytes;
    int index_bytes;
    int group_bytes;
    int position;
    logic [63:0] index_mask;
    logic [255:0] beat;

    element_address.delete();
    element_active.delete();
    due_pages.delete();
    due_lines.delete();
    due_line_counts.delete();
    due_translation.delete();
    stream.delete();

    bytes = width_bytes();
    index_bytes = 1 << load_index_width;
    index_mask = load_index_width == 2'd3 ? '1 : (64'd1 << (8 * index_bytes)) - 64'd1;
    for (int k = 0; k < load_vl; k++) begin
      element_address.push_back(load_kind == 2'd2 ? load_base + 48'(load_index[k] & index_mask)
                                                  : load_base + 48'(k * bytes));
      element_active.push_back(!load_masked || load_v0[k]);
    end

    // runs and pages
    for (int k = 0; k < load_vl; k = last + 1) begin
      last = k;
      if (!element_active[k]) begin
        continue;
      end
      while (last + 1 < load_vl && joins(last, last + 1)) begin
        last++;
      end
      if (due_lines.size() == 0 || element_address[k][47:12] != due_lines[$][41:6]) begin
        due_pages.push_back(element_address[k][47:12]);
      end
      due_lines.push_back(element_address[k][47:6]);
      due_line_counts.push_back(int'(element_address[last][47:6] - element_address[k][47:6]) + 1);
      due_translation.push_back(due_pages.size() - 1);
    end

    // bytes of active elements
    due_rows = (load_vl * bytes + 63) / 64;
    foreach (due_bytes[row]) begin
      due_bytes[row] = '0;
    end
    for (int k = 0; k < load_vl; k++) begin
      for (int b = 0; b < bytes; b++) begin
        if (element_active[k]) begin
          due_bytes[(k * bytes + b) / 64][(k * bytes + b) % 64] = 1'b1;
        end
      end
    end

    // index beats, then v0
    if (load_kind == 2'd2) begin
      group_bytes = load_vl * index_bytes;
      for (int b = 0; b < (group_bytes + 31) / 32; b++) begin
        for (int i = 0; i < 32; i++) begin
          position = 32 * b + i;
          beat[8 * i +: 8] = position < group_bytes
                               ? 8'(load_index[position / index_bytes] >> (8 * (position % index_bytes)))
                               : 8'(position * 37 + 91);
        end
        stream.push_back(beat);
      end
    end
    if (load_masked) begin
      for (int m = 0; m < 4; m++) begin
        stream.push_back(load_v0[256 * m +: 256]);
      end
    end
  endfunction

  // RUN STATE
  // The ring pointers are back at entry 0 after the core reset and are taken in turn, so the ring
  // indices on the request port are due from the first load on.

  int          line_tail [2] = '{0, 0};
  int          split_tail [2] = '{0, 0};
  int          previous_slot = -1;
  int          bursts_sent = 0;
  bit          bus_written = 1'b0;       // rf_ has carried a write since the reset
  logic [587:0] bus_held;

  int          load_slot;
  int          beats;
  int          granted;
  int          translations;
  int          bursts;
  int          lines_asked;
  string       request_fault;
  int          writes;
  logic [63:0] written [MAX_ROWS];
  string       write_fault;
  int          reports;
  string       report_seen;
  int          dispatch_cycle;
  int          done_cycle;
  int          retire_cycle;
  int          last_write;
  logic        busy_at_end;

  function automatic void note_request(string text);
    if (request_fault == "") begin
      request_fault = text;
    end
  endfunction

  function automatic void note_write(string text);
    if (write_fault == "") begin
      write_fault = text;
    end
  endfunction

  function automatic void note_slot(logic slot_bit);
    if ($isunknown(slot_bit)) begin
      note_request("slot bit unknown");
    end else if (load_slot < 0) begin
      load_slot = int'(slot_bit);
      if (load_slot == previous_slot) begin
        note_request($sformatf("load taken by slot %0d, which took the previous load", load_slot));
      end
    end else if (int'(slot_bit) != load_slot) begin
      note_request("requests from both slots");
    end
  endfunction

  function automatic void check_write();
    int row;
    int offset;
    int element;
    logic [7:0] due;

    row = int'(rf_row) - first_row();
    if (rf_valid !== 1'b1 || $isunknown({rf_row, rf_tag, rf_be})) begin
      note_write($sformatf("write %b to row %0d with tag %0d and byte enables %h", rf_valid, rf_row,
                           rf_tag, rf_be));
      return;
    end
    if (rf_tag !== load_tag || row < 0 || row >= due_rows) begin
      note_write($sformatf("write to row %0d with tag %0d, where rows %0d to %0d with tag %0d were due",
                           rf_row, rf_tag, first_row(), first_row() + due_rows - 1, load_tag));
      return;
    end
    for (int b = 0; b < 64; b++) begin
      if (rf_be[b] === 1'b1) begin
        offset = 64 * row + b;
        element = offset / width_bytes();
        if (!due_bytes[row][b]) begin
          note_write($sformatf("row %0d byte %0d enabled, of %s element %0d", rf_row, b,
                               element < load_vl ? "inactive" : "no", element));
        end else begin
          due = memory_byte(element_address[element] + 48'(offset % width_bytes()));
          if (rf_data[8 * b +: 8] !== due) begin
            note_write($sformatf("row %0d byte %0d written as %h where %h was due", rf_row, b,
                                 rf_data[8 * b +: 8], due));
          end
          written[row][b] = 1'b1;
        end
      end
    end
  endfunction

  // One cycle per falling edge of clk: outputs are read there, and inputs set there are taken on
  // the next rising edge.
  task automatic run_load();
    int cycle = 0;
    int granted_before;
    int sent = 0;
    logic [6:0]  xlat_tags [$];
    int          xlat_due [$];
    int          xlat_order [$];
    bit          answered [$];
    logic [6:0]  line_tags [$];
    logic [47:0] line_addresses [$];
    int          line_due [$];
    int          credit_due [$];

    plan_load();
    load_slot = -1;
    beats = 0;
    granted = 0;
    translations = 0;
    bursts = 0;
    lines_asked = 0;
    request_fault = "";
    writes = 0;
    foreach (written[row]) begin
      written[row] = '0;
    end
    write_fault = "";
    reports = 0;
    report_seen = "none";
    dispatch_cycle = -1;
    done_cycle = -1;
    retire_cycle = -1;
    last_write = -1;
    foreach (due_pages[page]) begin
      answered.push_back(1'b0);
    end

    @(negedge clk);
    fault_ready = 1'b1;
    dispatch_valid = 1'b1;
    dispatch_kind = load_kind;
    dispatch_fof = 1'b0;
    dispatch_masked = load_masked;
    dispatch_width = load_width;
    dispatch_index_width = load_index_width;
    dispatch_base = load_base;
    dispatch_stride = '0;
    dispatch_vl = 11'(load_vl);
    dispatch_vd = load_vd;
    dispatch_tag = load_tag;
    for (int credit = 0; credit < CREDITS; credit++) begin
      credit_due.push_back(credit);
    end

    while (cycle < LOAD_LIMIT && (retire_cycle < 0 || cycle < retire_cycle + SETTLE)) begin
      granted_before = granted;
      req_credit = credit_due.size() > 0 && credit_due[0] <= cycle;
      if (req_credit) begin
        void'(credit_due.pop_front());
        granted++;
      end
      xlat_valid = 1'b0;
      line_valid = 1'b0;
      commit_retire = 1'b0;

      // dispatch
      if (dispatch_cycle >= 0 && dispatch_valid) begin
        dispatch_valid = 1'b0;
        commit_oldest_valid = 1'b1;
        commit_oldest_tag = load_tag;
      end else if (dispatch_cycle < 0 && dispatch_ready === 1'b1) begin
        dispatch_cycle = cycle;
      end

      // index and v0 beats from the cycle after the transfer, with a gap after every second beat
      index_valid = dispatch_cycle >= 0 && cycle > dispatch_cycle && sent < stream.size()
                    && (cycle - dispatch_cycle) % 3 != 0;
      if (index_valid) begin
        index_data = stream[sent];
        sent++;
      end else begin
        index_data = {8{32'hA5C3_0F69}};
      end

      // requests
      if (req_valid !== 1'b0) begin
        beats++;
        credit_due.push_back(cycle + CREDIT_RETURN);
        if (req_valid !== 1'b1 || $isunknown({req_xlat, req_burst})) begin
          note_request($sformatf("beat %0d with req_valid %b, req_xlat %b, req_burst %b", beats, req_valid,
                                 req_xlat, req_burst));
        end
        if (beats > granted_before) begin
          note_request($sformatf("beat %0d on %0d credits", beats, granted_before));
        end
        if (req_xlat === 1'b1) begin
          note_slot(req_xlat_tag[6]);
          if (translations >= due_pages.size()) begin
            note_request($sformatf("translation request %0d for page %h, where %0d were due",
                                   translations + 1, req_xlat_vpn, due_pages.size()));
          end else if (req_xlat_vpn !== due_pages[translations]) begin
            note_request($sformatf("translation request %0d for page %h where page %h was due",
                                   translations + 1, req_xlat_vpn, due_pages[translations]));
          end
          if (load_slot >= 0 && req_xlat_tag[5:0] !== 6'(split_tail[load_slot])) begin
            note_request($sformatf("translation request %0d with split-list index %0d where %0d was due",
                                   translations + 1, req_xlat_tag[5:0], split_tail[load_slot]));
          end
          if (load_slot >= 0) begin
            split_tail[load_slot] = (split_tail[load_slot] + 1) % 64;
          end
          xlat_tags.push_back(req_xlat_tag);
          xlat_due.push_back(cycle + TLB_LATENCY);
          xlat_order.push_back(translations);
          translations++;
        end
        if (req_burst === 1'b1) begin
          note_slot(req_tag[6]);
          if (bursts >= due_lines.size()) begin
            note_request($sformatf("burst %0d at line %h, where %0d were due", bursts + 1, req_line_addr,
                                   due_lines.size()));
          end else begin
            if (req_line_addr !== due_lines[bursts] || int'(req_lines) + 1 != due_line_counts[bursts]) begin
              note_request($sformatf("burst %0d at line %h of %0d lines where line %h of %0d was due",
                                     bursts + 1, req_line_addr, int'(req_lines) + 1, due_lines[bursts],
                                     due_line_counts[bursts]));
            end
            if (!answered[due_translation[bursts]]) begin
              note_request($sformatf("burst %0d sent before its page's translation response", bursts + 1));
            end
          end
          if (load_slot >= 0 && req_tag[5:0] !== 6'(line_tail[load_slot])) begin
            note_request($sformatf("burst %0d with line-ring index %0d where %0d was due", bursts + 1,
                                   req_tag[5:0], line_tail[load_slot]));
          end
          if (load_slot >= 0) begin
            line_tail[load_slot] = (line_tail[load_slot] + int'(req_lines) + 1) % 64;
          end
          if (!$isunknown({req_lines, req_tag, req_line_addr})) begin
            for (int line = 0; line <= int'(req_lines); line++) begin
              lines_asked++;
              line_tags.push_back({req_tag[6], 6'(req_tag[5:0] + 6'(line))});
              line_addresses.push_back({req_line_addr + 42'(line), 6'd0});
              line_due.push_back(cycle + L2_LATENCY + line);
            end
          end
          bursts++;
          bursts_sent++;
        end
        if (req_xlat === 1'b0 && req_burst === 1'b0) begin
          note_request("beat with neither a burst nor a translation request");
        end
      end

      // translation responses and lines, one of each a cycle
      if (xlat_due.size() > 0 && xlat_due[0] <= cycle) begin
        xlat_valid = 1'b1;
        xlat_tag = xlat_tags.pop_front();
        xlat_fault = 1'b0;
        xlat_cause = 1'b0;
        xlat_device = 1'b0;
        void'(xlat_due.pop_front());
        if (xlat_order[0] < answered.size()) begin
          answered[xlat_order[0]] = 1'b1;
        end
        void'(xlat_order.pop_front());
      end
      if (line_due.size() > 0 && line_due[0] <= cycle) begin
        line_valid = 1'b1;
        line_tag = line_tags.pop_front();
        line_data = memory_line(line_addresses.pop_front());
        void'(line_due.pop_front());
      end

      // register-file writes, and the bus held between them
      if (rf_valid !== 1'b0) begin
        writes++;
        last_write = cycle;
        check_write();
        bus_written = 1'b1;
        bus_held = {rf_row, rf_tag, rf_be, rf_data};
      end else if (bus_written && {rf_row, rf_tag, rf_be, rf_data} !== bus_held) begin
        note_write($sformatf("rf_ bus changed without a write, %0d cycles after dispatch",
                             cycle - dispatch_cycle));
        bus_held = {rf_row, rf_tag, rf_be, rf_data};
      end

      // reports, taken at once
      if (fault_valid !== 1'b0) begin
        reports++;
        if (reports == 1) begin
          report_seen = $sformatf("kind %0d tag %0d", fault_kind, fault_tag);
          if (fault_valid === 1'b1 && fault_kind === 2'd0 && fault_tag === load_tag) begin
            done_cycle = cycle;
          end
        end
      end

      // retire in the cycle after DONE
      if (done_cycle >= 0 && done_cycle < cycle && retire_cycle < 0) begin
        commit_retire = 1'b1;
        commit_retire_tag = load_tag;
        commit_oldest_valid = 1'b0;
        retire_cycle = cycle;
      end

      @(negedge clk);
      cycle++;
    end
    busy_at_end = commit_busy;
    dispatch_valid = 1'b0;
    index_valid = 1'b0;
    req_credit = 1'b0;
    xlat_valid = 1'b0;
    line_valid = 1'b0;
    commit_retire = 1'b0;
    commit_oldest_valid = 1'b0;
    if (load_slot >= 0) begin
      previous_slot = load_slot;
    end
  endtask

  task automatic report_load();
    int missing = 0;
    int first_missing = -1;

    for (int row = 0; row < due_rows; row++) begin
      for (int b = 0; b < 64; b++) begin
        if (due_bytes[row][b] && !written[row][b]) begin
          missing++;
          first_missing = first_missing < 0 ? 64 * (first_row() + row) + b : first_missing;
        end
      end
    end

    verdict(dispatch_cycle >= 0 && request_fault == "" && translations == due_pages.size()
              && bursts == due_lines.size(),
            request_fault != ""
              ? $sformatf("%s: requests wrong, the first: %s", load_name, request_fault)
              : $sformatf("%s: %s, translation requests %0d of %0d due, bursts %0d of %0d due (%0d lines), %0d beats, slot %0d",
                          load_name, dispatch_cycle >= 0 ? "dispatched" : "never dispatched", translations,
                          due_pages.size(), bursts, due_lines.size(), lines_asked, beats, load_slot));
    verdict(writes > 0 && write_fault == "" && missing == 0,
            write_fault != ""
              ? $sformatf("%s: register-file write wrong, the first: %s", load_name, write_fault)
              : missing != 0
              ? $sformatf("%s: register-file writes: %0d bytes of active elements never written, the first row %0d byte %0d",
                          load_name, missing, first_missing / 64, first_missing % 64)
              : $sformatf("%s: register-file writes: %0d to rows %0d to %0d with tag %0d, active bytes only, data as memory",
                          load_name, writes, first_row(), first_row() + due_rows - 1, load_tag));
    verdict(reports == 1 && done_cycle >= 0 && done_cycle >= last_write,
            $sformatf("%s: reports: %0d, the first %s, DONE for tag %0d due once, %s", load_name, reports,
                      report_seen, load_tag,
                      done_cycle < 0 ? "not seen" : done_cycle < last_write
                        ? "before the last write" : $sformatf("%0d cycles after dispatch", done_cycle - dispatch_cycle)));
    verdict(retire_cycle >= 0 && busy_at_end === 1'b0 && last_write <= done_cycle,
            $sformatf("%s: %s, commit_busy %b %0d cycles later, last write %s DONE", load_name,
                      retire_cycle >= 0 ? "retired" : "not retired", busy_at_end, SETTLE,
                      last_write <= done_cycle ? "not after" : "after"));
  endtask

  // Eight 8-byte elements from a line-aligned base fill one register-file row from one line, with
  // one translation request and one burst of one line.
  function automatic void unit_stride_load();
    load_name = "unit-stride load";
    load_kind = 2'd0;
    load_masked = 1'b0;
    load_width = 2'd3;
    load_index_width = 2'd0;
    load_base = 48'h0000_3A5C_7E40;
    load_vl = 8;
    load_vd = 5'd6;
    load_tag = 6'd21;
    load_index.delete();
    load_v0 = '0;
  endfunction

  // A masked indexed load of 8-byte elements with 16-bit indices, from 64 bytes below a page
  // boundary. Its two index beats and four v0 beats pass the index fill's beat gate, and each index
  // row and the v0 row serve two groups or more, so the address generators take them from the
  // splitter's staging registers behind the index and v0 gates. The runs cross a line and return
  // to earlier pages, and the third page holds inactive elements only, so it is never translated.
  // The v0 word repeats over all 1024 bits, which sets the bits at and above vl.
  localparam logic [15:0] INDEXED_OFFSETS [30] = '{
    16'h0020, 16'h0028, 16'h0030, 16'h0038, 16'h0040, 16'h0048, 16'h0050, 16'h0058,
    16'h0060, 16'h0068, 16'h0078, 16'h0080, 16'h0088, 16'h0090, 16'h0000, 16'h1800,
    16'h0008, 16'h0010, 16'h0010, 16'h1038, 16'h1040, 16'h1048, 16'h0FF8, 16'h1000,
    16'h1008, 16'h0040, 16'h0038, 16'h0048, 16'h2000, 16'h0018};
  localparam logic [31:0] INDEXED_MASK = 32'hEBCF_7FBF;     // elements 6, 15, 20, 21, 26 and 28 off

  function automatic void indexed_load();
    load_name = "indexed load";
    load_kind = 2'd2;
    load_masked = 1'b1;
    load_width = 2'd3;
    load_index_width = 2'd1;
    load_base = 48'h0000_6B1E_3FC0;
    load_vl = 30;
    load_vd = 5'd12;
    load_tag = 6'd37;
    load_index.delete();
    foreach (INDEXED_OFFSETS[k]) begin
      load_index.push_back(64'(INDEXED_OFFSETS[k]));
    end
    load_v0 = {32{INDEXED_MASK}};
  endfunction

  // RUN

  initial begin
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] loads;
    logic [31:0] bursts_read;
    logic [31:0] device_pages;
    bit ended;
    bit ended_all;

    make_patterns();
    fork
      shift_core();
      shift_fabric();
    join

    foreach (LENGTH[chain]) begin
      verdict(wrong[chain] == 0 && LENGTH[chain] > 0 && TRACED[chain],
              wrong[chain] != 0
                ? $sformatf("chain %0d: %0d of %0d bits wrong at scan_out[%0d] for a length of %0d, the first after %0d shifts (%s)",
                            chain, wrong[chain], WINDOW, chain, LENGTH[chain], first_wrong[chain],
                            first_seen[chain])
                : !TRACED[chain]
                ? $sformatf("chain %0d: the netlist trace of the chain is broken, so its inversion is not known",
                            chain)
                : $sformatf("chain %0d: %0d bits out of scan_out[%0d] after %0d shifts, %s", chain,
                            WINDOW, chain, LENGTH[chain], INVERTS[chain] ? "inverted" : "not inverted"));
    end

    // RESET AFTER SHIFT
    // The shifted pattern is left in every register, so a register that a closed clock gate kept
    // from its reset or its first load shows here or in the loads below.
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(negedge clk);

    verdict(dispatch_ready === 1'b1 && req_valid === 1'b0 && rf_valid === 1'b0
              && fault_valid === 1'b0 && commit_busy === 1'b0,
            $sformatf("after reset: dispatch_ready %b req_valid %b rf_valid %b fault_valid %b commit_busy %b",
                      dispatch_ready, req_valid, rf_valid, fault_valid, commit_busy));

    ahb_read(12'h000, control, ended);
    verdict(ended && control === CONTROL_RESET,
            $sformatf("after reset: CONTROL reads %h (reset value %h), transfer %s", control,
                      CONTROL_RESET, ended ? "ended OKAY" : "did not end OKAY"));

    // LOADS AFTER RESET
    // CONTROL.ENABLE comes out of both resets set, so the loads are dispatched without a write.
    // The unit-stride load passes the line buffer's input gate and the write port's output gate,
    // and the indexed load the other three.
    unit_stride_load();
    run_load();
    report_load();
    indexed_load();
    run_load();
    report_load();

    // Snapshots may be 24 hclk cycles old.
    repeat (30) @(negedge hclk);
    ahb_read(12'h004, status, ended);
    ended_all = ended;
    ahb_read(12'h008, error, ended);
    ended_all &= ended;
    ahb_read(12'h00C, loads, ended);
    ended_all &= ended;
    ahb_read(12'h010, bursts_read, ended);
    ended_all &= ended;
    ahb_read(12'h014, device_pages, ended);
    ended_all &= ended;
    verdict(ended_all && status[2:0] === 3'b001 && error[2:0] === 3'b000 && loads[15:0] === 16'd2
              && bursts_read[15:0] === 16'(bursts_sent) && device_pages[15:0] === 16'd0,
            $sformatf("after loads: STATUS %h, ERROR %h, LOADS %0d, BURSTS %0d, DEVICE_PAGES %0d (due 1, 0, 2, %0d, 0), transfers %s",
                      status[2:0], error[2:0], loads[15:0], bursts_read[15:0], device_pages[15:0],
                      bursts_sent, ended_all ? "ended OKAY" : "did not all end OKAY"));

    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
