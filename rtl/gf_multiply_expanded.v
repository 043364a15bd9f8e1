module gf_multiply_expanded (
  input  wire [18:0] expanded,
  input  wire [9:0]  multiplicand,
  output reg  [9:0]  product
);

  // rebuild the product matrix by wiring: only bit 3 of each column is new
  wire [99:0] columns;

  assign columns[9:0] = expanded[9:0];

  genvar k;
  generate
    for (k = 1; k < 10; k = k + 1) begin : column
      assign columns[10*k+9:10*k] = {columns[10*k-2:10*k-7], expanded[9+k], columns[10*k-9:10*k-10], columns[10*k-1]};
    end
  endgenerate

  integer index;

  always @* begin
    product = 10'd0;
    for (index = 0; index < 10; index = index + 1)
      product = product ^ (columns[10*index +: 10] & {10{multiplicand[index]}});
  end

endmodule
