module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  // the raw reset is sampled as data: no scan flop in the kit has an
  // asynchronous reset, so assertion also waits for two clock edges
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2 | test_mode;

endmodule
