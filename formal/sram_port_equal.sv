module sram_port_equal #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS = 21
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [DATA_BITS-1:0]    write_data
);

  // WRAPPERS
  // Stepping C's gated single-port wrapper against stepping B's ungated one, driven alike. Each
  // holds its own macro model. Stepping B's wrapper has no reset or scan enable.
  logic [DATA_BITS-1:0] gated_read_data;
  logic [DATA_BITS-1:0] ungated_read_data;

  `GATED u_gated (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (gated_read_data)
  );

  `UNGATED u_ungated (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (ungated_read_data)
  );

  // HARNESS REGISTERS
  // The probe row is any row and keeps it: a proof for the probe row holds for every row. The
  // clock is a free input, so a cycle runs from one rising edge to the next.
  logic                    started = 1'b0;
  logic [ADDRESS_BITS-1:0] probe;
  logic                    read_done;
  logic [ADDRESS_BITS-1:0] read_done_address;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    probe <= probe;
    read_done <= enable && !write;
    read_done_address <= address;
  end

  // PROPERTIES
  // Both macros start with equal but arbitrary contents. Their contents stay equal, and after a
  // cycle that read the probe row both return the same data for the whole of the next cycle.
  always_comb begin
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
