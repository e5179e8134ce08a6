// Scan request sequencer

module dlt_scan_seq
  import dlt_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 enable,
  input  logic [SCAN_W-1:0]    interval,
  output logic [NUM_BANKS-1:0] req
);

  localparam int MINIMUM = 32 * NUM_BANKS;

  logic [SCAN_W-1:0]    step;
  logic [SCAN_W-1:0]    credit;
  logic [NUM_BANKS-1:0] turn;
  logic [SCAN_W-1:0]    spent;
  logic                 emit;

  // Clamp the interval and take one request's share off it
  always_ff @(posedge clk) begin
    if (interval < SCAN_W'(MINIMUM)) begin
      step <= SCAN_W'(MINIMUM - NUM_BANKS);
    end else begin
      step <= interval - SCAN_W'(NUM_BANKS);
    end
  end

  // Take the bank count off the credit every cycle and add the interval back
  // with each request, which spaces requests by interval / NUM_BANKS on average
  // without a divider. Cut back a credit left from a longer interval, so that
  // a shorter one applies at once.
  assign emit = (credit < SCAN_W'(NUM_BANKS));
  assign spent = credit - SCAN_W'(NUM_BANKS);

  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      credit <= step;
    end else if (emit) begin
      credit <= credit + step;
    end else if (spent >= step) begin
      credit <= step;
    end else begin
      credit <= spent;
    end
  end

  // Rotate over the banks from bank 0
  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      turn <= NUM_BANKS'(1);
      req <= '0;
    end else begin
      req <= emit ? turn : '0;
      if (emit) begin
        turn <= {turn[NUM_BANKS-2:0], turn[NUM_BANKS-1]};
      end
    end
  end

endmodule
