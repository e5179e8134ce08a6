// Decay interval timer

module dlt_decay
  import dlt_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,
  input  logic [DECAY_W-1:0] interval,
  output logic               start
);

  logic [DECAY_W-1:0] last;
  logic [DECAY_W-1:0] count;

  // Clamp the interval to its minimum
  always_ff @(posedge clk) begin
    if (interval < DECAY_W'(DECAY_MIN)) begin
      last <= DECAY_W'(DECAY_MIN - 1);
    end else begin
      last <= interval - 1'b1;
    end
  end

  // Count the interval and pulse at its end
  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      count <= '0;
      start <= 1'b0;
    end else if (count >= last) begin
      count <= '0;
      start <= 1'b1;
    end else begin
      count <= count + 1'b1;
      start <= 1'b0;
    end
  end

endmodule
