`timescale 1ns/1ps

module sync_bit #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

  // an input that changes within the window before the edge resolves at random,
  // as a metastable first stage may, so the lag is two or three edges
  localparam real WINDOW = 0.050;

  reg      stage1;
  reg      stage2;
  reg      previous;
  realtime changed = 0;

  always @(data_in)
    changed = $realtime;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if ($realtime - changed < WINDOW && $urandom_range(1, 0) == 1)
        stage1 <= previous;
      else
        stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  always @(negedge clk)
    previous = data_in;

  assign data_out = stage2;

endmodule
