// AHB-Lite configuration and status registers with their crossings to the core clock.
module vlu_config
  import vlu_pkg::*;
(
  // CORE CLOCK
  input  logic        clk,
  input  logic        core_reset,        // synchronized, active high
  output logic        enable,            // CONTROL.ENABLE in the core
  input  logic        status_idle,
  input  logic [1:0]  status_busy,       // per slot
  input  logic        error_line,        // one-cycle set events
  input  logic        error_xlat,
  input  logic        count_load,        // one-cycle count events
  input  logic        count_burst,
  input  logic        count_device,

  // FABRIC CLOCK
  // Only word accesses are decoded, so the size, the byte offset and the upper data bits go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hclk,
  input  logic        fabric_reset,      // synchronized, active high
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  // REGISTER MAP
  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ERROR = 10'h002;
  localparam logic [9:0] WORD_LOADS = 10'h003;
  localparam logic [9:0] WORD_BURSTS = 10'h004;
  localparam logic [9:0] WORD_DEVICE_PAGES = 10'h005;
  localparam logic [9:0] WORD_ID = 10'h006;
  localparam logic [31:0] ID_VALUE = 32'h564C_0000 + 32'(LANES);

  // GRAY CODE
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray_to_binary(gray) + 16'd1;
    return binary ^ (binary >> 1);
  endfunction

  // CORE SIDE

  logic core_control_request;
  logic core_clear_request;
  logic core_snapshot_acknowledge;

  logic control_word;                    // held in the fabric while requested
  logic [2:0] clear_word;

  // Control take
  logic control_acknowledge;
  logic control_take;

  assign control_take = core_control_request & ~control_acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_acknowledge <= 1'b0;
    end else begin
      control_acknowledge <= core_control_request;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b1;
    end else if (control_take) begin
      enable <= control_word;
    end
  end

  // Error clear take
  logic clear_acknowledge;
  logic clear_take;

  assign clear_take = core_clear_request & ~clear_acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_acknowledge <= 1'b0;
    end else begin
      clear_acknowledge <= core_clear_request;
    end
  end

  // Bit 2 has no reader in this stepping. It is kept for the FQ_FULL change of the respin.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [2:0] error_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_clear <= 3'b000;
    end else if (clear_take) begin
      error_clear <= clear_word;
    end else begin
      error_clear <= 3'b000;
    end
  end

  // Sticky error bits
  logic [1:0] error_bits;                // XLAT, LINE

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_bits <= 2'b00;
    end else begin
      error_bits <= (error_bits & ~error_clear[1:0]) | {error_xlat, error_line};
    end
  end

  // Event counters
  logic [15:0] load_gray;
  logic [15:0] burst_gray;
  logic [15:0] device_gray;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_gray <= '0;
    end else if (count_load) begin
      load_gray <= gray_increment(load_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      burst_gray <= '0;
    end else if (count_burst) begin
      burst_gray <= gray_increment(burst_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      device_gray <= '0;
    end else if (count_device) begin
      device_gray <= gray_increment(device_gray);
    end
  end

  // Snapshot settle
  // After a core reset the fabric can still take, and acknowledge, the request that the reset
  // cut off. The first new snapshot waits 15 clocks so that its word never changes under that take.
  logic [3:0] core_settle;
  logic core_settled;

  assign core_settled = &core_settle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_settle <= '0;
    end else if (!core_settled) begin
      core_settle <= core_settle + 4'd1;
    end
  end

  // Snapshot request
  logic snapshot_request;
  logic snapshot_load;

  assign snapshot_load = core_settled & ~snapshot_request & ~core_snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (core_snapshot_acknowledge) begin
      snapshot_request <= 1'b0;
    end
  end

  // Snapshot words
  // They have no reset, because a reset could change them while the other side samples them.
  // Bit 2 of the error word stays a flop with its input tied low, so that the respin can feed it.
  logic [2:0] snapshot_status;           // SLOT1_BUSY, SLOT0_BUSY, IDLE
  (* keep *) logic [2:0] snapshot_error;

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_status <= {status_busy, status_idle};
      snapshot_error <= {1'b0, error_bits};
    end
  end

  // FABRIC SIDE

  logic fabric_control_acknowledge;
  logic fabric_clear_acknowledge;
  logic fabric_snapshot_request;
  logic [15:0] fabric_load_gray;
  logic [15:0] fabric_burst_gray;
  logic [15:0] fabric_device_gray;

  // Address phase
  logic access;
  logic [9:0] access_word;
  logic access_control_write;
  logic access_error_write;

  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign access_word = ahb_haddr[11:2];
  assign access_control_write = access & ahb_hwrite & (access_word == WORD_CONTROL);
  assign access_error_write = access & ahb_hwrite & (access_word == WORD_ERROR);

  // Data phase of waited writes
  logic write_control;
  logic write_error;
  logic control_request;
  logic clear_request;
  logic control_start;
  logic control_done;
  logic clear_start;
  logic clear_done;

  assign control_start = write_control & ~control_request & ~fabric_control_acknowledge;
  assign control_done = control_request & fabric_control_acknowledge;
  assign clear_start = write_error & ~clear_request & ~fabric_clear_acknowledge;
  assign clear_done = clear_request & fabric_clear_acknowledge;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      write_control <= 1'b0;
    end else if (access_control_write) begin
      write_control <= 1'b1;
    end else if (control_done) begin
      write_control <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      write_error <= 1'b0;
    end else if (access_error_write) begin
      write_error <= 1'b1;
    end else if (clear_done) begin
      write_error <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ahb_hreadyout <= 1'b1;
    end else if (access_control_write || access_error_write) begin
      ahb_hreadyout <= 1'b0;
    end else if (control_done || clear_done) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  assign ahb_hresp = 1'b0;

  // Control request
  logic fabric_enable;                   // CONTROL.ENABLE as read back

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      fabric_enable <= 1'b1;
      control_request <= 1'b0;
    end else if (control_start) begin
      fabric_enable <= ahb_hwdata[0];
      control_request <= 1'b1;
    end else if (control_done) begin
      control_request <= 1'b0;
    end
  end

  // Error clear request
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      clear_request <= 1'b0;
    end else if (clear_start) begin
      clear_request <= 1'b1;
    end else if (clear_done) begin
      clear_request <= 1'b0;
    end
  end

  // Held words
  // They have no reset, because the core may still take a request that a fabric reset has just
  // dropped, and the word must not change under it.
  always_ff @(posedge hclk) begin
    if (control_start) begin
      control_word <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (clear_start) begin
      clear_word <= ahb_hwdata[2:0];
    end
  end

  // Snapshot settle
  // After a fabric reset the first take waits 7 clocks, for the same reason as on the core side.
  logic [2:0] fabric_settle;
  logic fabric_settled;

  assign fabric_settled = &fabric_settle;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      fabric_settle <= '0;
    end else if (!fabric_settled) begin
      fabric_settle <= fabric_settle + 3'd1;
    end
  end

  // Snapshot take
  logic snapshot_acknowledge;
  logic snapshot_take;
  logic [2:0] fabric_status;
  logic [2:0] fabric_error;              // bit 2 reads the respin's flop

  assign snapshot_take = fabric_settled & fabric_snapshot_request & ~snapshot_acknowledge;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= fabric_settled & fabric_snapshot_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      fabric_status <= 3'b000;
      fabric_error <= 3'b000;
    end else if (snapshot_take) begin
      fabric_status <= snapshot_status;
      fabric_error <= snapshot_error;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (access_word)
      WORD_CONTROL:      read_data = {31'd0, fabric_enable};
      WORD_STATUS:       read_data = {29'd0, fabric_status};
      WORD_ERROR:        read_data = {29'd0, fabric_error};
      WORD_LOADS:        read_data = {16'd0, gray_to_binary(fabric_load_gray)};
      WORD_BURSTS:       read_data = {16'd0, gray_to_binary(fabric_burst_gray)};
      WORD_DEVICE_PAGES: read_data = {16'd0, gray_to_binary(fabric_device_gray)};
      WORD_ID:           read_data = ID_VALUE;
      default:           read_data = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ahb_hrdata <= 32'd0;
    end else if (access && !ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end
  end

  // SYNCHRONIZERS

  // Into the core
  vlu_sync control_request_sync (
    .clk (clk),
    .d   (control_request),
    .q   (core_control_request)
  );

  vlu_sync clear_request_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (core_clear_request)
  );

  vlu_sync snapshot_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (core_snapshot_acknowledge)
  );

  // Into the fabric
  vlu_sync control_acknowledge_sync (
    .clk (hclk),
    .d   (control_acknowledge),
    .q   (fabric_control_acknowledge)
  );

  vlu_sync clear_acknowledge_sync (
    .clk (hclk),
    .d   (clear_acknowledge),
    .q   (fabric_clear_acknowledge)
  );

  vlu_sync snapshot_request_sync (
    .clk (hclk),
    .d   (snapshot_request),
    .q   (fabric_snapshot_request)
  );

  vlu_sync #(.WIDTH(16)) load_count_sync (
    .clk (hclk),
    .d   (load_gray),
    .q   (fabric_load_gray)
  );

  vlu_sync #(.WIDTH(16)) burst_count_sync (
    .clk (hclk),
    .d   (burst_gray),
    .q   (fabric_burst_gray)
  );

  vlu_sync #(.WIDTH(16)) device_count_sync (
    .clk (hclk),
    .d   (device_gray),
    .q   (fabric_device_gray)
  );

endmodule
