module gf_multiply_constant #(
  parameter POWER = 0
) (
  input  wire [9:0] multiplicand,
  output reg  [9:0] product
);

  function [9:0] times_alpha;
    input [9:0] value;
    begin
      times_alpha = {value[8:0], 1'b0} ^ {6'd0, value[9], 2'd0, value[9]};
    end
  endfunction

  // column k holds alpha^(exponent + k)
  function [99:0] power_columns;
    input integer exponent;
    integer count;
    reg [9:0] column;
    begin
      column = 10'd1;
      for (count = 0; count < exponent % 1023; count = count + 1)
        column = times_alpha(column);
      for (count = 0; count < 10; count = count + 1) begin
        power_columns[10*count +: 10] = column;
        column = times_alpha(column);
      end
    end
  endfunction

  localparam [99:0] COLUMNS = power_columns(POWER);

  integer index;

  always @* begin
    product = 10'd0;
    for (index = 0; index < 10; index = index + 1)
      product = product ^ (COLUMNS[10*index +: 10] & {10{multiplicand[index]}});
  end

endmodule
