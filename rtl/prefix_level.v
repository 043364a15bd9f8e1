(* keep_hierarchy *)
module prefix_level #(
  parameter BLOCK = 4,
  parameter STEP = 1
) (
  input  wire [63:0] ones_in,
  output reg  [63:0] ones_out
);

  // bit i is ANDed with the last bit of every earlier STEP-wide group of
  // its BLOCK-wide block, at most three more inputs
  integer position;
  integer group;

  always @(*) begin
    for (position = 0; position < 64; position = position + 1) begin
      ones_out[position] = ones_in[position];
      for (group = 0; group < 3; group = group + 1) begin
        if (group < (position % BLOCK) / STEP) begin
          ones_out[position] = ones_out[position] & ones_in[position - position % BLOCK + STEP * group + STEP - 1];
        end
      end
    end
  end

endmodule
