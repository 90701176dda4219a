// Two-flop synchronizer for level signals entering a clock domain.
module vlu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // No reset, so that nothing but the foreign signal reaches the first stage
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
