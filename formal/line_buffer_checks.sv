module line_buffer_checks (
  input  logic [7:0] line_bank_write,
  input  logic [7:0] line_bank_write_clock_enable
);

  // PROPERTIES
  // Each bank's write clock opens in every cycle that writes the bank, whatever the inputs and
  // the state.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      assert (!line_bank_write[bank] || line_bank_write_clock_enable[bank]);
    end
  end

endmodule

bind vlu_line_buffer line_buffer_checks u_checks (.*);
