// Bank pipeline

module dlt_bank
  import dlt_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [CNT_W-1:0]   cfg_cold,
  input  logic [CNT_W-1:0]   cfg_hot,

  input  logic               q_valid,
  input  logic [EVENT_W-1:0] q_data,
  output logic               q_pop,

  input  logic               decay_start,
  input  logic               scan_req,
  output logic               walk_done,

  output logic               fl_valid,
  output logic [PAGE_W-1:0]  fl_page,
  output logic [MASK_W-1:0]  fl_mask,
  input  logic               fl_pop,

  output logic               ht_valid,
  output logic [PAGE_W-1:0]  ht_page,
  input  logic               ht_pop,

  output logic               stat_hit,
  output logic               stat_miss,
  output logic               stat_evict,
  output logic [2:0]         stat_drops
);

  localparam int TAG_W = tag_width(NUM_BANKS);
  localparam int ENTRY_W = TAG_W + 1 + 2 * CNT_W;
  localparam int TAG_WORD_W = WAYS * ENTRY_W;
  localparam int MASKS_W = WAYS * MASK_W;
  localparam int VALID_BIT = TAG_W;
  localparam int WCNT_LSB = TAG_W + 1;
  localparam int RCNT_LSB = TAG_W + 1 + CNT_W;

  // alternate read and write slots
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // walk the sets after reset
  logic [SET_W-1:0] walk_set;
  logic             walk_write;

  assign walk_write = ~walk_done & phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_set <= '0;
      walk_done <= 1'b0;
    end else if (walk_write) begin
      walk_set <= walk_set + 1'b1;
      walk_done <= &walk_set;
    end
  end

  // split the event address
  localparam int SET_LSB = LINE_W + 2;
  localparam int TAG_LSB = SET_LSB + SET_W;

  logic [SET_W-1:0] event_set;
  logic [TAG_W-1:0] event_tag;

  assign event_set = q_data[SET_LSB +: SET_W];

  if (NUM_BANKS == 4) begin : g_tag_four
    assign event_tag = q_data[ADDR_W-1:TAG_LSB];
  end else begin : g_tag_three
    assign event_tag = {q_data[ADDR_W-1:TAG_LSB], q_data[LINE_W]};
  end

  // mark the op kind per stage
  logic issue_event;
  logic issue_decay;
  logic issue_scan;
  logic issue_valid;
  logic rd_event;
  logic rd_decay;
  logic rd_scan;
  logic rd_valid;

  assign issue_valid = issue_event | issue_decay | issue_scan;
  assign rd_valid = rd_event | rd_decay | rd_scan;

  // check flush room behind the op in flight
  logic [2:0] fl_count;
  logic       room_one;
  logic       room_all;

  assign room_one = ~rd_scan & ((fl_count + 3'(rd_event)) < 3'd4);
  assign room_all = ~rd_scan & ~rd_event & (fl_count == 3'd0);

  // pick the next op
  logic             scan_pending;
  logic [SET_W-1:0] scan_set;
  logic             decay_active;
  logic [SET_W-1:0] decay_set;
  logic             decay_turn;
  logic             slot_open;
  logic             event_ready;
  logic             decay_ready;
  logic             pick_scan;
  logic             pick_decay;
  logic             pick_event;

  assign slot_open = ~phase & walk_done;
  assign pick_scan = slot_open & scan_pending & room_all;

  // Hold event ops back while a scan waits for flush room, to avoid starving the scan.
  // Decay ops make no records and go on.
  assign event_ready = q_valid & room_one & ~scan_pending;
  assign decay_ready = decay_active & ~pick_scan;
  assign pick_event = slot_open & event_ready & ~(decay_ready & decay_turn);
  assign pick_decay = slot_open & decay_ready & ~(event_ready & ~decay_turn);
  assign q_pop = pick_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_pending <= 1'b0;
      scan_set <= '0;
      decay_active <= 1'b0;
      decay_turn <= 1'b0;
    end else begin
      scan_pending <= scan_req | (scan_pending & ~pick_scan);
      if (pick_scan) begin
        scan_set <= scan_set + 1'b1;
      end
      if (decay_start & ~decay_active) begin
        decay_active <= 1'b1;
      end else if (pick_decay) begin
        decay_active <= ~&decay_set;
      end
      if (pick_decay) begin
        decay_turn <= 1'b0;
      end else if (pick_event) begin
        decay_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decay_start & ~decay_active) begin
      decay_set <= '0;
    end else if (pick_decay) begin
      decay_set <= decay_set + 1'b1;
    end
  end

  // compare the set with the op ahead
  logic [SET_W-1:0] next_set;
  logic [SET_W-1:0] rd_q_set;
  logic             same_set;

  always_comb begin
    if (pick_scan) begin
      next_set = scan_set;
    end else if (pick_decay) begin
      next_set = decay_set;
    end else begin
      next_set = event_set;
    end
  end

  assign same_set = rd_valid & (rd_q_set == next_set);

  // register the issued op
  logic [SET_W-1:0]  issue_set;
  logic [TAG_W-1:0]  issue_tag;
  logic              issue_write;
  logic [LINE_W-1:0] issue_line;
  logic              issue_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_event <= 1'b0;
      issue_decay <= 1'b0;
      issue_scan <= 1'b0;
    end else begin
      issue_event <= pick_event;
      issue_decay <= pick_decay;
      issue_scan <= pick_scan;
    end
  end

  always_ff @(posedge clk) begin
    issue_set <= next_set;
    issue_tag <= event_tag;
    issue_write <= q_data[ADDR_W];
    issue_line <= q_data[LINE_W-1:0];
    issue_forward <= same_set;
  end

  // drive the memories
  logic [SET_W-1:0]      wd_q_set;
  logic [TAG_WORD_W-1:0] wd_q_tag;
  logic [MASKS_W-1:0]    wd_q_mask;
  logic                  wd_we_tag;
  logic                  wd_we_a;
  logic                  wd_we_b;
  logic                  read_ce;
  logic [SET_W-1:0]      sram_addr;
  logic [127:0]          tag_wdata;
  logic [MASKS_W-1:0]    mask_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]          tag_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]          dirty_a_rdata;
  logic [127:0]          dirty_b_rdata;

  // skip the read when forwarding
  assign read_ce = (pick_scan | pick_decay | pick_event) & ~same_set;

  always_comb begin
    if (~phase) begin
      sram_addr = next_set;
    end else if (walk_done) begin
      sram_addr = wd_q_set;
    end else begin
      sram_addr = walk_set;
    end
  end

  // write zeros during the walk
  assign tag_wdata = 128'(wd_q_tag & {TAG_WORD_W{walk_done}});
  assign mask_wdata = wd_q_mask & {MASKS_W{walk_done}};

  dlt_sram u_sram_tag (
    .clk   (clk),
    .ce    (read_ce | walk_write | wd_we_tag),
    .we    (walk_write | wd_we_tag),
    .addr  (sram_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  dlt_sram u_sram_dirty_a (
    .clk   (clk),
    .ce    (read_ce | walk_write | wd_we_a),
    .we    (walk_write | wd_we_a),
    .addr  (sram_addr),
    .wdata (mask_wdata[127:0]),
    .rdata (dirty_a_rdata)
  );

  dlt_sram u_sram_dirty_b (
    .clk   (clk),
    .ce    (read_ce | walk_write | wd_we_b),
    .we    (walk_write | wd_we_b),
    .addr  (sram_addr),
    .wdata (mask_wdata[255:128]),
    .rdata (dirty_b_rdata)
  );

  // forward the previous result
  logic [TAG_WORD_W-1:0] tag_word;
  logic [MASKS_W-1:0]    mask_word;

  assign tag_word = issue_forward ? wd_q_tag : tag_rdata[TAG_WORD_W-1:0];
  assign mask_word = issue_forward ? wd_q_mask : {dirty_b_rdata, dirty_a_rdata};

  // compare the ways
  logic [MASK_W-1:0]     line_onehot;
  logic [WAYS-1:0]       way_valid;
  logic [WAYS*CNT_W-1:0] way_wcnt;
  logic [WAYS*CNT_W-1:0] way_rcnt;
  logic [WAYS-1:0]       hit;
  logic [WAYS-1:0]       mask_any;
  logic [WAYS-1:0]       line_set;
  logic [WAYS-1:0]       wcnt_full;
  logic [WAYS-1:0]       rcnt_full;
  logic [WAYS-1:0]       cold;
  logic [WAYS-1:0]       hot;
  logic                  any_count;
  logic [WAYS-1:0]       victim;

  assign line_onehot = MASK_W'(1) << issue_line;

  always_comb begin
    any_count = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      logic [ENTRY_W-1:0] entry;
      logic [MASK_W-1:0]  mask;
      entry = tag_word[w*ENTRY_W +: ENTRY_W];
      mask = mask_word[w*MASK_W +: MASK_W];
      way_valid[w] = entry[VALID_BIT];
      way_wcnt[w*CNT_W +: CNT_W] = entry[WCNT_LSB +: CNT_W];
      way_rcnt[w*CNT_W +: CNT_W] = entry[RCNT_LSB +: CNT_W];
      hit[w] = entry[VALID_BIT] & (entry[TAG_W-1:0] == issue_tag);
      mask_any[w] = |mask;
      line_set[w] = mask[issue_line];
      wcnt_full[w] = &entry[WCNT_LSB +: CNT_W];
      rcnt_full[w] = &entry[RCNT_LSB +: CNT_W];
      cold[w] = entry[VALID_BIT] & (|mask) & (entry[WCNT_LSB +: CNT_W] <= cfg_cold);
      hot[w] = entry[VALID_BIT] & (entry[RCNT_LSB +: CNT_W] >= cfg_hot);
      any_count = any_count | (|entry[WCNT_LSB +: 2 * CNT_W]);
    end
  end

  dlt_bank_victim u_victim (
    .valid  (way_valid),
    .wcnt   (way_wcnt),
    .rcnt   (way_rcnt),
    .victim (victim)
  );

  // register the read word
  logic                  rd_gclk;
  logic [TAG_WORD_W-1:0] rd_q_tag;
  logic [MASKS_W-1:0]    rd_q_mask;
  logic [WAYS-1:0]       rd_q_hit;
  logic [WAYS-1:0]       rd_q_victim;
  logic [WAYS-1:0]       rd_q_mask_any;
  logic [WAYS-1:0]       rd_q_line_set;
  logic [WAYS-1:0]       rd_q_wcnt_full;
  logic [WAYS-1:0]       rd_q_rcnt_full;
  logic [WAYS-1:0]       rd_q_cold;
  logic [WAYS-1:0]       rd_q_hot;
  logic                  rd_q_any_count;
  logic [MASK_W-1:0]     rd_q_line;
  logic [TAG_W-1:0]      rd_q_op_tag;
  logic                  rd_q_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_event <= 1'b0;
      rd_decay <= 1'b0;
      rd_scan <= 1'b0;
    end else begin
      rd_event <= issue_event;
      rd_decay <= issue_decay;
      rd_scan <= issue_scan;
    end
  end

  dlt_clock_gate u_rd_gate (
    .clk     (clk),
    .enable  (issue_valid),
    .scan_en (scan_en),
    .gclk    (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    rd_q_tag <= tag_word;
    rd_q_mask <= mask_word;
    rd_q_hit <= hit;
    rd_q_victim <= victim;
    rd_q_mask_any <= mask_any;
    rd_q_line_set <= line_set;
    rd_q_wcnt_full <= wcnt_full;
    rd_q_rcnt_full <= rcnt_full;
    rd_q_cold <= cold;
    rd_q_hot <= hot;
    rd_q_any_count <= any_count;
    rd_q_line <= line_onehot;
    rd_q_op_tag <= issue_tag;
    rd_q_write <= issue_write;
    rd_q_set <= issue_set;
  end

  // decide the action per way
  logic            miss;
  logic [WAYS-1:0] allocate;
  logic [WAYS-1:0] bump_write;
  logic [WAYS-1:0] bump_read;
  logic [WAYS-1:0] evict;
  logic [WAYS-1:0] snapshot;
  logic [WAYS-1:0] clear_mask;
  logic [WAYS-1:0] set_line;
  logic [WAYS-1:0] mask_changed;

  assign miss = rd_event & ~|rd_q_hit;
  assign allocate = rd_q_victim & {WAYS{miss}};
  assign bump_write = rd_q_hit & ~rd_q_wcnt_full & {WAYS{rd_event & rd_q_write}};
  assign bump_read = rd_q_hit & ~rd_q_rcnt_full & {WAYS{rd_event & ~rd_q_write}};
  assign snapshot = rd_q_cold & {WAYS{rd_scan}};
  assign clear_mask = allocate | snapshot;
  assign set_line = (rd_q_hit | allocate) & {WAYS{rd_event & rd_q_write}};
  assign mask_changed = (clear_mask & rd_q_mask_any) | (set_line & (allocate | ~rd_q_line_set));

  // merge the new word
  logic [TAG_WORD_W-1:0] merged_tag;
  logic [MASKS_W-1:0]    merged_mask;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [ENTRY_W-1:0] entry;
      logic [CNT_W-1:0]   wcnt;
      logic [CNT_W-1:0]   rcnt;
      logic [MASK_W-1:0]  mask;
      entry = rd_q_tag[w*ENTRY_W +: ENTRY_W];
      wcnt = entry[WCNT_LSB +: CNT_W];
      rcnt = entry[RCNT_LSB +: CNT_W];
      mask = rd_q_mask[w*MASK_W +: MASK_W];
      evict[w] = allocate[w] & entry[VALID_BIT] & rd_q_mask_any[w];

      // A full counter is never bumped, which saturates it at 63.
      if (allocate[w]) begin
        wcnt = {{(CNT_W - 1){1'b0}}, rd_q_write};
        rcnt = {{(CNT_W - 1){1'b0}}, ~rd_q_write};
      end else if (rd_decay) begin
        wcnt = wcnt >> 1;
        rcnt = rcnt >> 1;
      end else begin
        wcnt = wcnt + CNT_W'(bump_write[w]);
        rcnt = rcnt + CNT_W'(bump_read[w]);
      end

      merged_tag[w*ENTRY_W +: ENTRY_W] = {
        rcnt,
        wcnt,
        entry[VALID_BIT] | allocate[w],
        allocate[w] ? rd_q_op_tag : entry[TAG_W-1:0]
      };
      merged_mask[w*MASK_W +: MASK_W] = (mask & ~{MASK_W{clear_mask[w]}})
                                      | (rd_q_line & {MASK_W{set_line[w]}});
    end
  end

  // write only changed words
  logic tag_changed;

  assign tag_changed = (|allocate) | (|bump_write) | (|bump_read) | (rd_decay & rd_q_any_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      wd_we_tag <= 1'b0;
      wd_we_a <= 1'b0;
      wd_we_b <= 1'b0;
    end else begin
      wd_we_tag <= tag_changed;
      wd_we_a <= |mask_changed[1:0];
      wd_we_b <= |mask_changed[3:2];
    end
  end

  // register the merged word
  logic wd_gclk;

  dlt_clock_gate u_wd_gate (
    .clk     (clk),
    .enable  (rd_valid),
    .scan_en (scan_en),
    .gclk    (wd_gclk)
  );

  always_ff @(posedge wd_gclk) begin
    wd_q_tag <= merged_tag;
    wd_q_mask <= merged_mask;
    wd_q_set <= rd_q_set;
  end

  // form one record slot per way
  logic [WAYS*PAGE_W-1:0]  way_page;
  logic [WAYS-1:0]         flush_push;
  logic [WAYS*FLUSH_W-1:0] flush_slots;
  logic [WAYS-1:0]         hint_push;

  for (genvar w = 0; w < WAYS; w++) begin : g_way_page
    dlt_bank_page #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (BANK)
    ) u_page (
      .tag  (rd_q_tag[w*ENTRY_W +: TAG_W]),
      .set  (rd_q_set),
      .page (way_page[w*PAGE_W +: PAGE_W])
    );

    assign flush_slots[w*FLUSH_W +: FLUSH_W] = {way_page[w*PAGE_W +: PAGE_W], rd_q_mask[w*MASK_W +: MASK_W]};
  end

  assign flush_push = evict | snapshot;
  assign hint_push = rd_q_hot & {WAYS{rd_scan}};

  // queue flush records
  logic [FLUSH_W-1:0] flush_head;

  /* verilator lint_off PINCONNECTEMPTY */
  dlt_record_fifo #(
    .WIDTH (FLUSH_W)
  ) u_flush_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (flush_push),
    .push_data  (flush_slots),
    .pop        (fl_pop),
    .head_valid (fl_valid),
    .head_data  (flush_head),
    .count      (fl_count),
    .drops      ()
  );

  assign fl_page = flush_head[FLUSH_W-1:MASK_W];
  assign fl_mask = flush_head[MASK_W-1:0];

  // queue hint records, dropping on full
  logic [2:0] hint_drops;

  dlt_record_fifo #(
    .WIDTH (PAGE_W)
  ) u_hint_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (hint_push),
    .push_data  (way_page),
    .pop        (ht_pop),
    .head_valid (ht_valid),
    .head_data  (ht_page),
    .count      (),
    .drops      (hint_drops)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // pulse the statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
      stat_evict <= 1'b0;
      stat_drops <= '0;
    end else begin
      stat_hit <= rd_event & (|rd_q_hit);
      stat_miss <= miss;
      stat_evict <= |evict;
      stat_drops <= hint_drops;
    end
  end

endmodule
