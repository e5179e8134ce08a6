// Status counters

module dlt_counters
  import dlt_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             accepted,
  input  logic [NUM_BANKS-1:0]   hit,
  input  logic [NUM_BANKS-1:0]   miss,
  input  logic [NUM_BANKS-1:0]   evict,
  input  logic [NUM_BANKS*3-1:0] drops,
  input  logic                   flush_taken,
  input  logic                   hint_taken,
  output logic [COUNTERS*32-1:0] counters
);

  localparam int INC_W = 5;

  // Sum event bits and drop counts
  function automatic logic [INC_W-1:0] ones(input logic [NUM_BANKS-1:0] bits);
    logic [INC_W-1:0] total;
    total = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      total = total + INC_W'(bits[b]);
    end
    return total;
  endfunction

  function automatic logic [INC_W-1:0] drop_total(input logic [NUM_BANKS*3-1:0] counts);
    logic [INC_W-1:0] total;
    total = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      total = total + INC_W'(counts[b*3 +: 3]);
    end
    return total;
  endfunction

  // Register the pulses, which arrive from across the block
  logic [1:0]             accepted_q;
  logic [NUM_BANKS-1:0]   hit_q;
  logic [NUM_BANKS-1:0]   miss_q;
  logic [NUM_BANKS-1:0]   evict_q;
  logic [NUM_BANKS*3-1:0] drops_q;
  logic                   flush_taken_q;
  logic                   hint_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= '0;
      hit_q <= '0;
      miss_q <= '0;
      evict_q <= '0;
      drops_q <= '0;
      flush_taken_q <= 1'b0;
      hint_taken_q <= 1'b0;
    end else begin
      accepted_q <= accepted;
      hit_q <= hit;
      miss_q <= miss;
      evict_q <= evict;
      drops_q <= drops;
      flush_taken_q <= flush_taken;
      hint_taken_q <= hint_taken;
    end
  end

  // Form the increments
  logic [COUNTERS-1:0][INC_W-1:0] increment;

  assign increment[CNT_EVENTS] = INC_W'(accepted_q[0]) + INC_W'(accepted_q[1]);
  assign increment[CNT_HITS] = ones(hit_q);
  assign increment[CNT_MISSES] = ones(miss_q);
  assign increment[CNT_EVICTIONS] = ones(evict_q);
  assign increment[CNT_FLUSHES] = INC_W'(flush_taken_q);
  assign increment[CNT_HINTS] = INC_W'(hint_taken_q);
  assign increment[CNT_HINT_DROPS] = drop_total(drops_q);

  // Count, wrapping at 2^32
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] value;

    always_ff @(posedge clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[i]);
      end
    end

    assign counters[i*32 +: 32] = value;
  end

endmodule
