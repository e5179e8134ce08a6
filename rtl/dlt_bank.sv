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

  // mark the op kind and set per stage
  logic             issue_event;
  logic             issue_decay;
  logic             issue_scan;
  logic             issue_valid;
  logic [SET_W-1:0] issue_set;
  logic             rd_event;
  logic             rd_decay;
  logic             rd_scan;
  logic             rd_valid;
  logic             rd_records;
  logic [SET_W-1:0] rd_q_set;

  assign issue_valid = issue_event | issue_decay | issue_scan;
  assign rd_valid = rd_event | rd_decay | rd_scan;
  assign rd_records = rd_event | rd_scan;

  // track the scan and decay requests
  logic             scan_pending;
  logic [SET_W-1:0] scan_set;
  logic             decay_active;
  logic             decay_begin;
  logic [SET_W-1:0] decay_set;
  logic             decay_turn;
  logic             pick_scan;
  logic             pick_decay;
  logic             pick_event;

  assign decay_begin = decay_start & ~decay_active;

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
      if (decay_begin) begin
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
    if (decay_begin) begin
      decay_set <= '0;
    end else if (pick_decay) begin
      decay_set <= decay_set + 1'b1;
    end
  end

  // Keep the scan ops of this bank at least SCAN_GAP cycles apart, whatever delayed a request:
  // a wait for flush room, a request kept pending in the cycle of its op, or the rotation's
  // restart. Each scan op fills at most the whole hint FIFO, which drains in far fewer cycles. The
  // count is loaded when a scan op is picked; scan_spaced rises SCAN_GAP - 1 cycles later, in the
  // odd cycle whose choice can pick the next scan op SCAN_GAP cycles after the last. A request
  // that waits for the count does not hold back event or decay ops.
  localparam int SCAN_GAP = 32 * NUM_BANKS;
  localparam int GAP_W = $clog2(SCAN_GAP);

  logic [GAP_W-1:0] scan_gap;
  logic             scan_spaced;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_gap <= '0;
      scan_spaced <= 1'b1;
    end else if (pick_scan) begin
      scan_gap <= GAP_W'(SCAN_GAP - 3);
      scan_spaced <= 1'b0;
    end else if (~scan_spaced) begin
      scan_gap <= scan_gap - 1'b1;
      scan_spaced <= (scan_gap == '0);
    end
  end

  // Choose each slot's op in the odd cycle before it, so that the FIFO level and the late pop
  // from the east strip stay off the paths into the macros. Nothing issues or is pushed at the
  // odd edge, so only a pop can change the state there, and the pop only selects the choice.
  logic [3:0] fl_level;
  logic       slot_next;
  logic       scan_waiting;
  logic       decay_waiting;
  logic [1:0] room_one;
  logic [1:0] room_all;
  logic [1:0] go_scan;
  logic [1:0] go_decay;
  logic [1:0] go_event;

  assign slot_next = phase & (walk_done | &walk_set);
  assign scan_waiting = (scan_pending | scan_req) & scan_spaced;
  assign decay_waiting = decay_active | decay_start;

  // Reserve the records of the op in flight, index 1 after a pop. An event in flight left room
  // for its record, so a pop always leaves room for one more. An empty FIFO gives the same room
  // at both indices, so the pop needs no valid term.
  assign room_one[0] = ~issue_scan & ~fl_level[3] & ~(issue_event & fl_level[2]);
  assign room_one[1] = ~issue_scan;
  assign room_all[0] = ~issue_scan & ~issue_event & ~fl_level[0];
  assign room_all[1] = ~issue_scan & ~issue_event & ~fl_level[1];

  // Hold event ops back while a scan waits for flush room, to avoid starving the scan.
  // Decay ops make no records and go on.
  assign go_scan = {2{scan_waiting}} & room_all;
  assign go_decay = {2{decay_waiting}} & ~go_scan;
  assign go_event = room_one & {2{~scan_waiting & ~(decay_waiting & decay_turn)}};

  logic slot_scan;
  logic slot_decay;
  logic slot_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_scan <= 1'b0;
      slot_decay <= 1'b0;
      slot_event <= 1'b0;
    end else begin
      slot_scan <= slot_next & go_scan[fl_pop];
      slot_decay <= slot_next & go_decay[fl_pop];
      slot_event <= slot_next & go_event[fl_pop];
    end
  end

  // preset the address and the read for the next cycle
  logic [SET_W-1:0] preset_addr;
  logic             preset_forward;
  logic             preset_read;
  logic [SET_W-1:0] slot_addr;
  logic             slot_forward;
  logic             head_forward;

  always_comb begin
    if (~phase) begin
      preset_addr = walk_done ? rd_q_set : walk_set;
    end else if (go_scan[fl_pop]) begin
      preset_addr = scan_set;
    end else begin
      preset_addr = decay_begin ? '0 : decay_set;
    end
  end

  assign preset_forward = issue_valid & (issue_set == preset_addr);
  assign preset_read = slot_next & (go_scan[fl_pop] | go_decay[fl_pop]) & ~preset_forward;

  // Compare the queue head with the op ahead one cycle early. Only a slot pops the queue, so a
  // head held now is still the head in the slot. An event that arrives at the edge before its
  // slot is read even when it will be forwarded, which costs only power.
  always_ff @(posedge clk) begin
    slot_addr <= preset_addr;
    slot_forward <= preset_forward;
    head_forward <= q_valid & issue_valid & (issue_set == event_set);
  end

  // issue an event only if one waits
  logic [SET_W-1:0] sram_addr;
  logic             event_forward;

  assign pick_scan = slot_scan;
  assign pick_event = q_valid & slot_event;
  assign pick_decay = slot_decay & ~pick_event;
  assign q_pop = pick_event;

  assign sram_addr = pick_event ? event_set : slot_addr;
  assign event_forward = rd_valid & (rd_q_set == event_set);

  // register the issued op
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
    issue_set <= sram_addr;
    issue_tag <= event_tag;
    issue_write <= q_data[ADDR_W];
    issue_line <= q_data[LINE_W-1:0];
    issue_forward <= pick_event ? event_forward : slot_forward;
  end

  // drive the memories, skipping the read when forwarding
  logic [TAG_WORD_W-1:0] wd_q_tag;
  logic [MASKS_W-1:0]    wd_q_mask;
  logic                  wd_we_tag;
  logic                  wd_we_a;
  logic                  wd_we_b;
  logic                  slot_ce_tag;
  logic                  slot_ce_a;
  logic                  slot_ce_b;
  logic                  ce_tag;
  logic                  ce_a;
  logic                  ce_b;
  logic [127:0]          tag_wdata;
  logic [MASKS_W-1:0]    mask_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]          tag_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]          dirty_a_rdata;
  logic [127:0]          dirty_b_rdata;

  assign ce_tag = pick_event ? ~head_forward : slot_ce_tag;
  assign ce_a = pick_event ? ~head_forward : slot_ce_a;
  assign ce_b = pick_event ? ~head_forward : slot_ce_b;

  // write zeros during the walk
  assign tag_wdata = 128'(wd_q_tag & {TAG_WORD_W{walk_done}});
  assign mask_wdata = wd_q_mask & {MASKS_W{walk_done}};

  dlt_sram u_sram_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_tag),
    .we      (wd_we_tag),
    .addr    (sram_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  dlt_sram u_sram_dirty_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_a),
    .we      (wd_we_a),
    .addr    (sram_addr),
    .wdata   (mask_wdata[127:0]),
    .rdata   (dirty_a_rdata)
  );

  dlt_sram u_sram_dirty_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_b),
    .we      (wd_we_b),
    .addr    (sram_addr),
    .wdata   (mask_wdata[255:128]),
    .rdata   (dirty_b_rdata)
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

  // write only changed words, and every word during the walk
  logic tag_changed;
  logic walk_next;
  logic we_tag_next;
  logic we_a_next;
  logic we_b_next;

  assign tag_changed = (|allocate) | (|bump_write) | (|bump_read) | (rd_decay & rd_q_any_count);
  assign walk_next = ~phase & ~walk_done;
  assign we_tag_next = walk_next | tag_changed;
  assign we_a_next = walk_next | (|mask_changed[1:0]);
  assign we_b_next = walk_next | (|mask_changed[3:2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      wd_we_tag <= 1'b0;
      wd_we_a <= 1'b0;
      wd_we_b <= 1'b0;
      slot_ce_tag <= 1'b0;
      slot_ce_a <= 1'b0;
      slot_ce_b <= 1'b0;
    end else begin
      wd_we_tag <= we_tag_next;
      wd_we_a <= we_a_next;
      wd_we_b <= we_b_next;
      slot_ce_tag <= we_tag_next | preset_read;
      slot_ce_a <= we_a_next | preset_read;
      slot_ce_b <= we_b_next | preset_read;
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
    .WIDTH       (FLUSH_W)
  ) u_flush_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_window (rd_records),
    .push_valid  (flush_push),
    .push_data   (flush_slots),
    .pop         (fl_pop),
    .head_valid  (fl_valid),
    .head_data   (flush_head),
    .level       (fl_level),
    .drops       ()
  );

  assign fl_page = flush_head[FLUSH_W-1:MASK_W];
  assign fl_mask = flush_head[MASK_W-1:0];

  // queue hint records, dropping on full
  logic [2:0] hint_drops;

  dlt_record_fifo #(
    .WIDTH       (PAGE_W)
  ) u_hint_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_window (rd_records),
    .push_valid  (hint_push),
    .push_data   (way_page),
    .pop         (ht_pop),
    .head_valid  (ht_valid),
    .head_data   (ht_page),
    .level       (),
    .drops       (hint_drops)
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
