// East strip record transfer

module dlt_east
  import dlt_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [NUM_BANKS-1:0]        fl_valid,
  input  logic [NUM_BANKS*PAGE_W-1:0] fl_page,
  input  logic [NUM_BANKS*MASK_W-1:0] fl_mask,
  output logic [NUM_BANKS-1:0]        fl_pop,
  input  logic [NUM_BANKS-1:0]        ht_valid,
  input  logic [NUM_BANKS*PAGE_W-1:0] ht_page,
  output logic [NUM_BANKS-1:0]        ht_pop,

  output logic                        flush_valid,
  input  logic                        flush_ready,
  output logic [PAGE_W-1:0]           flush_page,
  output logic [MASK_W-1:0]           flush_mask,
  output logic                        hint_valid,
  input  logic                        hint_ready,
  output logic [PAGE_W-1:0]           hint_page,

  output logic                        flush_taken,
  output logic                        hint_taken
);

  // Pack each bank's flush record as page and mask
  logic [NUM_BANKS*FLUSH_W-1:0] fl_record;
  logic [FLUSH_W-1:0]           flush_record;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pack
    assign fl_record[b*FLUSH_W +: FLUSH_W] = {fl_page[b*PAGE_W +: PAGE_W], fl_mask[b*MASK_W +: MASK_W]};
  end

  // Move flush records east
  dlt_east_channel #(
    .NUM_BANKS (NUM_BANKS),
    .WIDTH     (FLUSH_W)
  ) u_flush (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bank_valid (fl_valid),
    .bank_data  (fl_record),
    .bank_pop   (fl_pop),
    .out_valid  (flush_valid),
    .out_ready  (flush_ready),
    .out_data   (flush_record),
    .taken      (flush_taken)
  );

  assign flush_page = flush_record[FLUSH_W-1:MASK_W];
  assign flush_mask = flush_record[MASK_W-1:0];

  // Move hint records east
  dlt_east_channel #(
    .NUM_BANKS (NUM_BANKS),
    .WIDTH     (PAGE_W)
  ) u_hint (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bank_valid (ht_valid),
    .bank_data  (ht_page),
    .bank_pop   (ht_pop),
    .out_valid  (hint_valid),
    .out_ready  (hint_ready),
    .out_data   (hint_page),
    .taken      (hint_taken)
  );

endmodule
