module tx_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [99:0] in_data,
  input  wire        in_valid,
  output reg  [99:0] out_data
);

  // every symbol 0x155
  localparam [99:0] FILL = {10{10'h155}};

  always @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      out_data <= FILL;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
