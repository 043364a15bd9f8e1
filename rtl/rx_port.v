module rx_port (
  input  wire        clk,
  input  wire [99:0] in_data,
  output reg  [99:0] out_data
);

  always @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
