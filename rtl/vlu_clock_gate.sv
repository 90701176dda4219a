// Clock gate around the kit's integrated clock-gating cell.
module vlu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,       // synchronized domain reset, active high
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open during reset so that every register behind it takes its reset value
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
