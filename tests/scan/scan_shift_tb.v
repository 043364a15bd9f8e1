`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 4;
  parameter CYCLES = 4096;

  reg               scan_clk = 0;
  reg               scan_en = 1;
  reg               test_mode = 1;
  reg  [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  pcs_monitor dut (
    .core_clk(1'b0),
    .core_rst_n(1'b0),
    .rx_clk_0(1'b0),
    .rx_clk_1(1'b0),
    .rx_clk_2(1'b0),
    .rx_clk_3(1'b0),
    .rx_clk_4(1'b0),
    .rx_clk_5(1'b0),
    .rx_clk_6(1'b0),
    .rx_clk_7(1'b0),
    .rx_rst_n_0(1'b0),
    .rx_rst_n_1(1'b0),
    .rx_rst_n_2(1'b0),
    .rx_rst_n_3(1'b0),
    .rx_rst_n_4(1'b0),
    .rx_rst_n_5(1'b0),
    .rx_rst_n_6(1'b0),
    .rx_rst_n_7(1'b0),
    .reg_clk(1'b0),
    .reg_rst_n(1'b0),
    .phy_rx_data_0(100'd0),
    .phy_rx_data_1(100'd0),
    .phy_rx_data_2(100'd0),
    .phy_rx_data_3(100'd0),
    .phy_rx_data_4(100'd0),
    .phy_rx_data_5(100'd0),
    .phy_rx_data_6(100'd0),
    .phy_rx_data_7(100'd0),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pcs_lane dut (
    .core_clk(1'b0),
    .rx_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b0),
    .rx_rst_n(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .phy_rx_data(100'd0),
    .lane_tx_data(100'd0),
    .lane_tx_side(6'd0),
    .lane_tx_restart(1'b0),
    .cfg_marker_spacing(16'd0),
    .cfg_lock_misses(4'd0),
    .cfg_load_req(1'b0),
    .cfg_tx_status(2'd0),
    .scan_out(scan_out)
  );
`endif

  // chain lengths in flops, one a line in hex, in scan port order
  reg [31:0] length [0:CHAINS-1];
  reg [1023:0] length_file;

  // the bits sent into each chain, and its seed
  reg     sent [0:CHAINS*CYCLES-1];
  integer seed [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer state;
  integer passed;
  integer failed;
  reg     expected;

  always #5 scan_clk = ~scan_clk;

  // Each flop's scan input takes the previous flop's QN, so a chain of L
  // flops returns the bit sent L cycles earlier, inverted when L is odd.
  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("FAIL no +lengths file");
      $finish;
    end
    $readmemh(length_file, length);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      seed[chain] = 1 + 7919 * chain;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (2 * length[chain] + 2 > CYCLES) begin
        $display("FAIL chain %0d: length %0d needs more than %0d cycles", chain, length[chain], CYCLES);
        $finish;
      end
    end

    // shift: sample each output just before the rising edge, then drive the next bit
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge scan_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + 2) begin
          expected = sent[chain * CYCLES + cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        state = seed[chain];
        sent[chain * CYCLES + cycle] = $random(state);
        seed[chain] = state;
        scan_in[chain] = sent[chain * CYCLES + cycle];
      end
    end

    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d flops loaded and unloaded", chain, length[chain]);
        passed = passed + 1;
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], mismatches[chain], length[chain] + 2, first_mismatch[chain]);
        failed = failed + 1;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
