module extract_checks
  import vlu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,

  // Burst setup
  input  logic                      take,
  input  logic                      chosen,
  input  logic [27:0]               setup_entry,
  input  logic [1:0][1:0]           head_width,
  input  logic [1:0][LANES:1][9:0]  head_times,

  // Current burst
  input  logic                      current_active,
  input  logic                      current_marker,
  input  logic [1:0]                current_width,
  input  logic [5:0]                current_offset,
  input  logic [9:0]                current_left,
  input  logic [LANES:1][9:0]       current_times,

  // Bank reads and the read stage behind them
  input  logic [7:0]                line_bank_read,
  input  logic                      read_valid,
  input  logic                      read_event,
  input  logic [3:0]                read_count,
  input  logic [LANES-1:0][5:0]     read_offset
);

  // HARNESS REGISTERS
  logic       started = 1'b0;
  logic [7:0] read_before;    // line_bank_read of the previous cycle

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= line_bank_read;
  end

  // ENVIRONMENT
  // The run started with a core reset. Every element of a burst is aligned to its width, because
  // a misaligned element ends the run before it and faults on its own (the specification, Page
  // splitter): a burst's first byte offset is a multiple of the width, and so is its step when
  // the burst has more than one element.
  logic [5:0] take_mask;

  assign take_mask = 6'((7'd1 << head_width[chosen]) - 7'd1);

  always_comb begin
    if (!started) begin
      assume (core_reset);
    end
    if (take && !setup_entry[26]) begin
      assume ((setup_entry[5:0] & take_mask) == 6'd0);
      assume (setup_entry[15:6] == 10'd0 || (head_times[chosen][1][5:0] & take_mask) == 6'd0);
    end
  end

  // INVARIANTS
  // Proved with the property, they carry the induction: the lane offsets are i times one step
  // of at most 127 bytes, and a burst's offset and step stay aligned to its width.
  logic [5:0] width_mask;

  assign width_mask = 6'((7'd1 << current_width) - 7'd1);

  always_comb begin
    if (started && current_active) begin
      assert (current_times[1] < 10'd128);
      for (int i = 2; i <= LANES; i++) begin
        assert (current_times[i] == 10'(i) * current_times[1]);
      end
      if (!current_marker) begin
        assert ((current_offset & width_mask) == 6'd0);
        assert (current_left == 10'd0 || (current_times[1][5:0] & width_mask) == 6'd0);
      end
    end
  end

  // PROPERTIES
  // In a cycle with read_valid set, every lane i below read_count takes its element from bank
  // read_offset[i][5:3], which must have been read in the previous cycle. A fault marker's window
  // is an event with no data and reads no bank, so it is left out.
  always_comb begin
    if (started && read_valid && !read_event) begin
      for (int i = 0; i < LANES; i++) begin
        if (i < read_count) begin
          assert (read_before[read_offset[i][5:3]]);
        end
      end
    end
  end

endmodule

bind vlu_extract extract_checks u_checks (.*);
