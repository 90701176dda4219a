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

  // RUN

  initial begin
    logic [31:0] control;
    bit ended;

    make_patterns();
    fork
      shift_core();
      shift_fabric();
    join

    foreach (LENGTH[chain]) begin
      verdict(wrong[chain] == 0 && LENGTH[chain] > 0,
              wrong[chain] == 0
                ? $sformatf("chain %0d: %0d bits out of scan_out[%0d] after %0d shifts, %s", chain,
                            WINDOW, chain, LENGTH[chain], INVERTS[chain] ? "inverted" : "not inverted")
                : $sformatf("chain %0d: %0d of %0d bits wrong at scan_out[%0d] for a length of %0d, the first after %0d shifts (%s)",
                            chain, wrong[chain], WINDOW, chain, LENGTH[chain], first_wrong[chain],
                            first_seen[chain]));
    end

    // RESET AFTER SHIFT
    // The shifted pattern is left in every register, so a register that a closed clock gate kept
    // from its reset shows here.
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

    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
