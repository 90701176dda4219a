module known_outputs_tb;

  // DESIGN PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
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

  assign ahb_hready = ahb_hreadyout !== 1'b0;

  vlu dut (.*);

  // CLOCKS

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_LIMIT = 3000;
  localparam int LOADS = 12;
  localparam int L2_LATENCY = 12;
  localparam int TLB_LATENCY = 6;
  localparam int CREDITS = 15;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // UNKNOWN OUTPUTS
  // Each output is sampled on its own clock's falling edge once both reset ports are released.

  localparam int OUTPUTS = 10;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"dispatch_ready", "req_valid", "req_burst", "req_xlat",
    "rf_valid", "fault_valid", "commit_busy", "scan_out", "ahb_hreadyout", "ahb_hresp"};

  bit watching = 1'b0;
  int phase = 0;                            // 0 idle, 1 traffic
  int unknown_count [2][OUTPUTS];
  real first_unknown [2][OUTPUTS];
  int core_samples [2];
  int fabric_samples [2];

  function automatic void note(int index, logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[phase][index] == 0) begin
        first_unknown[phase][index] = $realtime;
      end
      unknown_count[phase][index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      core_samples[phase]++;
      note(0, 16'(dispatch_ready));
      note(1, 16'(req_valid));
      note(2, 16'(req_burst));
      note(3, 16'(req_xlat));
      note(4, 16'(rf_valid));
      note(5, 16'(fault_valid));
      note(6, 16'(commit_busy));
      note(7, scan_out);
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      fabric_samples[phase]++;
      note(8, 16'(ahb_hreadyout));
      note(9, 16'(ahb_hresp));
    end
  end

  // L2 AND TLB

  typedef struct {
    int ready;
    logic [6:0] tag;
  } response_t;

  int cycle = 0;
  response_t line_queue [$];
  response_t xlat_queue [$];
  int credits_granted = 0;
  int credits_due = 0;
  int bursts = 0;
  int translations = 0;
  int lines = 0;

  always @(negedge clk) begin
    cycle++;
    req_credit = 1'b0;
    line_valid = 1'b0;
    xlat_valid = 1'b0;
    if (phase == 1) begin
      if (req_valid === 1'b1) begin
        credits_due++;
        if (req_xlat === 1'b1) begin
          xlat_queue.push_back('{cycle + TLB_LATENCY, req_xlat_tag});
          translations++;
        end
        if (req_burst === 1'b1) begin
          for (int line = 0; line <= int'(req_lines); line++) begin
            line_queue.push_back('{cycle + L2_LATENCY + line, {req_tag[6], req_tag[5:0] + 6'(line)}});
          end
          bursts++;
        end
      end

      if (credits_granted < CREDITS) begin
        req_credit = 1'b1;
        credits_granted++;
      end else if (credits_due > 0) begin
        req_credit = 1'b1;
        credits_due--;
      end

      if (xlat_queue.size() > 0 && xlat_queue[0].ready <= cycle) begin
        xlat_valid = 1'b1;
        xlat_tag = xlat_queue[0].tag;
        xlat_queue.pop_front();
      end

      if (line_queue.size() > 0 && line_queue[0].ready <= cycle) begin
        line_valid = 1'b1;
        line_tag = line_queue[0].tag;
        line_data = {16{32'hA5C3_0000 + 32'(lines)}};
        line_queue.pop_front();
        lines++;
      end
    end
  end

  // CORE
  // Unit-stride and strided loads of 16 doublewords, retired in order

  int dispatched = 0;
  int done = 0;
  int retired = 0;
  bit taking = 1'b0;
  int order [$];
  bit finished [64];

  // Ready does not depend on valid, so a micro-op offered with ready high transfers on the next edge.
  always @(negedge clk) begin
    commit_retire = 1'b0;
    if (phase == 1) begin
      if (taking) begin
        order.push_back(int'(dispatch_tag));
        dispatched++;
      end
      dispatch_valid = dispatched < LOADS;
      dispatch_kind = dispatched % 2 == 0 ? 2'd0 : 2'd1;
      dispatch_width = 2'd3;
      dispatch_stride = 48'd72;
      dispatch_vl = 11'd16;
      dispatch_vd = 5'(2 * (dispatched % 16));
      dispatch_tag = 6'(dispatched);
      dispatch_base = 48'h0000_1234_0000 + 48'(dispatched) * 48'h80;
      taking = dispatch_valid && dispatch_ready === 1'b1;

      // A load retires in the cycle after its DONE has transferred.
      if (order.size() > 0 && finished[order[0]]) begin
        commit_retire = 1'b1;
        commit_retire_tag = 6'(order[0]);
        finished[order[0]] = 1'b0;
        order.pop_front();
        retired++;
      end
      if (fault_valid === 1'b1 && fault_ready === 1'b1 && fault_kind === 2'd0) begin
        finished[fault_tag] = 1'b1;
        done++;
      end
      fault_ready = 1'b1;
      commit_oldest_valid = order.size() > 0;
      commit_oldest_tag = order.size() > 0 ? 6'(order[0]) : '0;
    end
  end

  // AHB-LITE

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
  endtask

  // RUN

  int passed = 0;
  int failed = 0;

  function automatic void verdict(bit ok, string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  initial begin
    string phase_name [2];

    phase_name = '{"idle", "traffic"};

    // Both resets from power-up, released on falling edges
    repeat (RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    phase = 1;
    fork
      begin
        ahb_access(1'b0, 12'h018, '0);
        ahb_access(1'b1, 12'h000, 32'h1);
        ahb_access(1'b0, 12'h004, '0);
        ahb_access(1'b1, 12'h008, 32'h3);
        ahb_access(1'b0, 12'h00C, '0);
      end
      begin
        int waited;
        waited = 0;
        while (retired < LOADS && waited < TRAFFIC_LIMIT) begin
          @(negedge clk);
          waited++;
        end
      end
    join
    repeat (20) @(negedge clk);
    watching = 1'b0;

    foreach (phase_name[index]) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        verdict(unknown_count[index][output_index] == 0,
                unknown_count[index][output_index] == 0
                  ? $sformatf("%s %s: never unknown in %0d samples", phase_name[index],
                              OUTPUT_NAMES[output_index],
                              output_index < 8 ? core_samples[index] : fabric_samples[index])
                  : $sformatf("%s %s: unknown in %0d samples, the first at %.3f ns", phase_name[index],
                              OUTPUT_NAMES[output_index], unknown_count[index][output_index],
                              first_unknown[index][output_index]));
      end
    end
    verdict(retired == LOADS,
            $sformatf("traffic: %0d of %0d loads dispatched, %0d DONE, %0d retired, %0d translations, %0d bursts, %0d lines",
                      dispatched, LOADS, done, retired, translations, bursts, lines));

    $display("known_outputs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
