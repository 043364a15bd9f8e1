module gf_expand (
  input  wire [9:0]  value,
  output wire [18:0] expanded
);

  // columns value * x^k mod p(x), k = 0 to 9
  wire [99:0] columns;

  assign columns[9:0] = value;

  genvar k;
  generate
    for (k = 1; k < 10; k = k + 1) begin : column
      assign columns[10*k+9:10*k] = {columns[10*k-2:10*k-7], columns[10*k-8] ^ columns[10*k-1], columns[10*k-9:10*k-10], columns[10*k-1]};
      assign expanded[9+k] = columns[10*k+3];
    end
  endgenerate

  assign expanded[9:0] = value;

endmodule
