// Counts the core-clock cycles in which each memory clock pin of the unit's bench is open.
module memory_clock_counter #(
  parameter string INSTANCE = "",
  parameter int    INDEX = 0,
  parameter string PIN = ""
) (
  input logic clk,
  input logic access,     // the macro's own enable pin
  input logic open,       // the gate's latched enable, or that of a gate on the access pin
  input logic pin_clock   // the macro's clock pin
);

  real from_ns = 0.0;
  real to_ns = -1.0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  function automatic bit in_window();
    return $realtime > from_ns && (to_ns < 0.0 || $realtime <= to_ns);
  endfunction

  int window_cycles = 0;
  int window_access = 0;
  int window_open = 0;
  int window_edges = 0;
  int run_cycles = 0;
  int run_access = 0;
  int run_open = 0;
  int run_edges = 0;

  // Every edge is sampled before the bench's nonblocking drives of the same edge land.
  always @(posedge clk) begin
    run_cycles++;
    run_access += int'(access === 1'b1);
    run_open += int'(open === 1'b1);
    if (in_window()) begin
      window_cycles++;
      window_access += int'(access === 1'b1);
      window_open += int'(open === 1'b1);
    end
  end

  always @(posedge pin_clock) begin
    run_edges++;
    window_edges += int'(in_window());
  end

  final begin
    $display("MEMORY_CLOCK instance=%s[%0d] pin=%s span=window open=%0d cycles=%0d access=%0d edges=%0d",
             INSTANCE, INDEX, PIN, window_open, window_cycles, window_access, window_edges);
    $display("MEMORY_CLOCK instance=%s[%0d] pin=%s span=run open=%0d cycles=%0d access=%0d edges=%0d",
             INSTANCE, INDEX, PIN, run_open, run_cycles, run_access, run_edges);
  end

endmodule

module memory_clocks_tb;

  // BENCH

  vlu_tb vlu_tb ();

  // WINDOW
  // The sign-off's power run counts the whole workload run when its configuration names no window,
  // so that is the default here too.
`ifdef MEMORY_CLOCKS_GATED
  localparam string STEPPING = "gated";
`else
  localparam string STEPPING = "ungated";
`endif

  real window_from_ns = 0.0;
  real window_to_ns = -1.0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_to_ns=%f", window_to_ns));
  end

  final begin
    $display("MEMORY_CLOCKS stepping=%s from_ns=%0.3f to_ns=%0.3f end_ns=%0.3f",
             STEPPING, window_from_ns, window_to_ns, $realtime);
  end

  // SINGLE-PORT MEMORIES
`ifdef MEMORY_CLOCKS_GATED
  `define MEMORY_CLOCKS_SINGLE(name, i) \
    memory_clock_counter #(.INSTANCE(`"name`"), .INDEX(i), .PIN("clk")) name``_``i ( \
      .clk       (vlu_tb.clk), \
      .access    (vlu_tb.dut.name[i].u_macro.ce_in), \
      .open      (vlu_tb.dut.name[i].u_clock_gate.u_icg.latched), \
      .pin_clock (vlu_tb.dut.name[i].u_macro.clk));
`else
  `define MEMORY_CLOCKS_SINGLE(name, i) \
    memory_clock_counter #(.INSTANCE(`"name`"), .INDEX(i), .PIN("clk")) name``_``i ( \
      .clk       (vlu_tb.clk), \
      .access    (vlu_tb.dut.name[i].u_macro.ce_in), \
      .open      (vlu_tb.dut.name[i].u_macro.ce_in | vlu_tb.dut.core_reset | vlu_tb.dut.scan_en), \
      .pin_clock (vlu_tb.dut.name[i].u_macro.clk));
`endif

  `MEMORY_CLOCKS_SINGLE(u_index_buffer, 0)
  `MEMORY_CLOCKS_SINGLE(u_index_buffer, 1)
  `MEMORY_CLOCKS_SINGLE(u_split_list, 0)
  `MEMORY_CLOCKS_SINGLE(u_split_list, 1)
  `MEMORY_CLOCKS_SINGLE(u_element_map, 0)
  `MEMORY_CLOCKS_SINGLE(u_element_map, 1)
  `MEMORY_CLOCKS_SINGLE(u_fault_queue, 0)
  `MEMORY_CLOCKS_SINGLE(u_fault_queue, 1)

  // LINE BANKS
`ifdef MEMORY_CLOCKS_GATED
  `define MEMORY_CLOCKS_BANK(i) \
    memory_clock_counter #(.INSTANCE("u_line_bank"), .INDEX(i), .PIN("wclk")) u_line_bank_``i``_wclk ( \
      .clk       (vlu_tb.clk), \
      .access    (vlu_tb.dut.u_line_bank[i].u_macro.wen_in), \
      .open      (vlu_tb.dut.u_line_bank[i].u_write_gate.u_icg.latched), \
      .pin_clock (vlu_tb.dut.u_line_bank[i].u_macro.wclk)); \
    memory_clock_counter #(.INSTANCE("u_line_bank"), .INDEX(i), .PIN("rclk")) u_line_bank_``i``_rclk ( \
      .clk       (vlu_tb.clk), \
      .access    (vlu_tb.dut.u_line_bank[i].u_macro.ren_in), \
      .open      (vlu_tb.dut.u_line_bank[i].u_read_gate.u_icg.latched), \
      .pin_clock (vlu_tb.dut.u_line_bank[i].u_macro.rclk));
`else
  `define MEMORY_CLOCKS_BANK(i) \
    memory_clock_counter #(.INSTANCE("u_line_bank"), .INDEX(i), .PIN("wclk")) u_line_bank_``i``_wclk ( \
      .clk       (vlu_tb.clk), \
      .access    (vlu_tb.dut.u_line_bank[i].u_macro.wen_in), \
      .open      (vlu_tb.dut.u_line_bank[i].u_macro.wen_in | vlu_tb.dut.core_reset | vlu_tb.dut.scan_en), \
      .pin_clock (vlu_tb.dut.u_line_bank[i].u_macro.wclk)); \
    memory_clock_counter #(.INSTANCE("u_line_bank"), .INDEX(i), .PIN("rclk")) u_line_bank_``i``_rclk ( \
      .clk       (vlu_tb.clk), \
      .access    (vlu_tb.dut.u_line_bank[i].u_macro.ren_in), \
      .open      (vlu_tb.dut.u_line_bank[i].u_macro.ren_in | vlu_tb.dut.core_reset | vlu_tb.dut.scan_en), \
      .pin_clock (vlu_tb.dut.u_line_bank[i].u_macro.rclk));
`endif

  `MEMORY_CLOCKS_BANK(0)
  `MEMORY_CLOCKS_BANK(1)
  `MEMORY_CLOCKS_BANK(2)
  `MEMORY_CLOCKS_BANK(3)
  `MEMORY_CLOCKS_BANK(4)
  `MEMORY_CLOCKS_BANK(5)
  `MEMORY_CLOCKS_BANK(6)
  `MEMORY_CLOCKS_BANK(7)

endmodule
