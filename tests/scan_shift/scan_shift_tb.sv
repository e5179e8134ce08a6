// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED = 128;
  localparam int MAX_LENGTH = 2048;
  localparam int WINDOW = 17;
  localparam int REPORTED = 5;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;

  // Hold scan_in unknown until the first cycle, so that a flop the feed has not reached holds X
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  dlt u_dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .evt0_valid    (1'b0),
    .evt0_addr     ('0),
    .evt0_write    (1'b0),
    .evt1_valid    (1'b0),
    .evt1_addr     ('0),
    .evt1_write    (1'b0),
    .flush_ready   (1'b0),
    .hint_ready    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_write (1'b0),
    .ring_in_addr  ('0),
    .ring_in_data  ('0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift both domains at 100 MHz
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [CHAINS];
  int head_index [CHAINS];
  int longest;
  int now;
  int checked [CHAINS];
  int wrong [CHAINS];
  int unexpected;
  bit flagged [CHAINS][MAX_LENGTH];
  bit feed [CHAINS * MAX_LENGTH + MAX_LENGTH + CHECKED];
  logic [CHAINS-1:0] pattern [MAX_LENGTH + CHECKED];
  logic [CHAINS-1:0] sample [MAX_LENGTH + CHECKED];

  // Compare one flop's QN with the bit that entered its chain as many cycles ago as its
  // position, inverted once per stage
  task automatic check_flop(input int chain, input int position, input string name, input logic value);
    logic expected;
    if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]) begin
      $display("scan shift: %s is listed at chain %0d position %0d, outside the chain lengths", name,
               chain, position);
      unexpected++;
      return;
    end
    expected = pattern[now - 1 - position][chain] ^ ((position + 1) % 2);
    if (now == length[chain]) begin
      checked[chain]++;
    end
    if (value !== expected && !flagged[chain][position]) begin
      flagged[chain][position] = 1'b1;
      wrong[chain]++;
      if (wrong[chain] <= REPORTED) begin
        $display("scan shift: chain %0d position %0d, %s holds %b at cycle %0d, expected %b", chain,
                 position, name, value, now, expected);
      end
    end
  endtask

  `include "scan_shift_flops.svh"

  initial begin
    string file_name;
    int file;
    int flops;
    int cycles;
    int failures;
    logic [15:0] state;

    // Read the chain lengths
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("scan shift: FAIL, no +lengths file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan shift: FAIL, cannot open %s", file_name);
      $finish;
    end
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1 || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan shift: FAIL, bad length for chain %0d in %s", chain, file_name);
        $finish;
      end
      head_index[chain] = flops;
      flops += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $fclose(file);
    cycles = longest + CHECKED;
    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d shift cycles", CHAINS, flops, longest,
             cycles);

    // Feed every chain from one maximal-length sequence of degree 16, each at the offset of its
    // head's index over all chains, so that every flop of the block expects its own phase. A
    // flop is checked on 17 consecutive cycles, one more than the longest run of equal bits in
    // the sequence or in its sum with any shift of itself. A flop anywhere else on any chain,
    // stuck or unknown therefore shows a wrong bit at least once.
    state = 16'h0001;
    for (int index = 0; index < flops + cycles; index++) begin
      feed[index] = state[0];
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = feed[cycle + flops - head_index[chain]];
      end
    end

    // Shift, driving at the falling edge and sampling just before it. Each chain's flops are
    // checked once the chain has shifted for exactly its length, and on the 16 cycles after.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      now = cycle;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          check_chain(chain);
        end
        if (cycle == length[chain] + WINDOW - 1) begin
          $display("scan shift: chain %0d checked at cycles %0d to %0d, %0d of %0d flops wrong", chain,
                   length[chain], cycle, wrong[chain], checked[chain]);
          $fflush();
        end
      end
      sample[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    // Every stage inverts, so scan_out shows the input inverted once per flop
    failures = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      mismatches = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (sample[cycle][chain] !== (pattern[cycle - length[chain]][chain] ^ length[chain][0])) begin
          mismatches++;
        end
      end
      $display("scan shift: chain %0d, %0d flops, %0d checked, %0d flop mismatches, %0d bits at scan_out, %0d scan_out mismatches",
               chain, length[chain], checked[chain], wrong[chain], cycles - length[chain], mismatches);
      failures += (mismatches > 0 || wrong[chain] > 0 || checked[chain] != length[chain]);
      flops += checked[chain];
    end
    $display("scan shift: %0d flops checked, %0d checks outside the chains", flops, unexpected);
    if (failures == 0 && unexpected == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains wrong, %0d checks outside the chains", failures, CHAINS,
               unexpected);
    end
    $finish;
  end

endmodule
