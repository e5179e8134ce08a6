// Page number modulo 3

module dlt_ingress_mod3
  import dlt_pkg::*;
(
  input  logic [PAGE_W-1:0] page,
  output logic [2:0]        residue
);

  // Residues are kept one-hot, so each tree level is one AND-OR per bit.
  function automatic logic [2:0] add_mod3(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
    return sum;
  endfunction

  logic [31:0]      padded;
  logic [15:0][2:0] digit;
  logic [7:0][2:0]  sum8;
  logic [3:0][2:0]  sum4;
  logic [1:0][2:0]  sum2;

  assign padded = 32'(page);

  // Map base-4 digits to residues, since 4 = 1 mod 3
  for (genvar i = 0; i < 16; i++) begin : g_digit
    logic [1:0] value;

    assign value = padded[2*i +: 2];
    assign digit[i] = {value == 2'd2, value == 2'd1, (value == 2'd0) | (value == 2'd3)};
  end

  // Add residues in a balanced tree
  for (genvar i = 0; i < 8; i++) begin : g_sum8
    assign sum8[i] = add_mod3(digit[2*i], digit[2*i+1]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_sum4
    assign sum4[i] = add_mod3(sum8[2*i], sum8[2*i+1]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_sum2
    assign sum2[i] = add_mod3(sum4[2*i], sum4[2*i+1]);
  end

  assign residue = add_mod3(sum2[0], sum2[1]);

endmodule
