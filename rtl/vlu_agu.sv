// One address generator lane: element offset in the first stage, address in the second.
module vlu_agu #(
  parameter int LANE = 0
) (
  input  logic         clk,

  // First stage
  input  logic         init,             // offset of this lane's element in group 0
  input  logic         launch,           // take the next element
  input  logic         step,             // strided: move the offset on by eight elements
  input  logic         indexed,
  input  logic [47:0]  stride,
  input  logic [1:0]   index_width,
  input  logic [1:0]   index_part,       // place of the group within the index row
  input  logic [255:0] index_row,
  input  logic         active,

  // Second stage
  input  logic         advance,
  input  logic [47:0]  base,
  input  logic [1:0]   width,
  output logic [47:0]  address,
  output logic         address_active,
  output logic         misaligned
);

  // START OFFSET
  // LANE times the stride from at most two shifted strides, summed apart from the step adder so
  // that the start select comes after the sums.
  logic [47:0] start_offset;

  always_comb begin
    case (LANE)
      1: start_offset = stride;
      2: start_offset = stride << 1;
      3: start_offset = stride + (stride << 1);
      4: start_offset = stride << 2;
      5: start_offset = stride + (stride << 2);
      6: start_offset = (stride << 1) + (stride << 2);
      7: start_offset = (stride << 3) - stride;
      default: start_offset = '0;
    endcase
  end

  // INDEX SELECT
  // Zero-extended, modulo 2^48
  logic [47:0] index_value;

  always_comb begin
    case (index_width)
      2'd0: index_value = 48'(index_row[8 * (8 * index_part + LANE) +: 8]);
      2'd1: index_value = 48'(index_row[16 * (8 * index_part[0] + LANE) +: 16]);
      2'd2: index_value = 48'(index_row[32 * LANE +: 32]);
      default: index_value = index_row[64 * (LANE % 4) +: 48];
    endcase
  end

  // FIRST STAGE
  logic [47:0] offset;
  logic        offset_active;

  always_ff @(posedge clk) begin
    if (init) begin
      offset <= start_offset;
    end else if (launch && step && !indexed) begin
      offset <= offset + (stride << 3);
    end else if (launch && indexed) begin
      offset <= index_value;
    end
    if (launch) begin
      offset_active <= active;
    end
  end

  // SECOND STAGE
  logic [47:0] next_address;
  logic [2:0]  width_mask;

  assign next_address = base + offset;
  assign width_mask = 3'((4'd1 << width) - 4'd1);

  always_ff @(posedge clk) begin
    if (advance) begin
      address <= next_address;
      address_active <= offset_active;
      misaligned <= |(next_address[2:0] & width_mask);
    end
  end

endmodule
