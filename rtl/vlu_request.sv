// Request register and credit counter of the L2 and TLB request port.
module vlu_request (
  input  logic        clk,
  input  logic        core_reset,

  // Beat from issue, sent in the next cycle
  input  logic        beat_valid,
  input  logic        beat_burst,
  input  logic [41:0] beat_line_address,
  input  logic [5:0]  beat_lines,
  input  logic [6:0]  beat_tag,
  input  logic        beat_xlat,
  input  logic [35:0] beat_xlat_vpn,
  input  logic [6:0]  beat_xlat_tag,
  output logic [3:0]  credits,                // credits not yet given to a beat

  // Request port
  output logic        req_valid,
  output logic        req_burst,
  output logic [41:0] req_line_addr,
  output logic [5:0]  req_lines,
  output logic [6:0]  req_tag,
  output logic        req_xlat,
  output logic [35:0] req_xlat_vpn,
  output logic [6:0]  req_xlat_tag,
  input  logic        req_credit,

  output logic        count_burst
);

  // CREDIT COUNTER
  // A beat takes its credit when it enters the request register, because it always leaves
  // in the next cycle.
  logic credit_in;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= req_credit;
      credits <= credits + 4'(credit_in) - 4'(beat_valid);
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_valid <= 1'b0;
      req_burst <= 1'b0;
      req_xlat <= 1'b0;
    end else begin
      req_valid <= beat_valid;
      req_burst <= beat_valid && beat_burst;
      req_xlat <= beat_valid && beat_xlat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      req_line_addr <= beat_line_address;
      req_lines <= beat_lines;
      req_tag <= beat_tag;
      req_xlat_vpn <= beat_xlat_vpn;
      req_xlat_tag <= beat_xlat_tag;
    end
  end

  assign count_burst = req_burst;

endmodule
