// Deneb-DLT testbench

`timescale 1ns/1ps

module dlt_tb;

  import dlt_tb_model_pkg::*;

  // ring node and register indices
  localparam bit [7:0] NODE = 8'h44;
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_DECAY = 8'h01;
  localparam bit [7:0] REG_SCAN = 8'h02;
  localparam bit [7:0] REG_THRESH = 8'h03;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_EVENTS = 8'h10;
  localparam bit [7:0] REG_HITS = 8'h11;
  localparam bit [7:0] REG_MISSES = 8'h12;
  localparam bit [7:0] REG_EVICTIONS = 8'h13;
  localparam bit [7:0] REG_FLUSHES = 8'h14;
  localparam bit [7:0] REG_HINTS = 8'h15;
  localparam bit [7:0] REG_HINT_DROPS = 8'h16;

  // The walk is 256 op slots at one op every two cycles, so no port can open sooner.
  localparam int WALK_CYCLES = 510;

  localparam int LATENCY_LIMIT = 9;

  // Each port gets every second free queue entry, one every four cycles, so an offered event
  // waits at most one such period, and a second period covers the registered ready and full flags.
  localparam int FAIR_WAIT_LIMIT = 8;

  localparam int RING_PENDING = 0;
  localparam int RING_DONE = 1;
  localparam int RING_DROPPED = 2;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_FUZZY = 1;
  localparam int MODE_RESET = 2;

  typedef struct {
    bit [33:0] addr;
    bit        write;
    int        gap;
  } event_t;

  typedef struct {
    int      flushes;
    longint  last_write;
    longint  last_flush;
  } line_t;

  typedef struct {
    page_t   page;
    mask_t   mask;
    int      set;
    longint  accept_edge;
  } expect_t;

  typedef struct {
    page_t   page;
    mask_t   mask;
    longint  taken_edge;
  } flush_record_t;

  typedef struct {
    page_t   page;
    longint  taken_edge;
  } hint_record_t;

  typedef struct {
    bit        valid;
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
    int        id;
  } frame_t;

  // clocks and resets
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  bit      ring_ran_since_core_reset = 1'b0;

  // port signals
  logic        evt0_valid = 1'b0;
  logic        evt0_ready;
  logic [33:0] evt0_addr = '0;
  logic        evt0_write = 1'b0;
  logic        evt1_valid = 1'b0;
  logic        evt1_ready;
  logic [33:0] evt1_addr = '0;
  logic        evt1_write = 1'b0;
  logic        flush_valid;
  logic        flush_ready = 1'b0;
  logic [27:0] flush_page;
  logic [63:0] flush_mask;
  logic        hint_valid;
  logic        hint_ready = 1'b0;
  logic [27:0] hint_page;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_out;

  dlt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .evt0_valid     (evt0_valid),
    .evt0_ready     (evt0_ready),
    .evt0_addr      (evt0_addr),
    .evt0_write     (evt0_write),
    .evt1_valid     (evt1_valid),
    .evt1_ready     (evt1_ready),
    .evt1_addr      (evt1_addr),
    .evt1_write     (evt1_write),
    .flush_valid    (flush_valid),
    .flush_ready    (flush_ready),
    .flush_page     (flush_page),
    .flush_mask     (flush_mask),
    .hint_valid     (hint_valid),
    .hint_ready     (hint_ready),
    .hint_page      (hint_page),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // run state
  string      test_name = "";
  int         errors = 0;
  longint     cycle = 0;
  bit [63:0]  rng_state = 64'h2545_F491_4F6C_DD1D;
  int         banks = 0;
  table_model model = null;

  // event drivers
  event_t port_queue [2][$];
  bit     offering [2] = '{1'b0, 1'b0};
  event_t current [2];
  longint offer_edge [2] = '{0, 0};
  int     port_first = 0;

  // scoreboard counts since the last core reset
  longint events_accepted = 0;
  longint port_accepts [2] = '{0, 0};
  longint flushes_taken = 0;
  longint hints_taken = 0;
  int     max_wait [2] = '{0, 0};
  longint stalled_edges [2] = '{0, 0};
  longint last_accept_edge [2] = '{0, 0};
  bit     trace_on = 1'b0;
  int     accept_trace [$];

  // reset tracking
  int     core_low_edges = 0;
  longint core_high_edges = 0;
  bit     core_judged = 1'b0;

  // output ports
  int     flush_ready_pct = 100;
  int     hint_ready_pct = 100;
  bit     flush_pending = 1'b0;
  page_t  flush_held_page = '0;
  mask_t  flush_held_mask = '0;
  longint flush_first = 0;
  bit     hint_pending = 1'b0;
  page_t  hint_held_page = '0;

  // line ledger, hints and logs
  line_t         ledger [bit [33:0]];
  longint        write_edges [bit [33:0]][$];
  bit            touched [page_t];
  int            hint_count [page_t];
  flush_record_t flush_log [$];
  hint_record_t  hint_log [$];

  // model predictions
  expect_t expected [4][$];
  bit      strict_order = 1'b0;
  bit      measure_latency = 1'b0;
  int      latency_worst = -1;

  // register ring
  frame_t     ring_queue [$];
  int         ring_next_id = 1;
  int         ring_status [int];
  bit [31:0]  ring_result [int];
  int         driven_id = 0;
  frame_t     ring_prev = '{1'b0, 1'b0, 16'h0, 32'h0, 0};
  int         ring_prev_mode = MODE_RESET;
  bit         ring_prev_zero = 1'b0;
  bit         ring_started = 1'b0;
  int         ring_low_edges = 0;
  int         ring_high_edges = 0;
  int         core_low_ring_edges = 0;
  bit         ring_judged = 1'b0;
  bit [31:0]  ref_reg [4] = '{32'h0, 32'h0001_0000, 32'h0000_0400, 32'h0000_1001};
  bit [31:0]  counter_value [7];
  int         zero_reads = 0;

  // probe pages for the configuration checks
  int read_probe_level [page_t];
  int write_probe_level [page_t];

  // clocks

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start the ring clock off the core grid so that the two never share an edge.
  initial begin : ring_clock
    #3.3;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    ring_ran_since_core_reset = 1'b0;
  end

  always @(posedge rst_n) core_rise_time = $realtime;

  // reporting

  function automatic void note(string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%10.1f ns  ERROR %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors in %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    errors++;
    $display("%10.1f ns  ERROR %s", $realtime, message);
    $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  // random numbers

  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int range(int n);
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return range(100) < percent;
  endfunction

  function automatic bit rand_bit();
    bit [31:0] value = rand32();
    return value[0];
  endfunction

  function automatic bit [33:0] rand_addr();
    bit [31:0] low = rand32();
    bit [31:0] high = rand32();
    return {high[1:0], low};
  endfunction

  // address mapping

  function automatic int bank_of(page_t page);
    if (banks == 4) begin
      return int'(page[1:0]);
    end
    return int'(page % 3);
  endfunction

  function automatic int set_of(page_t page);
    return int'(page[9:2]);
  endfunction

  // Distinct indices give distinct tags in every bank count.
  function automatic page_t make_page(int bank, int set, int index);
    page_t page;
    for (int low = 0; low < 4; low++) begin
      page = {index[17:0], set[7:0], low[1:0]};
      if (bank_of(page) == bank) begin
        return page;
      end
    end
    return page;
  endfunction

  function automatic bit [33:0] line_key(page_t page, int line);
    return {page, line[5:0]};
  endfunction

  // event ports

  function automatic void send(int port, page_t page, int line, bit write, int gap = 0);
    event_t item;
    item.addr = {page, line[5:0]};
    item.write = write;
    item.gap = gap;
    port_queue[port].push_back(item);
  endfunction

  function automatic bit ports_busy();
    return port_queue[0].size() != 0 || port_queue[1].size() != 0 || offering[0] || offering[1];
  endfunction

  function automatic void pick_next_events();
    for (int p = 0; p < 2; p++) begin
      if (!offering[p] && port_queue[p].size() != 0) begin
        event_t head = port_queue[p][0];
        if (head.gap > 0) begin
          head.gap--;
          port_queue[p][0] = head;
        end else begin
          current[p] = port_queue[p].pop_front();
          offering[p] = 1'b1;
          offer_edge[p] = cycle + 1;
        end
      end
    end
  endfunction

  function automatic void accept_event(int port);
    event_t item = current[port];
    page_t  page = item.addr[33:6];
    int     line = int'(item.addr[5:0]);
    int     waited = int'(cycle - offer_edge[port]);
    page_t  victim_page;
    mask_t  victim_mask;

    offering[port] = 1'b0;
    if (rst_n && core_high_edges <= WALK_CYCLES) begin
      fail($sformatf("port %0d accepted an event %0d cycles after the core reset, before the walk could end",
                     port, core_high_edges));
    end
    events_accepted++;
    port_accepts[port]++;
    last_accept_edge[port] = cycle;
    if (waited > max_wait[port]) begin
      max_wait[port] = waited;
    end
    touched[page] = 1'b1;

    // record the write
    if (item.write) begin
      line_t entry;
      if (ledger.exists(item.addr)) begin
        entry = ledger[item.addr];
      end else begin
        entry = '{0, 0, -1};
      end
      entry.last_write = cycle;
      ledger[item.addr] = entry;
      write_edges[item.addr].push_back(cycle);
    end

    // predict the eviction
    if (model != null) begin
      if (model.apply(page, line, item.write, victim_page, victim_mask) && model.exact) begin
        expected[model.bank_of(victim_page)].push_back('{victim_page, victim_mask, set_of(victim_page), cycle});
      end
    end
  endfunction

  // flush and hint ports

  function automatic void match_prediction(page_t page, mask_t mask, longint first);
    int bank = bank_of(page);
    int set = set_of(page);
    int index = -1;
    expect_t entry;

    for (int i = 0; i < expected[bank].size() && index < 0; i++) begin
      if (expected[bank][i].set == set) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("flush page %07h mask %016h was not predicted by the model", page, mask));
      return;
    end
    if (strict_order && index != 0) begin
      fail($sformatf("flush page %07h left ahead of an older command of bank %0d", page, bank));
    end
    entry = expected[bank][index];
    expected[bank].delete(index);
    if (entry.page != page || entry.mask != mask) begin
      fail($sformatf("flush page %07h mask %016h, model expects page %07h mask %016h",
                     page, mask, entry.page, entry.mask));
    end
    // Count to the edge that launches flush_valid, one before the first edge that samples it.
    if (measure_latency) begin
      int latency = int'(first - 1 - entry.accept_edge);
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
    end
  endfunction

  function automatic void take_flush(page_t page, mask_t mask, longint first);
    flushes_taken++;
    flush_log.push_back('{page, mask, first});
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        bit [33:0] key = line_key(page, i);
        if (!ledger.exists(key)) begin
          fail($sformatf("flush of page %07h line %0d, which no accepted write set", page, i));
        end else begin
          line_t entry = ledger[key];
          longint edges [$] = write_edges[key];
          int earlier = 0;
          foreach (edges[j]) begin
            if (edges[j] < first) begin
              earlier++;
            end
          end
          if (entry.flushes + 1 > earlier) begin
            fail($sformatf("page %07h line %0d flushed %0d times for %0d writes", page, i, entry.flushes + 1, earlier));
          end
          entry.flushes++;
          if (first > entry.last_flush) begin
            entry.last_flush = first;
          end
          ledger[key] = entry;
        end
      end
    end
    if (model != null && model.exact) begin
      match_prediction(page, mask, first);
    end
  endfunction

  function automatic void take_hint(page_t page, longint first);
    hints_taken++;
    hint_log.push_back('{page, first});
    if (hint_count.exists(page)) begin
      hint_count[page]++;
    end else begin
      hint_count[page] = 1;
    end
    if (!touched.exists(page)) begin
      fail($sformatf("hint of page %07h, which no event has touched since the core reset", page));
    end else if (model != null && model.certain && !model.resident(page)) begin
      fail($sformatf("hint of page %07h, which is not resident", page));
    end
    if (model != null && model.exact) begin
      fail($sformatf("hint of page %07h while scans are disabled", page));
    end
  endfunction

  function automatic void monitor_flush();
    if (flush_pending) begin
      if (!flush_valid) begin
        fail("flush_valid fell before the command was taken");
      end else if (flush_page != flush_held_page || flush_mask != flush_held_mask) begin
        fail($sformatf("flush command changed while held: %07h/%016h became %07h/%016h",
                       flush_held_page, flush_held_mask, flush_page, flush_mask));
      end
    end
    if (flush_valid) begin
      if (!flush_pending) begin
        flush_first = cycle;
        flush_held_page = flush_page;
        flush_held_mask = flush_mask;
        if (flush_mask == '0) begin
          fail($sformatf("flush command for page %07h with an empty mask", flush_page));
        end
      end
      if (flush_ready) begin
        take_flush(flush_page, flush_mask, flush_first);
        flush_pending = 1'b0;
      end else begin
        flush_pending = 1'b1;
      end
    end else begin
      flush_pending = 1'b0;
    end
  endfunction

  function automatic void monitor_hint();
    if (hint_pending) begin
      if (!hint_valid) begin
        fail("hint_valid fell before the hint was taken");
      end else if (hint_page != hint_held_page) begin
        fail($sformatf("hint page changed while held: %07h became %07h", hint_held_page, hint_page));
      end
    end
    if (hint_valid) begin
      if (!hint_pending) begin
        hint_held_page = hint_page;
      end
      if (hint_ready) begin
        take_hint(hint_page, cycle);
        hint_pending = 1'b0;
      end else begin
        hint_pending = 1'b1;
      end
    end else begin
      hint_pending = 1'b0;
    end
  endfunction

  function automatic void reset_scoreboard();
    ledger.delete();
    write_edges.delete();
    touched.delete();
    hint_count.delete();
    for (int b = 0; b < 4; b++) begin
      expected[b].delete();
    end
    flush_pending = 1'b0;
    hint_pending = 1'b0;
    events_accepted = 0;
    port_accepts[0] = 0;
    port_accepts[1] = 0;
    flushes_taken = 0;
    hints_taken = 0;
    if (model != null) begin
      model.clear();
      model.exact = !ref_reg[0][0];
    end
  endfunction

  // core clock monitor

  always @(posedge clk) begin : core_monitor
    bit taken [2];

    cycle++;

    // track the core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) begin
        core_judged = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    // check ports closed during reset and walk
    if (core_judged) begin
      if (!rst_n && core_low_edges >= 4) begin
        if (evt0_ready || evt1_ready) begin
          fail("an event port is ready during the core reset");
        end
        if (flush_valid) begin
          fail("flush_valid is 1 during the core reset");
        end
        if (hint_valid) begin
          fail("hint_valid is 1 during the core reset");
        end
      end
      if (rst_n && core_high_edges <= WALK_CYCLES && (evt0_ready || evt1_ready)) begin
        fail($sformatf("an event port is ready %0d cycles after the core reset, before the walk could end",
                       core_high_edges));
      end
      // A port opens only on a configuration transferred after the core reset, and the ring side
      // cannot start a transfer until its reset synchronizer has seen ring_rst_n high twice.
      if (rst_n && !ring_ran_since_core_reset && (evt0_ready || evt1_ready)) begin
        fail("an event port is ready while the ring has stayed in reset since the core reset");
      end
      monitor_flush();
      monitor_hint();
    end

    // take events
    taken[0] = offering[0] && evt0_ready;
    taken[1] = offering[1] && evt1_ready;
    for (int p = 0; p < 2; p++) begin
      if (core_judged && offering[p] && !taken[p]) begin
        stalled_edges[p]++;
      end
    end
    if (taken[port_first]) begin
      accept_event(port_first);
    end
    if (taken[1 - port_first]) begin
      accept_event(1 - port_first);
    end
    if (trace_on) begin
      accept_trace.push_back(int'(taken[0]) + int'(taken[1]));
    end

    // clear the scoreboard when the reset acts
    if (core_low_edges == 3) begin
      reset_scoreboard();
    end

    // drive the ports
    pick_next_events();
    evt0_valid <= offering[0];
    evt0_addr <= offering[0] ? current[0].addr : rand_addr();
    evt0_write <= offering[0] ? current[0].write : rand_bit();
    evt1_valid <= offering[1];
    evt1_addr <= offering[1] ? current[1].addr : rand_addr();
    evt1_write <= offering[1] ? current[1].write : rand_bit();
    flush_ready <= chance(flush_ready_pct);
    hint_ready <= chance(hint_ready_pct);
  end

  // The flow times scan_en as a ten-cycle multicycle path, an exception that holds only because
  // scan_en stays at 0 in functional mode. Check it at every core edge of every run.
  always @(posedge clk) begin : scan_enable_check
    assert (scan_en === 1'b0) else fail($sformatf("scan_en is %b in a functional run", scan_en));
  end

  // register ring

  function automatic bit [31:0] field_mask(int index);
    case (index)
      0: return 32'h0000_0001;
      1: return 32'h000F_FFFF;
      2: return 32'h0000_FFFF;
      3: return 32'h0000_3F3F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_ring_registers();
    ref_reg[0] = 32'h0000_0000;
    ref_reg[1] = 32'h0001_0000;
    ref_reg[2] = 32'h0000_0400;
    ref_reg[3] = 32'h0000_1001;
  endfunction

  function automatic void check_read(bit [7:0] index, bit [31:0] data, bit zero);
    if (index < 4) begin
      if (data != ref_reg[index]) begin
        fail($sformatf("register %02h reads %08h, expected %08h", index, data, ref_reg[index]));
      end
    end else if (index == REG_STATUS) begin
      if (data[31:12] != 0 || data[7:1] != 0) begin
        fail($sformatf("STATUS reads %08h, undefined bits set", data));
      end
      if (banks != 0 && data[11:8] != banks) begin
        fail($sformatf("STATUS reads bank count %0d, expected %0d", data[11:8], banks));
      end
      if (zero && data[0]) begin
        fail("STATUS reads core ready while the core is in reset or walking");
      end
    end else if (index >= REG_EVENTS && index <= REG_HINT_DROPS) begin
      zero_reads += int'(zero);
      if (zero && data != 0) begin
        fail($sformatf("counter %02h reads %0d during the core reset", index, data));
      end
    end else if (data != 0) begin
      fail($sformatf("unmapped register %02h reads %08h", index, data));
    end
  endfunction

  function automatic void check_ring_output();
    frame_t frame = ring_prev;

    if (ring_prev_mode == MODE_RESET) begin
      if (ring_out_valid) begin
        fail("ring_out_valid is 1 during the ring reset");
      end
      reset_ring_registers();
      if (frame.valid && frame.id != 0) begin
        ring_status[frame.id] = RING_DROPPED;
      end
      return;
    end
    if (ring_prev_mode == MODE_FUZZY && !ring_out_valid) begin
      if (frame.valid && frame.id != 0) begin
        ring_status[frame.id] = RING_DROPPED;
      end
      return;
    end

    // the frame one cycle later
    if (ring_out_valid != frame.valid || ring_out_write != frame.write || ring_out_addr != frame.addr) begin
      fail($sformatf("ring frame %0b/%0b/%04h left as %0b/%0b/%04h",
                     frame.valid, frame.write, frame.addr, ring_out_valid, ring_out_write, ring_out_addr));
    end
    if (frame.valid && frame.addr[15:8] == NODE && !frame.write) begin
      check_read(frame.addr[7:0], ring_out_data, ring_prev_zero);
    end else begin
      if (ring_out_data != frame.data) begin
        fail($sformatf("ring frame to %04h changed data %08h to %08h", frame.addr, frame.data, ring_out_data));
      end
      if (frame.valid && frame.write && frame.addr[15:8] == NODE && frame.addr[7:0] < 4) begin
        ref_reg[frame.addr[7:0]] = frame.data & field_mask(int'(frame.addr[7:0]));
      end
    end
    if (frame.id != 0) begin
      ring_status[frame.id] = RING_DONE;
      ring_result[frame.id] = ring_out_data;
    end
  endfunction

  // Counters and STATUS[0] must read 0 when every copy the ring may hold was taken after the
  // reset acted and before the walk could end.
  function automatic bit counters_zero();
    realtime now = $realtime;
    if (!rst_n) begin
      return core_low_ring_edges >= 4;
    end
    return core_rise_time > core_fall_time
           && now - 110.0 > core_fall_time + 4.0 * period_ns
           && now < core_rise_time + WALK_CYCLES * period_ns;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    frame_t sampled;
    frame_t frame;

    // track both resets in ring cycles
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 3) begin
        ring_judged = 1'b1;
      end
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
    if (ring_high_edges >= 2) begin
      ring_ran_since_core_reset = 1'b1;
    end
    if (!rst_n) begin
      core_low_ring_edges++;
    end else begin
      core_low_ring_edges = 0;
    end

    // check the frame sampled one edge ago
    if (ring_judged && ring_started) begin
      check_ring_output();
    end

    // keep the frame sampled at this edge
    sampled = '{ring_in_valid, ring_in_write, ring_in_addr, ring_in_data, driven_id};
    ring_prev = sampled;
    if (ring_low_edges >= 3) begin
      ring_prev_mode = MODE_RESET;
    end else if (ring_low_edges > 0 || ring_high_edges <= 2) begin
      ring_prev_mode = MODE_FUZZY;
    end else begin
      ring_prev_mode = MODE_NORMAL;
    end
    ring_prev_zero = counters_zero();
    ring_started = 1'b1;

    // drive the next frame
    if (ring_queue.size() != 0) begin
      frame = ring_queue.pop_front();
      ring_in_valid <= frame.valid;
      ring_in_write <= frame.write;
      ring_in_addr <= frame.addr;
      ring_in_data <= frame.data;
      driven_id = frame.valid ? frame.id : 0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= rand_bit();
      ring_in_addr <= 16'(rand32());
      ring_in_data <= rand32();
      driven_id = 0;
    end
  end

  function automatic int ring_push(bit write, bit [15:0] addr, bit [31:0] data);
    int id = ring_next_id++;
    ring_status[id] = RING_PENDING;
    ring_queue.push_back('{1'b1, write, addr, data, id});
    return id;
  endfunction

  function automatic void ring_push_idle();
    ring_queue.push_back('{1'b0, rand_bit(), 16'(rand32()), rand32(), 0});
  endfunction

  task automatic ring_wait(int id);
    int guard = 0;
    while (ring_status[id] == RING_PENDING) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 4000) begin
        fatal($sformatf("ring frame %0d never came back", id));
      end
    end
  endtask

  task automatic reg_write(bit [7:0] index, bit [31:0] data);
    int id = ring_push(1'b1, {NODE, index}, data);
    ring_wait(id);
    if (ring_status[id] == RING_DROPPED) begin
      fail($sformatf("ring write to %02h was dropped", index));
    end
  endtask

  task automatic reg_read(bit [7:0] index, output bit [31:0] data);
    int id = ring_push(1'b0, {NODE, index}, 32'h0);
    ring_wait(id);
    if (ring_status[id] == RING_DROPPED) begin
      fail($sformatf("ring read of %02h was dropped", index));
    end
    data = ring_result[id];
  endtask

  // Wait for two transfers to cover the last write, then for the core to act on it.
  task automatic wait_transfer();
    repeat (21) @(posedge ring_clk);
    repeat (60) @(posedge clk);
  endtask

  task automatic configure(bit enable, int decay, int scan, int cold, int hot);
    if (enable && model != null) begin
      model.exact = 1'b0;
    end
    reg_write(REG_DECAY, decay);
    reg_write(REG_SCAN, scan);
    reg_write(REG_THRESH, (hot << 8) | cold);
    reg_write(REG_CTRL, enable);
    wait_transfer();
    note($sformatf("configured enable %0d decay %0d scan %0d cold %0d hot %0d", enable, decay, scan, cold, hot));
  endtask

  task automatic set_thresholds(int cold, int hot);
    reg_write(REG_THRESH, (hot << 8) | cold);
    wait_transfer();
  endtask

  function automatic int min_scan_interval();
    return 32 * banks;
  endfunction

  // waits

  task automatic wait_cycles(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (i > 0 && i % 20000 == 0) begin
        note($sformatf("  %0d cycles, events %0d, flushes %0d, hints %0d",
                       i, events_accepted, flushes_taken, hints_taken));
      end
    end
  endtask

  task automatic wait_idle(int extra = 0);
    longint start = cycle;
    while (ports_busy()) begin
      @(posedge clk);
      if (cycle > start && (cycle - start) % 20000 == 0) begin
        note($sformatf("  waiting for the event ports, %0d and %0d events left",
                       port_queue[0].size(), port_queue[1].size()));
      end
      if (cycle - start > 300000) begin
        fatal("event ports stopped accepting");
      end
    end
    repeat (extra) @(posedge clk);
  endtask

  function automatic int predictions_left();
    int count = 0;
    for (int b = 0; b < 4; b++) begin
      count += expected[b].size();
    end
    return count;
  endfunction

  task automatic wait_predictions(int limit = 5000);
    longint start = cycle;
    while (predictions_left() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < expected[b].size(); i++) begin
            fail($sformatf("predicted eviction of page %07h mask %016h never left the flush port",
                           expected[b][i].page, expected[b][i].mask));
          end
          expected[b].delete();
        end
      end
    end
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    int polls = 0;

    // Let the edge monitor record the release first, since a stale STATUS may still read 1.
    wait (rst_n === 1'b1);
    @(posedge clk);
    while ($realtime < core_rise_time + (WALK_CYCLES + 10) * period_ns) begin
      @(posedge clk);
    end
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 300) begin
        fatal("STATUS never showed the core ready");
      end
    end while (!status[0]);
    if (banks == 0) begin
      banks = int'(status[11:8]);
      if (banks != 3 && banks != 4) begin
        fatal($sformatf("STATUS reads %0d banks", banks));
      end
      model = new(banks);
      model.exact = !ref_reg[0][0];
      note($sformatf("STATUS: %0d banks", banks));
    end
    note("core ready");
  endtask

  // end of run checks

  function automatic int outstanding_lines(bit show);
    int count = 0;
    foreach (ledger[key]) begin
      if (ledger[key].last_flush <= ledger[key].last_write) begin
        if (show && count < 8) begin
          fail($sformatf("page %07h line %0d, written at cycle %0d, was never flushed after that write",
                         key[33:6], key[5:0], ledger[key].last_write));
        end
        count++;
      end
    end
    return count;
  endfunction

  task automatic drain(bit keep_ready = 1'b0);
    longint start;
    int limit;
    int left;

    wait_idle(100);
    wait_predictions();
    note($sformatf("drain: cold threshold 63, %0d written lines not yet flushed", outstanding_lines(0)));
    if (!keep_ready) begin
      flush_ready_pct = 100;
      hint_ready_pct = 100;
    end
    if (model != null) begin
      model.exact = 1'b0;
    end
    reg_write(REG_THRESH, (ref_reg[3] & 32'h3F00) | 32'd63);
    reg_write(REG_SCAN, min_scan_interval());
    reg_write(REG_CTRL, 32'd1);
    limit = 256 * min_scan_interval() + 3000;
    start = cycle;
    do begin
      repeat (500) @(posedge clk);
      left = outstanding_lines(0);
      if ((cycle - start) % 10000 < 500) begin
        note($sformatf("  drain: %0d lines left", left));
      end
    end while (left != 0 && cycle - start < limit);
    if (left != 0) begin
      void'(outstanding_lines(1));
      fail($sformatf("%0d written lines not flushed after a full scan pass", left));
    end else begin
      note($sformatf("drain: every written line flushed after its last write (%0d cycles)", cycle - start));
    end
  endtask

  task automatic read_counters();
    for (int i = 0; i < 7; i++) begin
      reg_read(REG_EVENTS + i, counter_value[i]);
    end
  endtask

  task automatic check_counters();
    int saved_flush = flush_ready_pct;
    int saved_hint = hint_ready_pct;

    wait_idle(300);
    flush_ready_pct = 0;
    hint_ready_pct = 0;
    repeat (3) @(posedge clk);
    repeat (15) @(posedge ring_clk);
    read_counters();
    note($sformatf("counters: events %0d hits %0d misses %0d evictions %0d flushes %0d hints %0d drops %0d",
                   counter_value[0], counter_value[1], counter_value[2], counter_value[3],
                   counter_value[4], counter_value[5], counter_value[6]));
    if (counter_value[0] != events_accepted[31:0]) begin
      fail($sformatf("EVENTS reads %0d, %0d events were accepted", counter_value[0], events_accepted));
    end
    if (counter_value[1] + counter_value[2] != counter_value[0]) begin
      fail("HITS and MISSES do not add up to EVENTS");
    end
    if (counter_value[4] != flushes_taken[31:0]) begin
      fail($sformatf("FLUSHES reads %0d, %0d commands were taken", counter_value[4], flushes_taken));
    end
    if (counter_value[5] != hints_taken[31:0]) begin
      fail($sformatf("HINTS reads %0d, %0d hints were taken", counter_value[5], hints_taken));
    end
    if (model != null && model.certain) begin
      if (counter_value[1] != model.hits || counter_value[2] != model.misses || counter_value[3] != model.evictions) begin
        fail($sformatf("model counts hits %0d misses %0d evictions %0d", model.hits, model.misses, model.evictions));
      end
    end
    flush_ready_pct = saved_flush;
    hint_ready_pct = saved_hint;
  endtask

  task automatic finish_run(bit keep_ready = 1'b0);
    drain(keep_ready);
    check_counters();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // probe pages

  // Level of a read probe is its read count, of a write probe its write count.
  task automatic build_read_probes(int index);
    read_probe_level.delete();
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        page_t page = make_page(b, s, index);
        int level = s % 8 + 1;
        read_probe_level[page] = level;
        for (int r = 0; r < level; r++) begin
          send(s & 1, page, r, 1'b0);
        end
      end
    end
    wait_idle(50);
  endtask

  task automatic build_write_probes(int index);
    write_probe_level.delete();
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        page_t page = make_page(b, s, index);
        int level = s % 4 + 1;
        write_probe_level[page] = level;
        for (int w = 0; w < level; w++) begin
          send(s & 1, page, w, 1'b1);
        end
      end
    end
    wait_idle(50);
  endtask

  // Eight scan ops of every bank cover eight consecutive sets and so every level.
  task automatic check_hot_threshold(int hot);
    int lowest [4] = '{99, 99, 99, 99};
    hint_log.delete();
    wait_cycles(8 * min_scan_interval() + 200);
    foreach (hint_log[i]) begin
      page_t page = hint_log[i].page;
      if (read_probe_level.exists(page)) begin
        int level = read_probe_level[page];
        if (level < hot) begin
          fail($sformatf("hint of a page read %0d times with the hot threshold at %0d", level, hot));
        end
        if (level < lowest[bank_of(page)]) begin
          lowest[bank_of(page)] = level;
        end
      end
    end
    for (int b = 0; b < banks; b++) begin
      if (hot <= 8 && lowest[b] != hot) begin
        fail($sformatf("bank %0d hints pages read %0d times and more, the hot threshold is %0d", b, lowest[b], hot));
      end
    end
    note($sformatf("  hot threshold %0d seen by the core", hot));
  endtask

  task automatic check_cold_threshold(int cold);
    int seen [4] = '{0, 0, 0, 0};
    flush_log.delete();
    wait_cycles(8 * min_scan_interval() + 200);
    foreach (flush_log[i]) begin
      page_t page = flush_log[i].page;
      if (write_probe_level.exists(page)) begin
        int level = write_probe_level[page];
        if (level > cold) begin
          fail($sformatf("snapshot of a page written %0d times with the cold threshold at %0d", level, cold));
        end
        if (level == cold) begin
          seen[bank_of(page)]++;
        end
      end
    end
    for (int b = 0; b < banks; b++) begin
      if (seen[b] == 0) begin
        fail($sformatf("bank %0d made no snapshot of a page written %0d times", b, cold));
      end
    end
    note($sformatf("  cold threshold %0d seen by the core", cold));
  endtask

  task automatic check_enable(bit enable);
    int from_bank [4] = '{0, 0, 0, 0};
    hint_log.delete();
    wait_cycles(4 * min_scan_interval() + 200);
    foreach (hint_log[i]) begin
      from_bank[bank_of(hint_log[i].page)]++;
    end
    for (int b = 0; b < banks; b++) begin
      if (enable && from_bank[b] == 0) begin
        fail($sformatf("no scan in bank %0d with enable at 1", b));
      end
      if (!enable && from_bank[b] != 0) begin
        fail($sformatf("bank %0d still scans with enable at 0", b));
      end
    end
  endtask

  // Each scan op makes exactly one hint while every set holds one read probe, so the hints of a
  // window must lie interval / banks cycles apart on average. The margin covers the slot phase
  // at both ends of the window.
  function automatic void check_scan_spacing(int interval);
    int     count = hint_log.size();
    longint span;
    longint expected;

    if (count < 2) begin
      fail($sformatf("%0d scans in the window with the interval at %0d", count, interval));
      return;
    end
    span = hint_log[count - 1].taken_edge - hint_log[0].taken_edge;
    expected = longint'(count - 1) * interval / banks;
    if (span < expected - 6 || span > expected + 6) begin
      fail($sformatf("%0d scans %0d cycles apart with the interval at %0d, expected %0d cycles",
                     count, span, interval, expected));
    end else begin
      note($sformatf("  %0d scans %0d cycles apart with the interval at %0d", count, span, interval));
    end
  endfunction

  // Send two writes of one register with gap - 1 idle ring cycles between them.
  task automatic ring_pair(bit [7:0] index, bit [31:0] first, bit [31:0] second, int gap);
    int id;
    void'(ring_push(1'b1, {NODE, index}, first));
    for (int i = 1; i < gap; i++) begin
      ring_push_idle();
    end
    id = ring_push(1'b1, {NODE, index}, second);
    ring_wait(id);
    wait_transfer();
  endtask

  // workload run

  // Drive both ports every cycle for a number of cycles and return the accepted events per
  // 1,000 cycles after the first thousand. Spread pages walk the banks in rotation, the two
  // ports two banks apart, otherwise every bank is drawn at random. A quarter of the events
  // go to 64 pages per bank, so that some pages turn read-hot.
  task automatic offer_every_cycle(bit spread, int length, output int per_kcycle);
    longint count_at_start = 0;
    int rotation [2] = '{0, banks / 2};

    for (int c = 0; c < length; c++) begin
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 3) begin
          int bank = spread ? rotation[p] : range(banks);
          rotation[p] = (rotation[p] + 1) % banks;
          if (chance(25)) begin
            send(p, make_page(bank, range(64), 0), range(64), chance(30));
          end else begin
            send(p, make_page(bank, range(256), range(6)), range(64), chance(30));
          end
        end
      end
      if (c == 1000) begin
        count_at_start = events_accepted;
      end
      if (c > 0 && c % 2000 == 0) begin
        note($sformatf("  %0d cycles, %0d events, %0d flushes, %0d hints", c, events_accepted, flushes_taken, hints_taken));
      end
      @(posedge clk);
    end
    per_kcycle = int'((events_accepted - count_at_start) * 1000 / (length - 1000));
    wait_idle(100);
  endtask

  task automatic test_workload();
    int sustained;
    int random_banks;
    int peak = 0;

    configure(1'b1, 4096, 512, 1, 4);
    wait_cycles(200);

    note("workload: both ports offering every cycle, pages spread over the banks");
    accept_trace.delete();
    trace_on = 1'b1;
    offer_every_cycle(1'b1, 11000, sustained);
    trace_on = 1'b0;

    // best 16-cycle window from idle
    for (int start = 0; start + 16 <= 64 && start + 16 <= accept_trace.size(); start++) begin
      int sum = 0;
      for (int i = start; i < start + 16; i++) begin
        sum += accept_trace[i];
      end
      if (sum > peak) begin
        peak = sum;
      end
    end
    $display("FIGURE sustained_events_per_kcycle %0d", sustained);
    $display("FIGURE peak_events_per_kcycle %0d", peak * 1000 / 16);

    note("workload: both ports offering every cycle, banks drawn at random");
    offer_every_cycle(1'b0, 6000, random_banks);
    note($sformatf("workload: %0d events per 1000 cycles with random banks", random_banks));
    finish_run();
  endtask

  // latency run

  task automatic test_latency();
    strict_order = 1'b1;
    for (int b = 0; b < banks; b++) begin
      int set = 9 + 37 * b;
      note($sformatf("latency: bank %0d set %0d", b, set));
      for (int k = 0; k < 4; k++) begin
        send(0, make_page(b, set, k), k, 1'b1);
      end
      wait_idle(30);
      wait_predictions();
      for (int t = 0; t < 8; t++) begin
        wait_idle(17 + t);
        measure_latency = 1'b1;
        send(t % 2, make_page(b, set, 4 + t), t, 1'b1);
        wait_idle(30);
        wait_predictions(200);
        measure_latency = 1'b0;
      end
    end
    $display("FIGURE eviction_latency_cycles %0d", latency_worst);
    if (latency_worst < 0) begin
      fail("no eviction was measured");
    end else if (latency_worst > LATENCY_LIMIT) begin
      fail($sformatf("eviction latency %0d cycles, the limit is %0d", latency_worst, LATENCY_LIMIT));
    end
    strict_order = 1'b0;
    finish_run();
  endtask

  // model run

  // Each set is fed by one port, so the model's order within a set is the bank's.
  function automatic void random_owned_event(int port, int sets, int pages, int gap_pct);
    int bank = range(banks);
    int set = 2 * range(sets / 2) + (port ^ (bank & 1));
    send(port, make_page(bank, set, range(pages)), range(64), chance(50), chance(gap_pct) ? 1 + range(3) : 0);
  endfunction

  task automatic test_model();
    int half = banks / 2;

    note("model: random traffic, scans off, every eviction predicted");
    flush_ready_pct = 70;
    hint_ready_pct = 50;
    for (int i = 0; i < 3000; i++) begin
      random_owned_event(0, 32, 7, 30);
      random_owned_event(1, 32, 7, 30);
    end
    wait_cycles(1500);

    note("model: flush port held off");
    stalled_edges[0] = 0;
    stalled_edges[1] = 0;
    flush_ready_pct = 0;
    wait_cycles(1500);
    if (stalled_edges[0] + stalled_edges[1] < 100) begin
      fail("event ports kept accepting with the flush port held off");
    end
    flush_ready_pct = 70;
    wait_idle(100);
    wait_predictions();

    note("model: each bank fed by one port, commands checked in bank order");
    strict_order = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      send(0, make_page(range(half), range(32), range(7)), range(64), chance(50), range(4) == 0 ? 1 : 0);
      send(1, make_page(half + range(banks - half), range(32), range(7)), range(64), chance(50), range(4) == 0 ? 1 : 0);
    end
    wait_idle(100);
    wait_predictions();
    strict_order = 1'b0;
    check_counters();
    finish_run();
  endtask

  // directed run

  // When both ports take one bank in one cycle, the first op takes way 0 and the second evicts
  // it again, so the second command names the page that went first.
  task automatic case_port_priority();
    int holder [4] = '{0, 0, 0, 0};
    note("directed: port priority per bank");
    strict_order = 1'b1;
    for (int b = 0; b < banks; b++) begin
      send(0, make_page(b, 20, 0), 0, 1'b1);
      send(0, make_page(b, 20, 1), 1, 1'b1);
      for (int k = 2; k < 4; k++) begin
        for (int w = 0; w < 3; w++) begin
          send(0, make_page(b, 20, k), w, 1'b1);
        end
      end
    end
    wait_idle(30);
    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < banks; b++) begin
        // Offer each round on the other cycle parity from the last, so that the contests of a bank
        // are an odd number of cycles apart and a priority bit that flips without a contest fails.
        while (cycle % 2 != round % 2) begin
          @(posedge clk);
        end
        port_first = holder[b];
        send(0, make_page(b, 20, 10 + 2 * round), 1, 1'b1);
        send(1, make_page(b, 20, 11 + 2 * round), 2, 1'b1);
        wait_idle(30);
        port_first = 0;
        wait_predictions(300);
        holder[b] = 1 - holder[b];
      end
    end
    strict_order = 1'b0;
  endtask

  task automatic case_back_to_back();
    note("directed: back-to-back ops to one set");
    strict_order = 1'b1;
    for (int b = 0; b < banks; b++) begin
      page_t first = make_page(b, 60, 0);
      page_t second = make_page(b, 60, 1);
      page_t other = make_page(b, 61, 0);
      int port = b & 1;
      send(port, first, 1, 1'b1);
      send(port, first, 2, 1'b1);
      send(port, first, 2, 1'b0);
      send(port, second, 7, 1'b1);
      send(port, other, 9, 1'b1);
      send(port, first, 3, 1'b1);
      send(port, second, 8, 1'b1);
      send(port, second, 8, 1'b1);
      send(port, other, 10, 1'b1);
      send(port, make_page(b, 60, 2), 0, 1'b1);
      send(port, make_page(b, 60, 3), 0, 1'b0);
      send(port, make_page(b, 60, 4), 4, 1'b1);
      send(port, make_page(b, 60, 4), 5, 1'b1);
      send(port, make_page(b, 60, 5), 6, 1'b1);
      send(port, make_page(b, 60, 5), 6, 1'b0);
    end
    wait_idle(30);

    // evict the rest with pages that outlast them
    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < banks; b++) begin
        for (int w = 0; w < 8; w++) begin
          send(b & 1, make_page(b, 60, 20 + round), w, 1'b1);
          send(b & 1, make_page(b, 61, 20 + round), w, 1'b1);
        end
      end
      wait_idle(30);
    end
    wait_predictions(500);
    strict_order = 1'b0;
  endtask

  task automatic case_same_line_two_ports();
    note("directed: a read and a write of one line in one cycle");
    for (int b = 0; b < banks; b++) begin
      page_t page = make_page(b, 90, 0);
      send(0, page, 5, 1'b1);
      send(1, page, 5, 1'b0);
      wait_idle(20);
      send(0, page, 6, 1'b0);
      send(1, page, 6, 1'b1);
      wait_idle(20);
      for (int k = 1; k < 4; k++) begin
        for (int w = 0; w < 3; w++) begin
          send(0, make_page(b, 90, k), w, 1'b1);
        end
      end
      send(0, make_page(b, 90, 4), 0, 1'b1);
      wait_idle(20);
    end
    wait_predictions(500);
  endtask

  // Hold the flush port, let a scan snapshot a probe page, then dirty it again and evict it.
  task automatic case_queued_eviction(bit rewrite);
    page_t probe;
    int set;
    int commands = 0;
    mask_t masks [$];
    longint start;

    note($sformatf("directed: eviction of a page whose snapshot is queued, %s",
                   rewrite ? "written again" : "not written again"));
    flush_ready_pct = 0;
    start = cycle;
    while (!(flush_valid && bank_of(flush_page) == 0 && flush_page[27:10] == 300)) begin
      @(posedge clk);
      if (cycle - start > 4 * 256 * min_scan_interval()) begin
        fatal("no probe snapshot reached the flush port");
      end
    end
    probe = flush_page;
    set = set_of(probe);
    if (flush_mask != 64'h1) begin
      fail($sformatf("probe snapshot mask %016h, expected line 0 only", flush_mask));
    end
    if (rewrite) begin
      send(0, probe, 3, 1'b1);
    end
    for (int k = 1; k < 4; k++) begin
      send(0, make_page(0, set, 500 + 4 * set + k), 0, 1'b1);
      if (rewrite) begin
        send(0, make_page(0, set, 500 + 4 * set + k), 1, 1'b1);
      end
    end
    send(0, make_page(0, set, 500 + 4 * set), 0, 1'b1);
    wait_idle(50);
    flush_log.delete();
    flush_ready_pct = 100;
    wait_cycles(300);
    flush_ready_pct = 0;
    foreach (flush_log[i]) begin
      if (flush_log[i].page == probe) begin
        masks.push_back(flush_log[i].mask);
      end
    end
    if (rewrite && (masks.size() != 2 || masks[0] != 64'h1 || masks[1] != 64'h8)) begin
      fail($sformatf("page %07h left %0d commands, expected the snapshot (line 0) then the eviction (line 3)",
                     probe, masks.size()));
    end
    if (!rewrite && (masks.size() != 1 || masks[0] != 64'h1)) begin
      fail($sformatf("page %07h left %0d commands, expected the snapshot only", probe, masks.size()));
    end
    flush_ready_pct = 100;
  endtask

  task automatic case_write_against_snapshot();
    int bank = 1 % banks;
    note("directed: writes racing the snapshots of their pages, each line written once");
    for (int line = 0; line < 64; line++) begin
      for (int k = 0; k < 32; k++) begin
        send(k & 1, make_page(bank, 8 * k, 700), line, 1'b1, 1);
      end
    end
    wait_idle(100);
  endtask

  task automatic test_directed();
    case_port_priority();
    case_back_to_back();
    case_same_line_two_ports();
    check_counters();

    note("directed: core reset, then scans on a clean table");
    core_reset(20);
    wait_ready();
    for (int s = 0; s < 256; s++) begin
      send(s & 1, make_page(0, s, 300), 0, 1'b1);
    end
    wait_idle(50);
    flush_ready_pct = 0;
    configure(1'b1, 20'hFFFFF, min_scan_interval(), 63, 63);
    case_queued_eviction(1'b1);
    case_queued_eviction(1'b0);
    case_write_against_snapshot();
    finish_run();
  endtask

  // ring run

  task automatic test_ring();
    bit [31:0] value;
    int ids [$];
    bit [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};
    longint accepted_before;

    note("ring: reset values");
    for (int i = 0; i < 5; i++) begin
      reg_read(i[7:0], value);
    end
    read_counters();
    foreach (counter_value[i]) begin
      if (counter_value[i] != 0) begin
        fail($sformatf("counter %02h reads %0d after reset", REG_EVENTS + i, counter_value[i]));
      end
    end

    note("ring: read and write every configuration register");
    patterns[4] = rand32();
    for (int i = 0; i < 4; i++) begin
      foreach (patterns[j]) begin
        reg_write(i[7:0], patterns[j]);
        reg_read(i[7:0], value);
      end
    end

    note("ring: write and read all 256 addresses in back-to-back frames");
    for (int i = 0; i < 256; i++) begin
      void'(ring_push(1'b1, {NODE, i[7:0]}, rand32()));
    end
    for (int i = 0; i < 256; i++) begin
      ids.push_back(ring_push(1'b0, {NODE, i[7:0]}, rand32()));
    end
    ring_wait(ids[255]);
    for (int i = 16; i < 23; i++) begin
      if (ring_result[ids[i]] != 0) begin
        fail($sformatf("counter %02h reads %0d with no traffic", i, ring_result[ids[i]]));
      end
    end
    ids.delete();

    note("ring: frames for other nodes and idle cycles pass unchanged");
    for (int i = 0; i < 400; i++) begin
      bit [7:0] node = 8'(rand32());
      if (node == NODE) begin
        node = ~node;
      end
      if (chance(20)) begin
        ring_push_idle();
      end else if (chance(15)) begin
        void'(ring_push(1'b0, {NODE, 8'(range(5))}, rand32()));
      end else begin
        void'(ring_push(rand_bit(), {node, 8'(rand32())}, rand32()));
      end
    end
    ids.push_back(ring_push(1'b0, {NODE, REG_CTRL}, 32'h0));
    ring_wait(ids[0]);
    ids.delete();

    note("ring: ring reset alone in mid-traffic");
    configure(1'b1, 20'hFFFFF, min_scan_interval(), 0, 1);
    build_read_probes(100);
    check_enable(1'b1);
    foreach (read_probe_level[page]) begin
      send(range(2), page, range(64), 1'b0, 1);
      read_probe_level[page]++;
    end
    wait_cycles(200);
    accepted_before = events_accepted;
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    void'(ring_push(1'b1, {NODE, REG_CTRL}, 32'h1));
    void'(ring_push(1'b0, {NODE, REG_THRESH}, 32'h0));
    void'(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0505));
    repeat (6) @(posedge ring_clk);
    if (events_accepted == accepted_before) begin
      fail("the event ports stopped during a ring reset alone");
    end

    // Queue the frames on the falling edge so that the first one is sampled right after the release.
    @(negedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      ids.push_back(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0500 + i));
      ids.push_back(ring_push(1'b0, {NODE, REG_THRESH}, 32'h0));
    end
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_wait(ids[ids.size() - 1]);
    foreach (ids[i]) begin
      if (i >= 4 && ring_status[ids[i]] != RING_DONE) begin
        fail($sformatf("ring frame %0d after the ring reset was dropped", i));
      end
    end
    ids.delete();
    reg_read(REG_CTRL, value);
    wait_transfer();
    check_enable(1'b0);
    wait_idle(100);
    check_counters();
    configure(1'b1, 20'hFFFFF, min_scan_interval(), 0, 5);
    check_hot_threshold(5);

    note("ring: reads in every ring cycle across a core reset");
    for (int i = 0; i < 40; i++) begin
      bit [7:0] index = (i % 3 == 0) ? REG_STATUS : (i % 3 == 1) ? REG_EVENTS + i % 7 : REG_THRESH;
      ids.push_back(ring_push(1'b0, {NODE, index}, 32'h0));
      if (i == 20) begin
        ids.push_back(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0702));
      end
    end
    repeat (8) @(posedge ring_clk);
    zero_reads = 0;
    core_reset(150);
    ring_wait(ids[ids.size() - 1]);
    ids.delete();
    if (zero_reads < 3) begin
      fail($sformatf("test error: only %0d counter reads fell inside the core reset", zero_reads));
    end
    wait_ready();
    send(0, make_page(0, 7, 1), 1, 1'b0);
    send(1, make_page(banks - 1, 8, 1), 1, 1'b0);
    wait_idle(100);
    check_counters();
    finish_run();
  endtask

  // core reset run

  task automatic test_core_reset();
    int r1_sets [3] = '{3, 77, 200};

    note("core reset: fill three sets of every bank, background traffic in others");
    flush_ready_pct = 80;
    foreach (r1_sets[i]) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 0; k < 4; k++) begin
          send((r1_sets[i] ^ b) & 1, make_page(b, r1_sets[i], k), k, 1'b1);
          send((r1_sets[i] ^ b) & 1, make_page(b, r1_sets[i], k), k + 8, 1'b1);
        end
      end
    end
    wait_idle(20);
    for (int i = 0; i < 600; i++) begin
      for (int p = 0; p < 2; p++) begin
        int bank = range(banks);
        send(p, make_page(bank, 16 + 2 * range(16) + (p ^ (bank & 1)), range(6)), range(64), chance(50), range(2));
      end
    end
    wait_cycles(300);

    note("core reset: reset in mid-traffic, events stay offered across the release");
    void'(ring_push(1'b0, {NODE, REG_EVENTS}, 32'h0));
    void'(ring_push(1'b0, {NODE, REG_STATUS}, 32'h0));
    core_reset(25);
    if (!offering[0] || !offering[1]) begin
      fail("test error: no event offered when the core reset ended");
    end
    wait_ready();
    wait_idle(50);
    wait_predictions();

    note("core reset: misses to every way of the filled sets");
    foreach (r1_sets[i]) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 10; k < 14; k++) begin
          send((r1_sets[i] ^ b) & 1, make_page(b, r1_sets[i], k), k, 1'b1);
        end
      end
    end
    wait_idle(100);
    if (predictions_left() != 0) begin
      fail("test error: the model predicts an eviction from an invalid way");
    end
    foreach (r1_sets[i]) begin
      for (int b = 0; b < banks; b++) begin
        send((r1_sets[i] ^ b) & 1, make_page(b, r1_sets[i], 14), 14, 1'b1);
      end
    end
    wait_idle(50);
    wait_predictions();

    note("core reset: reset with flush commands queued");
    flush_ready_pct = 0;
    for (int b = 0; b < banks; b++) begin
      for (int k = 0; k < 7; k++) begin
        send(b & 1, make_page(b, 100, k), k, 1'b1);
      end
    end
    wait_idle(50);
    if (!flush_valid) begin
      fail("test error: no flush command is waiting");
    end
    core_reset(30);
    flush_ready_pct = 100;
    wait_ready();
    wait_cycles(200);

    note("core reset: long reset with ring reads in every cycle");
    for (int i = 0; i < 40; i++) begin
      send(i & 1, make_page(i % banks, 16 + 2 * (i % 8) + ((i ^ i % banks) & 1), 1), i, 1'b1);
    end
    wait_idle(200);
    for (int i = 0; i < 40; i++) begin
      bit [7:0] index = (i % 2 == 0) ? REG_STATUS : REG_EVENTS + (i / 2) % 7;
      void'(ring_push(1'b0, {NODE, index}, 32'h0));
      if (i == 15) begin
        void'(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0902));
        void'(ring_push(1'b0, {NODE, REG_THRESH}, 32'h0));
      end
    end
    repeat (5) @(posedge ring_clk);
    zero_reads = 0;
    core_reset(150);
    wait_ready();
    if (zero_reads < 5) begin
      fail($sformatf("test error: only %0d counter reads fell inside the core reset", zero_reads));
    end

    note("core reset: traffic after the last reset");
    for (int i = 0; i < 300; i++) begin
      for (int p = 0; p < 2; p++) begin
        int bank = range(banks);
        send(p, make_page(bank, 16 + 2 * range(16) + (p ^ (bank & 1)), range(6)), range(64), chance(50));
      end
    end
    wait_idle(100);
    wait_predictions();
    check_counters();
    finish_run();
  endtask

  // hot threshold 0 run

  task automatic wait_all_hinted(string label);
    longint start = cycle;
    int missing;
    do begin
      wait_cycles(500);
      missing = 0;
      foreach (touched[page]) begin
        if (!hint_count.exists(page)) begin
          missing++;
        end
      end
    end while (missing != 0 && cycle - start < 256 * min_scan_interval() + 2000);
    if (missing != 0) begin
      fail($sformatf("%s: %0d resident pages never hinted in a full scan pass", label, missing));
    end else begin
      note($sformatf("%s: every resident page hinted", label));
    end
  endtask

  task automatic test_hot_zero();
    note("hot threshold 0: empty table, no hint may appear");
    configure(1'b1, 4096, min_scan_interval(), 0, 0);
    hint_log.delete();
    wait_cycles(3000);
    if (hint_log.size() != 0) begin
      fail($sformatf("%0d hints from an empty table", hint_log.size()));
    end

    note("hot threshold 0: traffic, then a core reset in mid-traffic");
    for (int i = 0; i < 800; i++) begin
      for (int p = 0; p < 2; p++) begin
        send(p, make_page(range(banks), 3 * range(85), range(3)), range(64), chance(50), range(2));
      end
    end
    wait_cycles(600);
    core_reset(20);
    hint_log.delete();
    wait_ready();
    wait_idle(20);

    note("hot threshold 0: sparse pages after the reset");
    hint_log.delete();
    for (int i = 0; i < 150; i++) begin
      int bank = range(banks);
      int set = 3 * range(85) + 1;
      send(i & 1, make_page(bank, set, 40 + range(2)), range(64), chance(50), 2);
    end
    wait_idle(20);
    wait_all_hinted("hot threshold 0");
    finish_run();
  endtask

  // flush record stress run

  task automatic test_flush_stress();
    int fresh = 10;

    note("flush stress: four dirty pages in every set of every bank");
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 0; k < 4; k++) begin
          send((s ^ b) & 1, make_page(b, s, k), k, 1'b1);
          send((s ^ b) & 1, make_page(b, s, k), k + 32, 1'b1);
        end
      end
    end
    wait_idle(50);
    wait_predictions();

    note("flush stress: every way write-cold, misses to dirty victims, flush_ready toggling");
    flush_ready_pct = 50;
    configure(1'b1, 20'hFFFFF, min_scan_interval(), 63, 63);
    for (int i = 0; i < 3000; i++) begin
      for (int p = 0; p < 2; p++) begin
        send(p, make_page(range(banks), range(256), fresh), range(64), 1'b1);
        fresh++;
      end
    end
    wait_idle(100);
    finish_run(1'b1);
  endtask

  // hint drops run

  task automatic test_hint_drops();
    page_t hot_pages [$];
    bit [31:0] drops;
    longint flushes_before;
    int fresh = 100;

    note("hint drops: read-hot pages in every set, four ways in sets 0 to 63");
    configure(1'b1, 20'hFFFFF, min_scan_interval(), 1, 4);

    // Start the page indices at 1 to keep page 0 out of the table, so that a record entry that
    // loses its data and reads back as zeros shows as a hint of a page that no event touched.
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 1; k <= ((s < 64) ? 4 : 1); k++) begin
          hot_pages.push_back(make_page(b, s, k));
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      foreach (hot_pages[i]) begin
        send(i & 1, hot_pages[i], r, 1'b0);
      end
    end
    wait_idle(50);
    wait_all_hinted("hint drops");
    reg_read(REG_HINT_DROPS, drops);
    if (drops != 0) begin
      fail($sformatf("HINT_DROPS reads %0d with hint_ready at 1", drops));
    end

    // Holding the flush port leaves records in the bank flush FIFOs, so scan ops wait for room.
    // Every scan op makes four hint records, and none may be dropped after the release either.
    note("hint drops: scan ops delayed by a held flush port, hint_ready at 1");
    set_thresholds(63, 1);
    for (int s = 64; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 2; k <= 4; k++) begin
          send((s + k) & 1, make_page(b, s, k), range(64), 1'b0);
        end
      end
    end
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        send((s + b) & 1, make_page(b, s, 1), range(64), 1'b1);
      end
    end
    wait_idle(50);
    for (int t = 0; t < 12; t++) begin
      flush_ready_pct = 0;
      wait_cycles(4 * min_scan_interval() + range(min_scan_interval()));
      flush_ready_pct = 100;
      wait_cycles(3 * min_scan_interval());
    end
    wait_cycles(200);
    reg_read(REG_HINT_DROPS, drops);
    if (drops != 0) begin
      fail($sformatf("HINT_DROPS reads %0d with hint_ready at 1 after scan ops waited for the flush port", drops));
    end

    note("hint drops: hint_ready low for 6000 cycles, writes go on");
    hint_ready_pct = 0;
    flushes_before = flushes_taken;
    for (int i = 0; i < 1500; i++) begin
      send(i & 1, make_page(range(banks), 100 + range(32), fresh + range(6)), range(64), 1'b1, 1);
    end
    wait_cycles(6000);
    wait_idle(100);
    if (flushes_taken == flushes_before) begin
      fail("no flush command left while hint_ready was low");
    end
    reg_read(REG_HINT_DROPS, drops);
    if (drops == 0) begin
      fail("no hint was dropped with hint_ready low");
    end
    note($sformatf("hint drops: %0d flushes during the stretch, HINT_DROPS %0d", flushes_taken - flushes_before, drops));
    hint_ready_pct = 100;
    finish_run();
  endtask

  // victim ties run

  // Hold enable for 5,500 cycles. The pass starts 4,096 cycles after enable reaches the core
  // and takes 512, while the next pass and the first scan at the longest interval are due after
  // 8,192 and about 16,000 cycles. The intervals go over first, because a scan interval that
  // arrives together with enable times the first scan request by the old interval.
  task automatic run_one_decay_pass();
    reg_write(REG_DECAY, 4096);
    reg_write(REG_SCAN, 32'hFFFF);
    wait_transfer();
    reg_write(REG_CTRL, 32'd1);
    wait_cycles(5500);
    reg_write(REG_CTRL, 32'd0);
    wait_transfer();
    model.decay();
  endtask

  // In set s, pages 0 to j - 1 (j = s % 4) decay to 0/0 in the first pass, the same rank as an
  // invalid way, and page 10 must still take way j without an eviction. In the second pass page 10
  // is the only way with nonzero counters, and its decay op must still write 2/0 back as 1/0.
  // Every other way is then raised to 1/1, so the last miss must evict page 10.
  task automatic case_decay_pass();
    note("victim ties: up to three pages in every set, then a decay pass");
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 0; k < s % 4; k++) begin
          send((s ^ b) & 1, make_page(b, s, k), 0, 1'b1);
        end
      end
    end
    wait_idle(50);
    wait_predictions();
    run_one_decay_pass();

    note("victim ties: page 10 to the first invalid way of every set, then a second decay pass");
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        send((s ^ b) & 1, make_page(b, s, 10), 1, 1'b1);
        send((s ^ b) & 1, make_page(b, s, 10), 2, 1'b1);
      end
    end
    wait_idle(50);
    if (flushes_taken != 0) begin
      fail($sformatf("%0d flush commands while page 10 filled an invalid way", flushes_taken));
    end
    run_one_decay_pass();

    note("victim ties: other ways raised to 1/1, one more miss per set evicts page 10");
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 0; k < 4; k++) begin
          page_t page = (k < s % 4) ? make_page(b, s, k) : make_page(b, s, 11 + k);
          if (k != s % 4) begin
            send((s ^ b) & 1, page, 3, 1'b1);
            send((s ^ b) & 1, page, 3, 1'b0);
          end
        end
      end
    end
    wait_idle(50);
    if (flushes_taken != 0) begin
      fail($sformatf("%0d flush commands while raising the other ways", flushes_taken));
    end
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < banks; b++) begin
        send((s ^ b) & 1, make_page(b, s, 20), 5, 1'b1);
      end
    end
    wait_idle(50);
    wait_predictions();
    if (flushes_taken != 256 * banks) begin
      fail($sformatf("%0d evictions after the decay passes, expected %0d", flushes_taken, 256 * banks));
    end
    check_counters();

    core_reset(20);
    wait_ready();
  endtask

  task automatic test_victim_ties();
    int sets [8];
    bit [31:0] misses_before;
    bit [31:0] misses_after;

    case_decay_pass();

    foreach (sets[i]) begin
      sets[i] = 8 + 32 * i;
    end
    note("victim ties: four dead pages read once in each test set");
    foreach (sets[i]) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 0; k < 4; k++) begin
          send((sets[i] ^ b) & 1, make_page(b, sets[i], k), k, 1'b0);
        end
      end
    end
    wait_idle(50);
    configure(1'b1, 4096, min_scan_interval(), 1, 3);

    // The first decay pass starts a whole interval after enable rises, so two intervals
    // cover one complete pass with room to spare.
    note("victim ties: two pages read alternately in each set across decay passes");
    for (int phase = 0; phase < 2; phase++) begin
      longint start = cycle;
      longint length = (phase == 0) ? 2 * 4096 + 1000 : 256 * min_scan_interval() + 1000;
      if (phase == 1) begin
        hint_count.delete();
      end
      while (cycle - start < length) begin
        if (port_queue[0].size() + port_queue[1].size() < 16) begin
          foreach (sets[i]) begin
            for (int b = 0; b < banks; b++) begin
              send((sets[i] ^ b) & 1, make_page(b, sets[i], 10), range(64), 1'b0, 1);
              send((sets[i] ^ b) & 1, make_page(b, sets[i], 11), range(64), 1'b0, 1);
            end
          end
        end
        @(posedge clk);
      end
      wait_idle(300);
      repeat (15) @(posedge ring_clk);
      if (phase == 0) begin
        reg_read(REG_MISSES, misses_before);
        note($sformatf("victim ties: %0d misses after the first decay passes", misses_before));
      end else begin
        reg_read(REG_MISSES, misses_after);
        if (misses_after != misses_before) begin
          fail($sformatf("%0d more misses while two pages alternate in a set", misses_after - misses_before));
        end
      end
    end
    foreach (sets[i]) begin
      for (int b = 0; b < banks; b++) begin
        for (int k = 10; k < 12; k++) begin
          if (!hint_count.exists(make_page(b, sets[i], k))) begin
            fail($sformatf("alternating page %07h was never hinted", make_page(b, sets[i], k)));
          end
        end
      end
    end
    note("victim ties: both pages stay and are hinted");
    finish_run();
  endtask

  // port fairness run

  task automatic check_fairness(string label);
    longint total = port_accepts[0] + port_accepts[1];
    note($sformatf("%s: longest wait %0d and %0d cycles", label, max_wait[0], max_wait[1]));
    for (int p = 0; p < 2; p++) begin
      if (max_wait[p] > FAIR_WAIT_LIMIT) begin
        fail($sformatf("%s: port %0d waited %0d cycles, the bound is %0d", label, p, max_wait[p], FAIR_WAIT_LIMIT));
      end
    end
    if (last_accept_edge[0] > last_accept_edge[1] + total / 10 || last_accept_edge[1] > last_accept_edge[0] + total / 10) begin
      fail($sformatf("%s: one port finished its stream long before the other", label));
    end
  endtask

  task automatic test_fairness();
    int bank = 0;
    page_t hot;

    note("fairness: both ports streaming to bank 0");
    max_wait[0] = 0;
    max_wait[1] = 0;
    for (int i = 0; i < 1500; i++) begin
      send(0, make_page(bank, 2 * range(16), range(6)), range(64), chance(50));
      send(1, make_page(bank, 2 * range(16) + 1, range(6)), range(64), chance(50));
    end
    wait_idle(50);
    check_fairness("fairness, random pages");

    bank = 1 % banks;
    hot = make_page(bank, 2, 0);
    note("fairness: port 0 writing one page, port 1 streaming other pages of its bank");
    max_wait[0] = 0;
    max_wait[1] = 0;
    for (int i = 0; i < 1500; i++) begin
      send(0, hot, range(64), 1'b1);
      send(1, make_page(bank, 2 * range(16) + 1, range(6)), range(64), chance(50));
    end
    wait_idle(50);
    check_fairness("fairness, one hot page");
    wait_predictions();
    check_counters();
    finish_run();
  endtask

  // configuration crossing run

  task automatic test_config();
    int id;
    real pulse_ns;

    note("config: read probes with levels 1 to 8, write probes with levels 1 to 4");
    configure(1'b1, 20'hFFFFF, min_scan_interval(), 0, 63);
    build_read_probes(100);
    build_write_probes(101);
    set_thresholds(0, 1);

    note("config: enable written twice at every phase of a transfer");
    for (int gap = 1; gap <= 8; gap++) begin
      ring_pair(REG_CTRL, 32'h1, 32'h0, gap);
      check_enable(1'b0);
      ring_pair(REG_CTRL, 32'h0, 32'h1, gap);
      check_enable(1'b1);
    end

    note("config: hot threshold written twice at every phase of a transfer");
    for (int gap = 1; gap <= 8; gap++) begin
      int final_hot = 2 + gap % 7;
      ring_pair(REG_THRESH, (10 - final_hot) << 8, final_hot << 8, gap);
      check_hot_threshold(final_hot);
    end

    note("config: every register written in consecutive ring cycles");
    void'(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0300));
    void'(ring_push(1'b1, {NODE, REG_SCAN}, 32'd5000));
    void'(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0700));
    void'(ring_push(1'b1, {NODE, REG_CTRL}, 32'h0));
    void'(ring_push(1'b1, {NODE, REG_DECAY}, 32'hFFFFE));
    void'(ring_push(1'b1, {NODE, REG_CTRL}, 32'h1));
    void'(ring_push(1'b1, {NODE, REG_SCAN}, min_scan_interval()));
    void'(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0400));
    id = ring_push(1'b1, {NODE, REG_DECAY}, 32'hFFFFF);
    ring_wait(id);
    wait_transfer();
    check_hot_threshold(4);

    note("config: scan interval seen through the scan rate");
    set_thresholds(0, 1);
    reg_write(REG_SCAN, 4 * min_scan_interval());
    wait_transfer();
    hint_log.delete();
    wait_cycles(4096);
    if (hint_log.size() < 28 || hint_log.size() > 36) begin
      fail($sformatf("%0d scans in 4096 cycles with the interval at %0d", hint_log.size(), 4 * min_scan_interval()));
    end
    check_scan_spacing(4 * min_scan_interval());
    reg_write(REG_SCAN, min_scan_interval());
    wait_transfer();
    hint_log.delete();
    wait_cycles(4096);
    check_scan_spacing(min_scan_interval());

    note("config: cold threshold raised at several phases of a transfer");
    for (int cold = 1; cold <= 4; cold++) begin
      ring_pair(REG_THRESH, 32'h0000_3F00, 32'h0000_3F00 | cold, cold);
      check_cold_threshold(cold);
    end

    note("config: writes during a core reset and in the first ring cycle after it");
    set_thresholds(0, 63);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    void'(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0700));
    void'(ring_push(1'b1, {NODE, REG_CTRL}, 32'h0));
    void'(ring_push(1'b1, {NODE, REG_CTRL}, 32'h1));
    void'(ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0300));
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    id = ring_push(1'b1, {NODE, REG_THRESH}, 32'h0000_0400);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ring_wait(id);
    wait_ready();
    build_read_probes(100);
    check_hot_threshold(4);

    // Stretch the pulse to three and a half core cycles when the clock is slower than 1.4 ns,
    // because a pulse shorter than three cycles may be ignored.
    pulse_ns = (3.5 * period_ns > 5.0) ? 3.5 * period_ns : 5.0;
    note($sformatf("config: %0.1f ns core reset between two ring clock edges", pulse_ns));
    set_thresholds(0, 6);
    @(posedge ring_clk);
    #2.0;
    rst_n = 1'b0;
    #(pulse_ns);
    rst_n = 1'b1;
    wait_ready();
    build_read_probes(100);
    check_hot_threshold(6);

    note("config: ring reset held across a core reset and past the walk");
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    core_reset(30);
    send(0, make_page(0, 9, 1), 1, 1'b1);
    send(1, make_page(banks - 1, 10, 2), 2, 1'b1);
    while (core_high_edges <= WALK_CYCLES + 100) begin
      @(posedge clk);
    end
    if (!offering[0] || !offering[1]) begin
      fail("an event was accepted while the ring was in reset after the core reset");
    end

    // Release the ring just after its edge, so that the core sees the release long before the ring.
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_ready();
    wait_idle(50);
    finish_run();
  endtask

  // main

  initial begin : main
    longint seed = 1;
    longint limit_cycles = 1500000;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    end
    #0.1;
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));

    // watchdog
    fork
      begin
        #(limit_cycles * period_ns);
        fatal($sformatf("watchdog: %s still running after %0d cycles", test_name, limit_cycles));
      end
    join_none

    // both resets at the start
    repeat (6) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_ready();
    if (model != null) begin
      model.clear();
      model.exact = 1'b1;
    end

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "model":        test_model();
      "directed":     test_directed();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "hot_zero":     test_hot_zero();
      "flush_stress": test_flush_stress();
      "hint_drops":   test_hint_drops();
      "victim_ties":  test_victim_ties();
      "fairness":     test_fairness();
      "config":       test_config();
      default:        fatal($sformatf("unknown test '%s'", test_name));
    endcase
  end

endmodule
