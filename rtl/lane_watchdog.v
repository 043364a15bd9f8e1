module lane_watchdog (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        result_valid,
  input  wire        rx_locked,
  input  wire [15:0] limit,
  output reg         locked
);

  reg  [15:0] idle_cycles;
  wire        expired;

  assign expired = (limit != 16'd0) && (idle_cycles >= limit);

  // cycles since the last codeword result, held at its maximum
  always @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= 16'd0;
      locked <= 1'b0;
    end else begin
      if (result_valid) begin
        idle_cycles <= 16'd0;
      end else if (idle_cycles != 16'hffff) begin
        idle_cycles <= idle_cycles + 16'd1;
      end
      locked <= rx_locked && !expired;
    end
  end

endmodule
