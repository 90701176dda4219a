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

  // ONE LOAD
  // Eight 8-byte elements from a line-aligned base fill exactly one register-file row from one
  // line, so one translation request and one burst of one line are due. The interface lets the row
  // be written in parts, so the writes are checked byte by byte.

  localparam logic [5:0]  LOAD_TAG = 6'd21;
  localparam logic [4:0]  LOAD_VD = 5'd6;
  localparam logic [47:0] LOAD_BASE = 48'h0000_3A5C_7E40;
  localparam int          LOAD_VL = 8;
  localparam int          CREDITS = 4;
  localparam int          TLB_LATENCY = 6;
  localparam int          L2_LATENCY = 20;
  localparam int          LOAD_LIMIT = 300;          // cycles before the load counts as stuck
  localparam int          SETTLE = 8;                // cycles watched after the retire

  int beats = 0;
  int translations = 0;
  int bursts = 0;
  int lines_asked = 0;
  string request_fault = "";
  int writes = 0;
  logic [63:0] written = '0;
  string write_fault = "";
  int reports = 0;
  string report_seen = "none";
  int dispatch_cycle = -1;
  int done_cycle = -1;
  int retire_cycle = -1;
  int last_write = -1;
  logic busy_at_end;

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

  // One cycle per falling edge of clk: outputs are read there, and inputs set there are taken on
  // the next rising edge.
  task automatic run_load();
    int cycle = 0;
    int answered = 0;
    logic [6:0]  xlat_tags [$];
    int          xlat_due [$];
    logic [6:0]  line_tags [$];
    logic [47:0] line_addresses [$];
    int          line_due [$];

    @(negedge clk);
    fault_ready = 1'b1;
    dispatch_valid = 1'b1;
    dispatch_kind = 2'd0;
    dispatch_fof = 1'b0;
    dispatch_masked = 1'b0;
    dispatch_width = 2'd3;
    dispatch_base = LOAD_BASE;
    dispatch_vl = 11'(LOAD_VL);
    dispatch_vd = LOAD_VD;
    dispatch_tag = LOAD_TAG;

    while (cycle < LOAD_LIMIT && (retire_cycle < 0 || cycle < retire_cycle + SETTLE)) begin
      req_credit = cycle < CREDITS;
      xlat_valid = 1'b0;
      line_valid = 1'b0;
      commit_retire = 1'b0;

      // dispatch
      if (dispatch_cycle >= 0 && dispatch_valid) begin
        dispatch_valid = 1'b0;
        commit_oldest_valid = 1'b1;
        commit_oldest_tag = LOAD_TAG;
      end else if (dispatch_cycle < 0 && dispatch_ready === 1'b1) begin
        dispatch_cycle = cycle;
      end

      // requests
      if (req_valid !== 1'b0) begin
        beats++;
        if (req_xlat !== 1'b0) begin
          translations++;
          if (req_xlat !== 1'b1 || req_xlat_vpn !== LOAD_BASE[47:12]) begin
            note_request($sformatf("translation request xlat %b for page %h", req_xlat, req_xlat_vpn));
          end
          xlat_tags.push_back(req_xlat_tag);
          xlat_due.push_back(cycle + TLB_LATENCY);
        end
        if (req_burst !== 1'b0) begin
          bursts++;
          if (answered == 0) begin
            note_request("burst sent before its translation response");
          end
          if (req_burst !== 1'b1 || req_line_addr !== LOAD_BASE[47:6] || req_lines !== 6'd0) begin
            note_request($sformatf("burst %b at line %h of %0d lines", req_burst, req_line_addr,
                                   int'(req_lines) + 1));
          end
          if (!$isunknown({req_lines, req_tag, req_line_addr})) begin
            for (int line = 0; line <= int'(req_lines); line++) begin
              lines_asked++;
              line_tags.push_back({req_tag[6], 6'(req_tag[5:0] + 6'(line))});
              line_addresses.push_back({req_line_addr + 42'(line), 6'd0});
              line_due.push_back(cycle + L2_LATENCY + line);
            end
          end
        end
        if (req_xlat === 1'b0 && req_burst === 1'b0) begin
          note_request("beat with neither a burst nor a translation request");
        end
      end
      if (beats > CREDITS) begin
        note_request($sformatf("%0d beats on %0d credits", beats, CREDITS));
      end

      // translation responses and lines, one of each a cycle
      if (xlat_due.size() > 0 && xlat_due[0] <= cycle) begin
        xlat_valid = 1'b1;
        xlat_tag = xlat_tags.pop_front();
        xlat_fault = 1'b0;
        xlat_cause = 1'b0;
        xlat_device = 1'b0;
        void'(xlat_due.pop_front());
        answered++;
      end
      if (line_due.size() > 0 && line_due[0] <= cycle) begin
        line_valid = 1'b1;
        line_tag = line_tags.pop_front();
        line_data = memory_line(line_addresses.pop_front());
        void'(line_due.pop_front());
      end

      // register-file writes
      if (rf_valid !== 1'b0) begin
        writes++;
        last_write = cycle;
        if (rf_valid !== 1'b1 || rf_row !== {LOAD_VD, 1'b0} || rf_tag !== LOAD_TAG || $isunknown(rf_be)) begin
          note_write($sformatf("write %b to row %0d with tag %0d and byte enables %h", rf_valid,
                               rf_row, rf_tag, rf_be));
        end
        for (int offset = 0; offset < 64; offset++) begin
          if (rf_be[offset] === 1'b1) begin
            written[offset] = 1'b1;
            if (rf_data[8 * offset +: 8] !== memory_byte(LOAD_BASE + 48'(offset))) begin
              note_write($sformatf("byte %0d written as %h where %h was due", offset,
                                   rf_data[8 * offset +: 8], memory_byte(LOAD_BASE + 48'(offset))));
            end
          end
        end
      end

      // reports, taken at once
      if (fault_valid !== 1'b0) begin
        reports++;
        if (reports == 1) begin
          report_seen = $sformatf("kind %0d tag %0d", fault_kind, fault_tag);
          if (fault_valid === 1'b1 && fault_kind === 2'd0 && fault_tag === LOAD_TAG) begin
            done_cycle = cycle;
          end
        end
      end

      // retire in the cycle after DONE
      if (done_cycle >= 0 && done_cycle < cycle && retire_cycle < 0) begin
        commit_retire = 1'b1;
        commit_retire_tag = LOAD_TAG;
        commit_oldest_valid = 1'b0;
        retire_cycle = cycle;
      end

      @(negedge clk);
      cycle++;
    end
    busy_at_end = commit_busy;
    dispatch_valid = 1'b0;
    req_credit = 1'b0;
    xlat_valid = 1'b0;
    line_valid = 1'b0;
    commit_retire = 1'b0;
    commit_oldest_valid = 1'b0;
  endtask

  // RUN

  initial begin
    logic [31:0] control;
    logic [31:0] error;
    logic [31:0] loads;
    logic [31:0] bursts_read;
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
    // from its reset shows here or in the load below.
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

    // LOAD AFTER RESET
    // CONTROL.ENABLE comes out of both resets set, so the load is dispatched without a write.
    run_load();

    verdict(dispatch_cycle >= 0 && translations == 1 && bursts == 1 && lines_asked == 1 && request_fault == "",
            request_fault != ""
              ? $sformatf("load: requests wrong, the first: %s", request_fault)
              : $sformatf("load: %s, requests: %0d translation, %0d burst, %0d line, %0d beats on %0d credits",
                          dispatch_cycle >= 0 ? "dispatched" : "never dispatched", translations, bursts,
                          lines_asked, beats, CREDITS));
    verdict(writes > 0 && write_fault == "" && written === '1,
            write_fault != ""
              ? $sformatf("load: register-file write wrong, the first: %s", write_fault)
              : $sformatf("load: register-file writes: %0d to row %0d with tag %0d, bytes written %h, data as memory",
                          writes, {LOAD_VD, 1'b0}, LOAD_TAG, written));
    verdict(reports == 1 && done_cycle >= 0 && done_cycle >= last_write,
            $sformatf("load: reports: %0d, the first %s, DONE for tag %0d due once, %s", reports,
                      report_seen, LOAD_TAG,
                      done_cycle < 0 ? "not seen" : done_cycle < last_write
                        ? "before the last write" : $sformatf("%0d cycles after dispatch", done_cycle - dispatch_cycle)));
    verdict(retire_cycle >= 0 && busy_at_end === 1'b0 && last_write <= done_cycle,
            $sformatf("load: %s, commit_busy %b %0d cycles later, last write %s DONE",
                      retire_cycle >= 0 ? "retired" : "not retired", busy_at_end, SETTLE,
                      last_write <= done_cycle ? "not after" : "after"));

    // Snapshots may be 24 hclk cycles old.
    repeat (30) @(negedge hclk);
    ahb_read(12'h008, error, ended);
    ended_all = ended;
    ahb_read(12'h00C, loads, ended);
    ended_all &= ended;
    ahb_read(12'h010, bursts_read, ended);
    ended_all &= ended;
    verdict(ended_all && error[2:0] === 3'b000 && loads[15:0] === 16'd1 && bursts_read[15:0] === 16'd1,
            $sformatf("after load: ERROR %h, LOADS %0d, BURSTS %0d (due 0, 1, 1), transfers %s", error[2:0],
                      loads[15:0], bursts_read[15:0], ended_all ? "ended OKAY" : "did not all end OKAY"));

    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
