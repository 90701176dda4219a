// Behavioural model of the kit's NOR2xp33 gate.
module NOR2xp33_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A | B);

endmodule
