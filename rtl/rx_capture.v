module rx_capture (
  input  wire        clk,
  input  wire [99:0] data_in,
  output reg  [99:0] data_out
);

  // data only: the lane ignores words while its receive side is in reset
  always @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
