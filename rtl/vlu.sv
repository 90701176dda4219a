// Strided and indexed vector load unit of one vector core.
module vlu
  import vlu_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,              // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // DISPATCH
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [1:0]   dispatch_kind,
  input  logic         dispatch_fof,
  input  logic         dispatch_masked,
  input  logic [1:0]   dispatch_width,
  input  logic [1:0]   dispatch_index_width,
  input  logic [47:0]  dispatch_base,
  input  logic [47:0]  dispatch_stride,
  input  logic [10:0]  dispatch_vl,
  input  logic [4:0]   dispatch_vd,
  input  logic [5:0]   dispatch_tag,

  // INDEX READ PORT
  input  logic         index_valid,
  input  logic [255:0] index_data,

  // REGISTER-FILE WRITE PORT
  output logic         rf_valid,
  output logic [5:0]   rf_row,
  output logic [511:0] rf_data,
  output logic [63:0]  rf_be,
  output logic [5:0]   rf_tag,

  // REQUESTS TO THE L2 AND TLB
  output logic         req_valid,
  output logic         req_burst,
  output logic [41:0]  req_line_addr,
  output logic [5:0]   req_lines,
  output logic [6:0]   req_tag,
  output logic         req_xlat,
  output logic [35:0]  req_xlat_vpn,
  output logic [6:0]   req_xlat_tag,
  input  logic         req_credit,

  // LINE RETURN
  input  logic         line_valid,
  input  logic [6:0]   line_tag,
  input  logic [511:0] line_data,

  // TRANSLATION RESPONSE
  input  logic         xlat_valid,
  input  logic [6:0]   xlat_tag,
  input  logic         xlat_fault,
  input  logic         xlat_cause,
  input  logic         xlat_device,

  // COMMIT
  input  logic         commit_oldest_valid,
  input  logic [5:0]   commit_oldest_tag,
  input  logic         commit_retire,
  input  logic [5:0]   commit_retire_tag,
  input  logic         commit_flush,
  output logic         commit_busy,

  // FAULT AND COMPLETION REPORT
  output logic         fault_valid,
  input  logic         fault_ready,
  output logic [1:0]   fault_kind,
  output logic [5:0]   fault_tag,
  output logic [9:0]   fault_element,
  output logic [1:0]   fault_cause,

  // AHB-LITE CONFIGURATION AND STATUS
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  assign scan_out = '0;

  // ======================================================================
  // RESETS
  // ======================================================================

  logic core_reset_n;
  logic core_reset;
  logic fabric_reset_n;
  logic fabric_reset;

  vlu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  vlu_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (fabric_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign fabric_reset = !fabric_reset_n;

  // ======================================================================
  // SIGNALS BETWEEN UNITS
  // ======================================================================

  // Commit registers
  logic                  flush;
  logic                  oldest_valid;
  logic [5:0]            oldest_tag;

  // Load table
  logic [1:0][7:0]       load_valid;
  logic [1:0][7:0][5:0]  load_tag;
  logic [1:0][7:0][4:0]  load_vd;
  logic [1:0][7:0][1:0]  load_width;
  logic [1:0][7:0][10:0] load_vl;
  logic [1:0][7:0]       load_masked;
  logic [1:0][7:0]       load_fof;
  logic [1:0][7:0][1:0]  load_step_mode;
  logic [1:0][7:0][6:0]  load_step;
  logic [1:0][7:0]       load_front_done;
  logic [1:0][7:0][10:0] load_entries;
  logic                  load_free;
  logic                  load_free_slot;
  logic [2:0]            load_free_seq;

  // Streams and front ends
  logic                  stream_push;
  logic                  stream_slot;
  logic [2:0]            stream_load;
  logic [5:0]            stream_index_beats;
  logic                  stream_masked;
  logic                  stream_done;
  logic                  stream_done_slot;
  logic                  walk_valid;
  logic                  walk_slot;
  logic [2:0]            walk_load;
  logic [1:0]            walk_kind;
  logic [1:0]            walk_index_width;
  logic [47:0]           walk_base;
  logic [47:0]           walk_stride;
  logic                  walk_take;
  logic [1:0]            front_release;
  logic [1:0][2:0]       front_load;

  // Index buffer reads
  logic                  v0_read;
  logic                  v0_read_slot;
  logic [5:0]            v0_read_row;
  logic                  v0_grant;
  logic [255:0]          v0_data;
  logic                  generator_read;
  logic                  generator_read_slot;
  logic [5:0]            generator_read_row;
  logic                  generator_grant;
  logic [255:0]          generator_data;

  // Address generators
  logic                  lane_init;
  logic [7:0]            lane_launch;
  logic                  lane_step;
  logic                  lane_indexed;
  logic [47:0]           lane_stride;
  logic [1:0]            lane_index_width;
  logic [1:0]            lane_index_part;
  logic [255:0]          lane_index_row;
  logic [7:0]            lane_active;
  logic                  lane_advance;
  logic [47:0]           lane_base;
  logic [1:0]            lane_width;
  logic [7:0][47:0]      lane_address;
  logic [7:0]            lane_address_active;
  logic [7:0]            lane_misaligned;

  // Issue
  logic                  emap_write;
  logic                  emap_write_slot;
  logic [27:0]           emap_write_entry;
  logic [1:0]            emap_free;
  logic [1:0]            emap_two_free;
  logic                  fault_write;
  logic                  fault_write_slot;
  logic [45:0]           fault_write_entry;
  logic [1:0]            fault_free;
  logic                  line_reserve;
  logic                  line_reserve_slot;
  logic [6:0]            line_reserve_count;
  logic [1:0][6:0]       line_free_count;
  logic [1:0][5:0]       line_tail;

  // Request register
  logic                  beat_valid;
  logic                  beat_burst;
  logic [41:0]           beat_line_address;
  logic [5:0]            beat_lines;
  logic [6:0]            beat_tag;
  logic                  beat_xlat;
  logic [35:0]           beat_xlat_vpn;
  logic [6:0]            beat_xlat_tag;
  logic [3:0]            credits;
  logic                  request_valid;

  // Line rings and the extract
  logic [1:0][63:0]      line_arrived;
  logic                  line_release;
  logic                  line_release_slot;
  logic [5:0]            line_release_index;
  logic [1:0]            line_release_count;

  // Windows
  logic                  window_ready;
  logic                  window_valid;
  logic                  window_event;
  logic                  window_last;
  logic                  window_slot;
  logic                  window_seq;
  logic [5:0]            window_tag;
  logic                  window_masked;
  logic [1:0]            window_width;
  logic [9:0]            window_element;
  logic [5:0]            window_row;
  logic [511:0]          window_data;
  logic [63:0]           window_enable;

  // Commit inputs
  logic                  entry_done;
  logic                  entry_done_slot;
  logic                  entry_done_seq;
  logic                  entry_done_marker;
  logic [1:0]            fault_head_valid;
  logic [1:0]            fault_head_seq;
  logic [1:0][9:0]       fault_head_element;
  logic [1:0][1:0]       fault_head_cause;
  logic [1:0]            fault_pop;

  // Status and events
  logic                  enable;
  logic                  status_idle;
  logic [1:0]            status_busy;
  logic                  error_line;
  logic                  error_xlat;
  logic                  count_load;
  logic                  count_burst;
  logic                  count_device;

  // The ring-full event has no reader until the FQ_FULL change of the respin
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  fault_filled;
  /* verilator lint_on UNUSEDSIGNAL */

  // Memory ports
  logic [1:0]            index_buffer_enable;
  logic [1:0]            index_buffer_write;
  logic [1:0][5:0]       index_buffer_address;
  logic [1:0][255:0]     index_buffer_write_data;
  logic [1:0][255:0]     index_buffer_read_data;
  logic [1:0]            split_list_enable;
  logic [1:0]            split_list_write;
  logic [1:0][5:0]       split_list_address;
  logic [1:0][20:0]      split_list_write_data;
  logic [1:0][20:0]      split_list_read_data;
  logic [1:0]            element_map_enable;
  logic [1:0]            element_map_write;
  logic [1:0][5:0]       element_map_address;
  logic [1:0][27:0]      element_map_write_data;
  logic [1:0][27:0]      element_map_read_data;
  logic [7:0]            line_bank_write;
  logic [7:0][6:0]       line_bank_write_address;
  logic [7:0][63:0]      line_bank_write_data;
  logic [7:0]            line_bank_read;
  logic [7:0][6:0]       line_bank_read_address;
  logic [7:0][63:0]      line_bank_read_data;
  logic [1:0]            fault_queue_enable;
  logic [1:0]            fault_queue_write;
  logic [1:0][4:0]       fault_queue_address;
  logic [1:0][45:0]      fault_queue_write_data;
  logic [1:0][45:0]      fault_queue_read_data;

  // ======================================================================
  // ADDRESS PATH
  // ======================================================================

  logic ready;

  // Both fall with the asynchronous assertion of the core reset
  assign dispatch_ready = ready && core_reset_n;
  assign req_valid = request_valid && core_reset_n;

  vlu_dispatch u_dispatch (
    .clk                  (clk),
    .core_reset           (core_reset),
    .flush                (flush),
    .enable               (enable),
    .dispatch_valid       (dispatch_valid),
    .dispatch_ready       (ready),
    .dispatch_kind        (dispatch_kind),
    .dispatch_fof         (dispatch_fof),
    .dispatch_masked      (dispatch_masked),
    .dispatch_width       (dispatch_width),
    .dispatch_index_width (dispatch_index_width),
    .dispatch_base        (dispatch_base),
    .dispatch_stride      (dispatch_stride),
    .dispatch_vl          (dispatch_vl),
    .dispatch_vd          (dispatch_vd),
    .dispatch_tag         (dispatch_tag),
    .load_valid           (load_valid),
    .load_tag             (load_tag),
    .load_vd              (load_vd),
    .load_width           (load_width),
    .load_vl              (load_vl),
    .load_masked          (load_masked),
    .load_fof             (load_fof),
    .load_step_mode       (load_step_mode),
    .load_step            (load_step),
    .load_free            (load_free),
    .load_free_slot       (load_free_slot),
    .load_free_seq        (load_free_seq),
    .stream_push          (stream_push),
    .stream_slot          (stream_slot),
    .stream_load          (stream_load),
    .stream_index_beats   (stream_index_beats),
    .stream_masked        (stream_masked),
    .stream_done          (stream_done),
    .stream_done_slot     (stream_done_slot),
    .walk_valid           (walk_valid),
    .walk_slot            (walk_slot),
    .walk_load            (walk_load),
    .walk_kind            (walk_kind),
    .walk_index_width     (walk_index_width),
    .walk_base            (walk_base),
    .walk_stride          (walk_stride),
    .walk_take            (walk_take),
    .front_release        (front_release),
    .front_load           (front_load),
    .status_idle          (status_idle),
    .status_busy          (status_busy),
    .commit_busy          (commit_busy)
  );

  vlu_index_fill u_index_fill (
    .clk                     (clk),
    .core_reset              (core_reset),
    .flush                   (flush),
    .scan_en                 (scan_en),
    .index_valid             (index_valid),
    .index_data              (index_data),
    .stream_push             (stream_push),
    .stream_slot             (stream_slot),
    .stream_load             (stream_load),
    .stream_index_beats      (stream_index_beats),
    .stream_masked           (stream_masked),
    .stream_done             (stream_done),
    .stream_done_slot        (stream_done_slot),
    .v0_read                 (v0_read),
    .v0_read_slot            (v0_read_slot),
    .v0_read_row             (v0_read_row),
    .v0_grant                (v0_grant),
    .v0_data                 (v0_data),
    .generator_read          (generator_read),
    .generator_read_slot     (generator_read_slot),
    .generator_read_row      (generator_read_row),
    .generator_grant         (generator_grant),
    .generator_data          (generator_data),
    .index_buffer_enable     (index_buffer_enable),
    .index_buffer_write      (index_buffer_write),
    .index_buffer_address    (index_buffer_address),
    .index_buffer_write_data (index_buffer_write_data),
    .index_buffer_read_data  (index_buffer_read_data)
  );

  for (genvar i = 0; i < 8; i++) begin : g_agu
    vlu_agu #(
      .LANE (i)
    ) u_agu (
      .clk            (clk),
      .init           (lane_init),
      .launch         (lane_launch[i]),
      .step           (lane_step),
      .indexed        (lane_indexed),
      .stride         (lane_stride),
      .index_width    (lane_index_width),
      .index_part     (lane_index_part),
      .index_row      (lane_index_row),
      .active         (lane_active[i]),
      .advance        (lane_advance),
      .base           (lane_base),
      .width          (lane_width),
      .address        (lane_address[i]),
      .address_active (lane_address_active[i]),
      .misaligned     (lane_misaligned[i])
    );
  end

  vlu_splitter u_splitter (
    .clk                   (clk),
    .core_reset            (core_reset),
    .flush                 (flush),
    .scan_en               (scan_en),
    .walk_valid            (walk_valid),
    .walk_slot             (walk_slot),
    .walk_load             (walk_load),
    .walk_kind             (walk_kind),
    .walk_index_width      (walk_index_width),
    .walk_base             (walk_base),
    .walk_stride           (walk_stride),
    .walk_take             (walk_take),
    .front_release         (front_release),
    .front_load            (front_load),
    .load_valid            (load_valid),
    .load_tag              (load_tag),
    .load_width            (load_width),
    .load_vl               (load_vl),
    .load_masked           (load_masked),
    .load_fof              (load_fof),
    .load_front_done       (load_front_done),
    .load_entries          (load_entries),
    .load_free             (load_free),
    .load_free_slot        (load_free_slot),
    .load_free_seq         (load_free_seq),
    .generator_read        (generator_read),
    .generator_read_slot   (generator_read_slot),
    .generator_read_row    (generator_read_row),
    .generator_grant       (generator_grant),
    .generator_data        (generator_data),
    .lane_init             (lane_init),
    .lane_launch           (lane_launch),
    .lane_step             (lane_step),
    .lane_indexed          (lane_indexed),
    .lane_stride           (lane_stride),
    .lane_index_width      (lane_index_width),
    .lane_index_part       (lane_index_part),
    .lane_index_row        (lane_index_row),
    .lane_active           (lane_active),
    .lane_advance          (lane_advance),
    .lane_base             (lane_base),
    .lane_width            (lane_width),
    .lane_address          (lane_address),
    .lane_address_active   (lane_address_active),
    .lane_misaligned       (lane_misaligned),
    .emap_write            (emap_write),
    .emap_write_slot       (emap_write_slot),
    .emap_write_entry      (emap_write_entry),
    .emap_free             (emap_free),
    .emap_two_free         (emap_two_free),
    .fault_write           (fault_write),
    .fault_write_slot      (fault_write_slot),
    .fault_write_entry     (fault_write_entry),
    .fault_free            (fault_free),
    .line_reserve          (line_reserve),
    .line_reserve_slot     (line_reserve_slot),
    .line_reserve_count    (line_reserve_count),
    .line_free_count       (line_free_count),
    .line_tail             (line_tail),
    .beat_valid            (beat_valid),
    .beat_burst            (beat_burst),
    .beat_line_address     (beat_line_address),
    .beat_lines            (beat_lines),
    .beat_tag              (beat_tag),
    .beat_xlat             (beat_xlat),
    .beat_xlat_vpn         (beat_xlat_vpn),
    .beat_xlat_tag         (beat_xlat_tag),
    .credits               (credits),
    .xlat_valid            (xlat_valid),
    .xlat_tag              (xlat_tag),
    .xlat_fault            (xlat_fault),
    .xlat_cause            (xlat_cause),
    .xlat_device           (xlat_device),
    .oldest_valid          (oldest_valid),
    .oldest_tag            (oldest_tag),
    .split_list_enable     (split_list_enable),
    .split_list_write      (split_list_write),
    .split_list_address    (split_list_address),
    .split_list_write_data (split_list_write_data),
    .split_list_read_data  (split_list_read_data),
    .error_xlat            (error_xlat),
    .count_device          (count_device)
  );

  vlu_request u_request (
    .clk               (clk),
    .core_reset        (core_reset),
    .beat_valid        (beat_valid),
    .beat_burst        (beat_burst),
    .beat_line_address (beat_line_address),
    .beat_lines        (beat_lines),
    .beat_tag          (beat_tag),
    .beat_xlat         (beat_xlat),
    .beat_xlat_vpn     (beat_xlat_vpn),
    .beat_xlat_tag     (beat_xlat_tag),
    .credits           (credits),
    .req_valid         (request_valid),
    .req_burst         (req_burst),
    .req_line_addr     (req_line_addr),
    .req_lines         (req_lines),
    .req_tag           (req_tag),
    .req_xlat          (req_xlat),
    .req_xlat_vpn      (req_xlat_vpn),
    .req_xlat_tag      (req_xlat_tag),
    .req_credit        (req_credit),
    .count_burst       (count_burst)
  );

  // ======================================================================
  // DATA PATH
  // ======================================================================

  vlu_line_buffer u_line_buffer (
    .clk                     (clk),
    .core_reset              (core_reset),
    .flush                   (flush),
    .scan_en                 (scan_en),
    .line_valid              (line_valid),
    .line_tag                (line_tag),
    .line_data               (line_data),
    .line_reserve            (line_reserve),
    .line_reserve_slot       (line_reserve_slot),
    .line_reserve_count      (line_reserve_count),
    .line_free_count         (line_free_count),
    .line_tail               (line_tail),
    .line_arrived            (line_arrived),
    .line_release            (line_release),
    .line_release_slot       (line_release_slot),
    .line_release_index      (line_release_index),
    .line_release_count      (line_release_count),
    .line_bank_write         (line_bank_write),
    .line_bank_write_address (line_bank_write_address),
    .line_bank_write_data    (line_bank_write_data),
    .error_line              (error_line)
  );

  vlu_extract u_extract (
    .clk                    (clk),
    .core_reset             (core_reset),
    .flush                  (flush),
    .load_valid             (load_valid),
    .load_tag               (load_tag),
    .load_vd                (load_vd),
    .load_width             (load_width),
    .load_masked            (load_masked),
    .load_step_mode         (load_step_mode),
    .load_step              (load_step),
    .load_front_done        (load_front_done),
    .load_entries           (load_entries),
    .load_free              (load_free),
    .load_free_slot         (load_free_slot),
    .load_free_seq          (load_free_seq),
    .emap_write             (emap_write),
    .emap_write_slot        (emap_write_slot),
    .emap_write_entry       (emap_write_entry),
    .emap_free              (emap_free),
    .emap_two_free          (emap_two_free),
    .element_map_enable     (element_map_enable),
    .element_map_write      (element_map_write),
    .element_map_address    (element_map_address),
    .element_map_write_data (element_map_write_data),
    .element_map_read_data  (element_map_read_data),
    .line_arrived           (line_arrived),
    .line_tail              (line_tail),
    .line_release           (line_release),
    .line_release_slot      (line_release_slot),
    .line_release_index     (line_release_index),
    .line_release_count     (line_release_count),
    .line_bank_read         (line_bank_read),
    .line_bank_read_address (line_bank_read_address),
    .line_bank_read_data    (line_bank_read_data),
    .window_ready           (window_ready),
    .window_valid           (window_valid),
    .window_event           (window_event),
    .window_last            (window_last),
    .window_slot            (window_slot),
    .window_seq             (window_seq),
    .window_tag             (window_tag),
    .window_masked          (window_masked),
    .window_width           (window_width),
    .window_element         (window_element),
    .window_row             (window_row),
    .window_data            (window_data),
    .window_enable          (window_enable)
  );

  vlu_rf_write u_rf_write (
    .clk               (clk),
    .core_reset        (core_reset),
    .flush             (flush),
    .scan_en           (scan_en),
    .load_valid        (load_valid),
    .load_front_done   (load_front_done),
    .load_entries      (load_entries),
    .load_free         (load_free),
    .load_free_slot    (load_free_slot),
    .load_free_seq     (load_free_seq),
    .window_ready      (window_ready),
    .window_valid      (window_valid),
    .window_event      (window_event),
    .window_last       (window_last),
    .window_slot       (window_slot),
    .window_seq        (window_seq),
    .window_tag        (window_tag),
    .window_masked     (window_masked),
    .window_width      (window_width),
    .window_element    (window_element),
    .window_row        (window_row),
    .window_data       (window_data),
    .window_enable     (window_enable),
    .v0_read           (v0_read),
    .v0_read_slot      (v0_read_slot),
    .v0_read_row       (v0_read_row),
    .v0_grant          (v0_grant),
    .v0_data           (v0_data),
    .rf_valid          (rf_valid),
    .rf_row            (rf_row),
    .rf_data           (rf_data),
    .rf_be             (rf_be),
    .rf_tag            (rf_tag),
    .entry_done        (entry_done),
    .entry_done_slot   (entry_done_slot),
    .entry_done_seq    (entry_done_seq),
    .entry_done_marker (entry_done_marker)
  );

  vlu_fault_queue u_fault_rings (
    .clk                    (clk),
    .core_reset             (core_reset),
    .flush                  (flush),
    .fault_write            (fault_write),
    .fault_write_slot       (fault_write_slot),
    .fault_write_entry      (fault_write_entry),
    .fault_free             (fault_free),
    .fault_filled           (fault_filled),
    .fault_head_valid       (fault_head_valid),
    .fault_head_seq         (fault_head_seq),
    .fault_head_element     (fault_head_element),
    .fault_head_cause       (fault_head_cause),
    .fault_pop              (fault_pop),
    .fault_queue_enable     (fault_queue_enable),
    .fault_queue_write      (fault_queue_write),
    .fault_queue_address    (fault_queue_address),
    .fault_queue_write_data (fault_queue_write_data),
    .fault_queue_read_data  (fault_queue_read_data)
  );

  vlu_commit u_commit (
    .clk                 (clk),
    .core_reset          (core_reset),
    .commit_oldest_valid (commit_oldest_valid),
    .commit_oldest_tag   (commit_oldest_tag),
    .commit_retire       (commit_retire),
    .commit_retire_tag   (commit_retire_tag),
    .commit_flush        (commit_flush),
    .flush               (flush),
    .oldest_valid        (oldest_valid),
    .oldest_tag          (oldest_tag),
    .load_valid          (load_valid),
    .load_tag            (load_tag),
    .load_fof            (load_fof),
    .load_front_done     (load_front_done),
    .load_entries        (load_entries),
    .load_free           (load_free),
    .load_free_slot      (load_free_slot),
    .load_free_seq       (load_free_seq),
    .entry_done          (entry_done),
    .entry_done_slot     (entry_done_slot),
    .entry_done_seq      (entry_done_seq),
    .entry_done_marker   (entry_done_marker),
    .fault_head_valid    (fault_head_valid),
    .fault_head_seq      (fault_head_seq),
    .fault_head_element  (fault_head_element),
    .fault_head_cause    (fault_head_cause),
    .fault_pop           (fault_pop),
    .fault_valid         (fault_valid),
    .fault_ready         (fault_ready),
    .fault_kind          (fault_kind),
    .fault_tag           (fault_tag),
    .fault_element       (fault_element),
    .fault_cause         (fault_cause),
    .count_load          (count_load)
  );

  // ======================================================================
  // CONFIGURATION, STATUS AND SPARES
  // ======================================================================

  vlu_config u_config (
    .clk           (clk),
    .core_reset    (core_reset),
    .enable        (enable),
    .status_idle   (status_idle),
    .status_busy   (status_busy),
    .error_line    (error_line),
    .error_xlat    (error_xlat),
    .count_load    (count_load),
    .count_burst   (count_burst),
    .count_device  (count_device),
    .hclk          (hclk),
    .fabric_reset  (fabric_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  vlu_spare #(
    .GROUPS (SPARE_CORE_GROUPS)
  ) u_spare_core (
    .clk (clk)
  );

  vlu_spare #(
    .GROUPS (SPARE_FABRIC_GROUPS)
  ) u_spare_fabric (
    .clk (hclk)
  );

  // ======================================================================
  // MEMORIES
  // ======================================================================

  vlu_sram_64x256 u_index_buffer [1:0] (
    .clk        (clk),
    .enable     (index_buffer_enable),
    .write      (index_buffer_write),
    .address    (index_buffer_address),
    .write_data (index_buffer_write_data),
    .read_data  (index_buffer_read_data)
  );

  vlu_sram_64x21 u_split_list [1:0] (
    .clk        (clk),
    .enable     (split_list_enable),
    .write      (split_list_write),
    .address    (split_list_address),
    .write_data (split_list_write_data),
    .read_data  (split_list_read_data)
  );

  vlu_sram_64x28 u_element_map [1:0] (
    .clk        (clk),
    .enable     (element_map_enable),
    .write      (element_map_write),
    .address    (element_map_address),
    .write_data (element_map_write_data),
    .read_data  (element_map_read_data)
  );

  vlu_sram_128x64 u_line_bank [7:0] (
    .clk           (clk),
    .write         (line_bank_write),
    .write_address (line_bank_write_address),
    .write_data    (line_bank_write_data),
    .read          (line_bank_read),
    .read_address  (line_bank_read_address),
    .read_data     (line_bank_read_data)
  );

  vlu_sram_32x46 u_fault_queue [1:0] (
    .clk        (clk),
    .enable     (fault_queue_enable),
    .write      (fault_queue_write),
    .address    (fault_queue_address),
    .write_data (fault_queue_write_data),
    .read_data  (fault_queue_read_data)
  );

endmodule
