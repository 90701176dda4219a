// Index fill: stream queue, index-buffer writes and the arbitration of the buffer's one port.
module vlu_index_fill (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  flush,
  input  logic                  scan_en,

  // Index read port
  input  logic                  index_valid,
  input  logic [255:0]          index_data,

  // Streams from dispatch
  input  logic                  stream_push,
  input  logic                  stream_slot,
  input  logic [2:0]            stream_load,
  input  logic [5:0]            stream_index_beats,
  input  logic                  stream_masked,
  output logic                  stream_done,
  output logic                  stream_done_slot,

  // v0 reads of the write port
  input  logic                  v0_read,
  input  logic                  v0_read_slot,
  input  logic [5:0]            v0_read_row,
  output logic                  v0_grant,
  output logic [255:0]          v0_data,

  // Reads of the address generators
  input  logic                  generator_read,
  input  logic                  generator_read_slot,
  input  logic [5:0]            generator_read_row,
  output logic                  generator_grant,
  output logic [255:0]          generator_data,

  // Ports of u_index_buffer[1:0]
  output logic [1:0]            index_buffer_enable,
  output logic [1:0]            index_buffer_write,
  output logic [1:0][5:0]       index_buffer_address,
  output logic [1:0][255:0]     index_buffer_write_data,
  input  logic [1:0][255:0]     index_buffer_read_data
);

  // BEAT REGISTER
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= index_valid;
    end
  end

  vlu_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (index_valid),
    .reset   (core_reset),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= index_data;
  end

  // STREAM QUEUE
  typedef struct packed {
    logic       slot;
    logic [2:0] load;
    logic [5:0] index_beats;
    logic       masked;
  } stream_t;

  stream_t [1:0] queue;
  logic [1:0]    queue_count;
  logic [5:0]    beat_count;
  stream_t       head;
  logic          beat_write;
  logic [5:0]    stream_beats;
  logic          stream_last;
  logic          in_index_part;
  logic [1:0]    mask_beat;
  logic [5:0]    write_row;

  // Row of the beat
  assign head = queue[0];
  assign beat_write = beat_valid && queue_count != 2'd0 && !flush;
  assign stream_beats = head.index_beats + (head.masked ? 6'd4 : 6'd0);
  assign stream_last = beat_count == stream_beats - 6'd1;
  assign in_index_part = beat_count < head.index_beats;
  assign mask_beat = 2'(beat_count - head.index_beats);
  assign write_row = in_index_part ? beat_count : {1'b1, head.load, mask_beat};

  // End of the stream
  assign stream_done = beat_write && stream_last;
  assign stream_done_slot = head.slot;

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      queue_count <= '0;
      beat_count <= '0;
    end else begin
      if (stream_done) begin
        queue[0] <= queue[1];
        beat_count <= '0;
      end else if (beat_write) begin
        beat_count <= beat_count + 6'd1;
      end
      if (stream_push) begin
        queue[stream_done ? queue_count - 2'd1 : queue_count] <= '{
          slot: stream_slot,
          load: stream_load,
          index_beats: stream_index_beats,
          masked: stream_masked
        };
      end
      queue_count <= queue_count + 2'(stream_push) - 2'(stream_done);
    end
  end

  // PORT ARBITRATION
  // Beat, then v0, then generators
  logic [1:0] write_here;
  logic [1:0] v0_here;
  logic [1:0] generator_here;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      write_here[slot] = beat_write && head.slot == 1'(slot);
      v0_here[slot] = v0_read && v0_read_slot == 1'(slot) && !write_here[slot];
      generator_here[slot] = generator_read && generator_read_slot == 1'(slot)
                          && !write_here[slot] && !(v0_read && v0_read_slot == 1'(slot));
      index_buffer_enable[slot] = write_here[slot] || v0_here[slot] || generator_here[slot];
      index_buffer_write[slot] = write_here[slot];
      index_buffer_write_data[slot] = beat_data;
      if (write_here[slot]) begin
        index_buffer_address[slot] = write_row;
      end else if (v0_here[slot]) begin
        index_buffer_address[slot] = v0_read_row;
      end else begin
        index_buffer_address[slot] = generator_read_row;
      end
    end
  end

  assign v0_grant = |v0_here;
  assign generator_grant = |generator_here;

  // READ DATA
  logic v0_data_slot;
  logic generator_data_slot;

  always_ff @(posedge clk) begin
    v0_data_slot <= v0_read_slot;
    generator_data_slot <= generator_read_slot;
  end

  assign v0_data = index_buffer_read_data[v0_data_slot];
  assign generator_data = index_buffer_read_data[generator_data_slot];

endmodule
