// Sizes and field codes shared by the load unit's modules.
package vlu_pkg;

  // SIZING
  localparam int LANES = 8;            // extract lanes, fixed at the first synthesis
  localparam int SLOTS = 2;            // load slots
  localparam int LOADS_PER_SLOT = 8;   // load table entries of a slot
  localparam int LOAD_BITS = 3;
  localparam int ADDR_BITS = 48;
  localparam int VPN_BITS = 36;
  localparam int LINE_ADDR_BITS = 42;
  localparam int ELEMENT_BITS = 10;    // element index
  localparam int VL_BITS = 11;
  localparam int TAG_BITS = 6;         // ROB tag
  localparam int RING_BITS = 6;        // element map, split list and line ring index
  localparam int FAULT_RING_BITS = 5;
  localparam int RUN_QUEUE_DEPTH = 10;  // waiting runs of a slot, the head run included

  // SPARE CELLS
  localparam int SPARE_CORE_GROUPS = 296;   // on clk, spread over the core
  localparam int SPARE_FABRIC_GROUPS = 8;   // on hclk, around the configuration unit

  // LOAD KINDS
  localparam logic [1:0] KIND_UNIT = 2'd0;
  localparam logic [1:0] KIND_STRIDED = 2'd1;
  localparam logic [1:0] KIND_INDEXED = 2'd2;

  // REPORT KINDS
  localparam logic [1:0] REPORT_DONE = 2'd0;
  localparam logic [1:0] REPORT_FAULT = 2'd1;
  localparam logic [1:0] REPORT_TRIM = 2'd2;

  // FAULT CAUSES
  localparam logic [1:0] CAUSE_PAGE = 2'd0;
  localparam logic [1:0] CAUSE_ACCESS = 2'd1;
  localparam logic [1:0] CAUSE_MISALIGNED = 2'd2;

endpackage
