// Behavioural model of the kit's NAND2xp5 gate.
module NAND2xp5_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A & B);

endmodule
