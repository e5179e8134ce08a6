// Bank victim choice

module dlt_bank_victim
  import dlt_pkg::*;
(
  input  logic [WAYS-1:0]       valid,
  input  logic [WAYS*CNT_W-1:0] wcnt,
  input  logic [WAYS*CNT_W-1:0] rcnt,
  output logic [WAYS-1:0]       victim
);

  // find the lowest invalid way
  logic [WAYS-1:0] invalid_first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      invalid_first[w] = ~valid[w] & ~seen;
      seen = seen | ~valid[w];
    end
  end

  // order the ways pairwise
  logic [WAYS-1:0] ahead [WAYS];

  always_comb begin
    for (int a = 0; a < WAYS; a++) begin
      for (int b = 0; b < WAYS; b++) begin
        ahead[a][b] = 1'b0;
      end
    end
    for (int a = 0; a < WAYS; a++) begin
      for (int b = 0; b < WAYS; b++) begin
        if (b > a) begin
          ahead[a][b] = (wcnt[a*CNT_W +: CNT_W] < wcnt[b*CNT_W +: CNT_W])
                      | ((wcnt[a*CNT_W +: CNT_W] == wcnt[b*CNT_W +: CNT_W])
                         & (rcnt[a*CNT_W +: CNT_W] <= rcnt[b*CNT_W +: CNT_W]));
          ahead[b][a] = ~ahead[a][b];
        end
      end
    end
  end

  // pick the way ahead of all others
  logic [WAYS-1:0] coldest;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      coldest[w] = 1'b1;
      for (int other = 0; other < WAYS; other++) begin
        if (other != w) begin
          coldest[w] = coldest[w] & ahead[w][other];
        end
      end
    end
  end

  assign victim = (|invalid_first) ? invalid_first : coldest;

endmodule
