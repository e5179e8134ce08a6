// Deneb-DLT package

package dlt_pkg;

  // event and page fields
  localparam int ADDR_W = 34;
  localparam int PAGE_W = 28;
  localparam int LINE_W = 6;
  localparam int SET_W = 8;
  localparam int MASK_W = 64;
  localparam int CNT_W = 6;
  localparam int WAYS = 4;
  localparam int SETS = 256;

  // bank queue entry: line address and write flag
  localparam int EVENT_W = ADDR_W + 1;

  // flush record: page and mask
  localparam int FLUSH_W = PAGE_W + MASK_W;

  // ring frame and registers
  localparam int RING_ADDR_W = 16;
  localparam int RING_DATA_W = 32;
  localparam int DECAY_W = 20;
  localparam int SCAN_W = 16;
  localparam int COUNTERS = 7;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_DECAY_INTERVAL = 8'h01;
  localparam logic [7:0] REG_SCAN_INTERVAL = 8'h02;
  localparam logic [7:0] REG_THRESHOLDS = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_EVENTS = 8'h10;

  // configuration reset values
  localparam logic [DECAY_W-1:0] DECAY_RESET = 20'h10000;
  localparam logic [SCAN_W-1:0] SCAN_RESET = 16'h0400;
  localparam logic [CNT_W-1:0] COLD_RESET = 6'd1;
  localparam logic [CNT_W-1:0] HOT_RESET = 6'd16;
  localparam int DECAY_MIN = 4096;

  // configuration word carried across the crossing
  localparam int CFG_W = 1 + DECAY_W + SCAN_W + 2 * CNT_W;

  // status counter order
  localparam int CNT_EVENTS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_MISSES = 2;
  localparam int CNT_EVICTIONS = 3;
  localparam int CNT_FLUSHES = 4;
  localparam int CNT_HINTS = 5;
  localparam int CNT_HINT_DROPS = 6;

  // tag width: three banks keep page[0] in the tag
  function automatic int tag_width(input int banks);
    return (banks == 4) ? 18 : 19;
  endfunction

endpackage
