// Bank event queue

module dlt_bank_queue
  import dlt_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               push,
  input  logic [EVENT_W-1:0] push_data,
  output logic               full,
  output logic               head_valid,
  output logic [EVENT_W-1:0] head_data,
  input  logic               pop
);

  localparam int DEPTH = 4;

  // Pointers are one-hot, so the head mux is a single AND-OR level.
  logic [DEPTH-1:0]   write_sel;
  logic [DEPTH-1:0]   read_sel;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic [EVENT_W-1:0] stored [DEPTH];

  // Gate each entry on its write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               gclk;
    logic [EVENT_W-1:0] data;

    dlt_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & write_sel[i]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= push_data;
    end

    assign stored[i] = data;
  end

  // Select the head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (stored[i] & {EVENT_W{read_sel[i]}});
    end
  end

  // Track pointers and occupancy
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sel <= DEPTH'(1);
      read_sel <= DEPTH'(1);
      count <= '0;
      full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      count <= count_next;
      full <= (count_next == 3'(DEPTH));
      head_valid <= (count_next != '0);
    end
  end

endmodule
