// Page number rebuild

module dlt_bank_page
  import dlt_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int BANK = 0,
  parameter int TAG_W = tag_width(NUM_BANKS)
) (
  input  logic [TAG_W-1:0]  tag,
  input  logic [SET_W-1:0]  set,
  output logic [PAGE_W-1:0] page
);

  if (NUM_BANKS == 4) begin : g_four

    assign page = {tag, set, 2'(BANK)};

  end else begin : g_three

    // take page mod 3 with page[1] at 0
    logic [PAGE_W-3:0] upper;
    logic [1:0]        residue [16];
    logic [1:0]        total;

    assign upper = {tag[TAG_W-1:1], set};

    // Add the base-4 digits mod 3 as a balanced tree, because a chain would be 13 adders deep.
    always_comb begin
      for (int d = 0; d < 16; d++) begin
        residue[d] = 2'd0;
      end
      for (int d = 0; d < (PAGE_W - 2) / 2; d++) begin
        residue[d] = mod3(upper[2*d +: 2]);
      end
      residue[13] = {1'b0, tag[0]};
      for (int level = 0; level < 4; level++) begin
        for (int d = 0; d < 16; d++) begin
          if (d % (2 << level) == 0) begin
            residue[d] = add_mod3(residue[d], residue[d + (1 << level)]);
          end
        end
      end
      total = residue[0];
    end

    // choose page[1] for this bank
    logic p1;

    assign p1 = (total != 2'(BANK));
    assign page = {tag[TAG_W-1:1], set, p1, tag[0]};

  end

  function automatic logic [1:0] mod3(input logic [1:0] digit);
    return (digit == 2'd3) ? 2'd0 : digit;
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

endmodule
