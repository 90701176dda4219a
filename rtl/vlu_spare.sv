// Spare cell groups for metal-only changes, each one flop and six tied-off gates.
module vlu_spare #(
  parameter int GROUPS = 1
) (
  input  logic clk
);

  // The instances are kept although their outputs are open, and the floorplan finds them by
  // these names: g_group[N].u_flop, u_inv, u_nand, u_nor, u_and, u_or and u_ao21.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < GROUPS; i++) begin : g_group

    (* keep *) DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (1'b0),
      .QN  ()
    );

    (* keep *) INVx1_ASAP7_75t_R u_inv (
      .A (1'b0),
      .Y ()
    );

    (* keep *) NAND2xp5_ASAP7_75t_R u_nand (
      .A (1'b0),
      .B (1'b0),
      .Y ()
    );

    (* keep *) NOR2xp33_ASAP7_75t_R u_nor (
      .A (1'b0),
      .B (1'b0),
      .Y ()
    );

    (* keep *) AND2x2_ASAP7_75t_R u_and (
      .A (1'b0),
      .B (1'b0),
      .Y ()
    );

    (* keep *) OR2x2_ASAP7_75t_R u_or (
      .A (1'b0),
      .B (1'b0),
      .Y ()
    );

    (* keep *) AO21x1_ASAP7_75t_R u_ao21 (
      .A1 (1'b0),
      .A2 (1'b0),
      .B  (1'b0),
      .Y  ()
    );

  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
