// East record channel

module dlt_east_channel #(
  parameter int NUM_BANKS = 4,
  parameter int WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [NUM_BANKS-1:0]       bank_valid,
  input  logic [NUM_BANKS*WIDTH-1:0] bank_data,
  output logic [NUM_BANKS-1:0]       bank_pop,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic                       taken
);

  // The output register is the queue's head and three entries wait behind it.
  localparam int CAPACITY = 4;
  localparam int BEHIND = CAPACITY - 1;

  // Count records in transfer, queued or at the output against the capacity
  logic [2:0] held;
  logic       room;

  assign room = (held != 3'(CAPACITY));

  // Pick a bank round-robin, starting after the last one served
  logic [NUM_BANKS-1:0] after_last;
  logic [NUM_BANKS-1:0] masked;
  logic [NUM_BANKS-1:0] candidates;
  logic [NUM_BANKS-1:0] first;
  logic                 pull;

  assign masked = bank_valid & after_last;
  assign candidates = (masked != '0) ? masked : bank_valid;
  assign first = candidates & (~candidates + 1'b1);
  assign pull = room & (bank_valid != '0);
  assign bank_pop = first & {NUM_BANKS{room}};

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (pull) begin
      after_last <= ~((first << 1) - 1'b1);
    end
  end

  // Select the record with the one-hot pick
  logic [WIDTH-1:0] picked;

  always_comb begin
    picked = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      picked = picked | (bank_data[b*WIDTH +: WIDTH] & {WIDTH{first[b]}});
    end
  end

  // Register the record for the long bus east
  logic             transfer_valid;
  logic [WIDTH-1:0] transfer_data;
  logic             transfer_gclk;

  dlt_clock_gate u_transfer_gate (
    .clk     (clk),
    .enable  (pull),
    .scan_en (scan_en),
    .gclk    (transfer_gclk)
  );

  always_ff @(posedge transfer_gclk) begin
    transfer_data <= picked;
  end

  // Steer the transfer to the output or into the queue
  logic [1:0]        queue_count;
  logic [BEHIND-1:0] write_sel;
  logic [BEHIND-1:0] read_sel;
  logic              queue_empty;
  logic              out_free;
  logic              out_load;
  logic              queue_push;
  logic              queue_pop;

  assign queue_empty = (queue_count == '0);
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (transfer_valid | ~queue_empty);
  assign queue_push = transfer_valid & ~(out_free & queue_empty);
  assign queue_pop = out_free & ~queue_empty;
  assign taken = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      transfer_valid <= 1'b0;
      queue_count <= '0;
      write_sel <= BEHIND'(1);
      read_sel <= BEHIND'(1);
      out_valid <= 1'b0;
    end else begin
      held <= held + 3'(pull) - 3'(taken);
      transfer_valid <= pull;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        write_sel <= {write_sel[BEHIND-2:0], write_sel[BEHIND-1]};
      end
      if (queue_pop) begin
        read_sel <= {read_sel[BEHIND-2:0], read_sel[BEHIND-1]};
      end
      out_valid <= ~out_free | transfer_valid | ~queue_empty;
    end
  end

  // Store waiting records, each entry gated on its write
  logic [WIDTH-1:0] stored [BEHIND];

  for (genvar i = 0; i < BEHIND; i++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] data;

    dlt_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_push & write_sel[i]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= transfer_data;
    end

    assign stored[i] = data;
  end

  // Select the queue head
  logic [WIDTH-1:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < BEHIND; i++) begin
      queue_head = queue_head | (stored[i] & {WIDTH{read_sel[i]}});
    end
  end

  // Load the output from the queue head or straight from the transfer
  logic out_gclk;

  dlt_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= queue_empty ? transfer_data : queue_head;
  end

endmodule
