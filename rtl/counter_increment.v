module counter_increment (
  input  wire [63:0] value,
  output wire [63:0] result
);

  // radix-4 prefix of ones: three levels of at most four-input ANDs, then
  // an XOR. Each level is its own module with keep_hierarchy, because
  // synthesis sees this input at the clock edge rather than after the
  // macro's access time and would otherwise trade the tree for a chain.
  wire [63:0] ones_four;
  wire [63:0] ones_sixteen;
  wire [63:0] ones_below;

  prefix_level #(
    .BLOCK(4),
    .STEP(1)
  ) u_level_four (
    .ones_in(value),
    .ones_out(ones_four)
  );

  prefix_level #(
    .BLOCK(16),
    .STEP(4)
  ) u_level_sixteen (
    .ones_in(ones_four),
    .ones_out(ones_sixteen)
  );

  prefix_level #(
    .BLOCK(64),
    .STEP(16)
  ) u_level_sixty_four (
    .ones_in(ones_sixteen),
    .ones_out(ones_below)
  );

  // sum bits
  assign result[0] = !value[0];

  genvar position;
  generate
    for (position = 1; position < 64; position = position + 1) begin : sum_bit
      assign result[position] = value[position] ^ ones_below[position - 1];
    end
  endgenerate

endmodule
