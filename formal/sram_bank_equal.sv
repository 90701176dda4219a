module sram_bank_equal (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_clock_enable,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address
);

  // WRAPPERS
  // Stepping C's gated line bank against stepping B's ungated one, driven alike. Each holds its
  // own macro model. Stepping B's wrapper has no reset, scan enable or write clock enable.
  logic [63:0] gated_read_data;
  logic [63:0] ungated_read_data;

  `GATED u_gated (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .write_clock_enable (write_clock_enable),
    .write              (write),
    .write_address      (write_address),
    .write_data         (write_data),
    .read               (read),
    .read_address       (read_address),
    .read_data          (gated_read_data)
  );

  `UNGATED u_ungated (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_address  (read_address),
    .read_data     (ungated_read_data)
  );

  // HARNESS REGISTERS
  // The probe row is any row and keeps it: a proof for the probe row holds for every row. The
  // clock is a free input, so a cycle runs from one rising edge to the next.
  logic       started = 1'b0;
  logic [6:0] probe;
  logic       read_done;
  logic [6:0] read_done_address;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    probe <= probe;
    read_done <= read;
    read_done_address <= read_address;
  end

  // PROPERTIES
  // The write clock enable is set whenever the write is, as the line buffer drives it (proved on
  // the line buffer). Both macros start with equal but arbitrary contents. Their contents stay
  // equal, and after a cycle that read the probe row both return the same data for the whole of
  // the next cycle.
  always_comb begin
    assume (!write || write_clock_enable);
    if (!started) begin
      assume (u_gated.u_macro.memory[probe] == u_ungated.u_macro.memory[probe]);
    end else begin
      assert (u_gated.u_macro.memory[probe] == u_ungated.u_macro.memory[probe]);
      if (read_done && read_done_address == probe) begin
        assert (gated_read_data == ungated_read_data);
      end
    end
  end

endmodule
