// Status crossing

module dlt_status_cross
  import dlt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [COUNTERS*32-1:0] core_counters,
  input  logic                   core_ready,

  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   ring_core_rst_n,
  output logic [COUNTERS*32-1:0] ring_counters,
  output logic                   ring_core_ready
);

  localparam int STATUS_W = COUNTERS * 32 + 1;

  logic req;
  logic req_core;
  logic ack;
  logic ack_ring;

  // synchronize the handshake
  dlt_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_core)
  );

  dlt_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  // take a snapshot on each request toggle
  // The core side has no reset and keeps answering through both resets. The
  // snapshot changes only a few clk cycles after a ring_clk edge, and the
  // mirror loads on a later edge, which holds even when a reset cuts a
  // handshake short.
  logic                load;
  logic                snapshot_gclk;
  logic [STATUS_W-1:0] snapshot;

  assign load = req_core ^ ack;

  always_ff @(posedge clk) begin
    ack <= req_core;
  end

  dlt_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot <= {core_ready, core_counters};
  end

  // toggle the request and capture
  // A ring reset leaves this side running, because a read right after it must
  // still return a fresh copy. The first answer after a core reset may carry a
  // snapshot from before that reset and is not captured.
  logic answered;
  logic asked;
  logic capture;
  logic mirror_valid;

  assign answered = (ack_ring == req);
  assign capture = answered & asked;

  always_ff @(posedge ring_clk) begin
    if (~ring_core_rst_n) begin
      req <= 1'b0;
      asked <= 1'b0;
      mirror_valid <= 1'b0;
    end else begin
      req <= req ^ answered;
      asked <= asked | answered;
      mirror_valid <= mirror_valid | capture;
    end
  end

  // hold the mirror
  logic                mirror_gclk;
  logic [STATUS_W-1:0] mirror;

  dlt_clock_gate u_mirror_gate (
    .clk     (ring_clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (mirror_gclk)
  );

  always_ff @(posedge mirror_gclk) begin
    mirror <= snapshot;
  end

  // hide the copy while the core is in reset
  // Mask with the synchronizer output itself as well as mirror_valid. A read
  // three ring_clk cycles after rst_n falls then returns zero even when the
  // synchronizer resolves late.
  logic shown;

  assign shown = mirror_valid & ring_core_rst_n;
  assign {ring_core_ready, ring_counters} = mirror & {STATUS_W{shown}};

endmodule
