// Event ingress and bank steering

module dlt_ingress
  import dlt_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 open,

  input  logic                 evt0_valid,
  output logic                 evt0_ready,
  input  logic [ADDR_W-1:0]    evt0_addr,
  input  logic                 evt0_write,
  input  logic                 evt1_valid,
  output logic                 evt1_ready,
  input  logic [ADDR_W-1:0]    evt1_addr,
  input  logic                 evt1_write,

  input  logic [NUM_BANKS-1:0] queue_full,
  output logic [NUM_BANKS-1:0] queue_push,
  output logic [NUM_BANKS-1:0] queue_sel,
  output logic [EVENT_W-1:0]   head0,
  output logic [EVENT_W-1:0]   head1,
  output logic [1:0]           accepted
);

  localparam int ENTRY_W = NUM_BANKS + EVENT_W;

  // Decode the bank at the port, so steering starts from flops
  logic [NUM_BANKS-1:0] port0_bank;
  logic [NUM_BANKS-1:0] port1_bank;

  if (NUM_BANKS == 4) begin : g_four_banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign port0_bank[b] = (evt0_addr[LINE_W +: 2] == 2'(b));
      assign port1_bank[b] = (evt1_addr[LINE_W +: 2] == 2'(b));
    end
  end else begin : g_three_banks
    dlt_ingress_mod3 u_mod3_0 (
      .page    (evt0_addr[ADDR_W-1:LINE_W]),
      .residue (port0_bank)
    );

    dlt_ingress_mod3 u_mod3_1 (
      .page    (evt1_addr[ADDR_W-1:LINE_W]),
      .residue (port1_bank)
    );
  end

  // Buffer each port
  logic               head0_valid;
  logic               head1_valid;
  logic [ENTRY_W-1:0] entry0;
  logic [ENTRY_W-1:0] entry1;
  logic               pop0;
  logic               pop1;

  dlt_skid #(
    .WIDTH (ENTRY_W)
  ) u_skid0 (
    .clk        (clk),
    .rst        (rst),
    .open       (open),
    .in_valid   (evt0_valid),
    .in_ready   (evt0_ready),
    .in_data    ({port0_bank, evt0_write, evt0_addr}),
    .head_valid (head0_valid),
    .head_data  (entry0),
    .head_pop   (pop0)
  );

  dlt_skid #(
    .WIDTH (ENTRY_W)
  ) u_skid1 (
    .clk        (clk),
    .rst        (rst),
    .open       (open),
    .in_valid   (evt1_valid),
    .in_ready   (evt1_ready),
    .in_data    ({port1_bank, evt1_write, evt1_addr}),
    .head_valid (head1_valid),
    .head_data  (entry1),
    .head_pop   (pop1)
  );

  assign head0 = entry0[EVENT_W-1:0];
  assign head1 = entry1[EVENT_W-1:0];

  // Steer heads to banks
  logic [NUM_BANKS-1:0] want0;
  logic [NUM_BANKS-1:0] want1;
  logic [NUM_BANKS-1:0] grant0;
  logic [NUM_BANKS-1:0] grant1;
  logic [NUM_BANKS-1:0] contest;
  logic [NUM_BANKS-1:0] port1_first;

  assign want0 = entry0[ENTRY_W-1:EVENT_W] & {NUM_BANKS{head0_valid}};
  assign want1 = entry1[ENTRY_W-1:EVENT_W] & {NUM_BANKS{head1_valid}};
  assign contest = want0 & want1 & ~queue_full;
  assign grant0 = want0 & ~queue_full & ~(want1 & port1_first);
  assign grant1 = want1 & ~queue_full & ~(want0 & ~port1_first);

  assign queue_push = grant0 | grant1;
  assign queue_sel = grant1;
  assign pop0 = |grant0;
  assign pop1 = |grant1;

  // Pass priority on a contested grant
  always_ff @(posedge clk) begin
    if (rst) begin
      port1_first <= '0;
    end else begin
      port1_first <= port1_first ^ contest;
    end
  end

  // Report accepted events
  assign accepted = {evt1_valid & evt1_ready, evt0_valid & evt0_ready};

endmodule
