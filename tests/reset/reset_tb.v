`timescale 1ns/1ps

module reset_tb;

  parameter RESET_CYCLES = 10;
  parameter CHECK_CYCLES = 600;

  reg core_clk = 0;
  reg reg_clk = 0;
  reg scan_clk = 0;
  reg [7:0] rx_clk = 0;
  reg core_rst_n = 0;
  reg reg_rst_n = 0;
  reg [7:0] rx_rst_n = 0;

  wire [99:0] phy_tx_data [0:7];
  wire [7:0]  fec_degraded;
  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire        csr_error;
  wire [35:0] scan_out;

  pcs_monitor dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_rst_n_7(rx_rst_n[7]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .phy_rx_data_0(100'd0),
    .phy_rx_data_1(100'd0),
    .phy_rx_data_2(100'd0),
    .phy_rx_data_3(100'd0),
    .phy_rx_data_4(100'd0),
    .phy_rx_data_5(100'd0),
    .phy_rx_data_6(100'd0),
    .phy_rx_data_7(100'd0),
    .phy_tx_data_0(phy_tx_data[0]),
    .phy_tx_data_1(phy_tx_data[1]),
    .phy_tx_data_2(phy_tx_data[2]),
    .phy_tx_data_3(phy_tx_data[3]),
    .phy_tx_data_4(phy_tx_data[4]),
    .phy_tx_data_5(phy_tx_data[5]),
    .phy_tx_data_6(phy_tx_data[6]),
    .phy_tx_data_7(phy_tx_data[7]),
    .fec_degraded(fec_degraded),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // clocks; every rx_clk has its own phase to core_clk
  always begin
    #0.470 core_clk = 1;
    #0.471 core_clk = 0;
  end

  always #5 reg_clk = ~reg_clk;
  always #5 scan_clk = ~scan_clk;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : receive_clock
      initial begin
        #(0.05 + 0.113 * lane);
        forever begin
          rx_clk[lane] = 1;
          #0.470 rx_clk[lane] = 0;
          #0.471;
        end
      end
    end
  endgenerate

  // Control outputs: the register handshake, the flags and the transmit
  // words, which carry fill while a lane is not reading. csr_rdata is valid
  // only with csr_ack, and scan_out only in shift mode.
  localparam SIGNALS = 11;

  reg [8*16-1:0] name [0:SIGNALS-1];
  integer        unknown [0:SIGNALS-1];
  integer        index;
  integer        passed;
  integer        failed;
  reg            checking = 0;

  initial begin
    name[0] = "csr_ack";
    name[1] = "csr_error";
    name[2] = "fec_degraded";
    for (index = 0; index < 8; index = index + 1) begin
      name[3 + index] = {"phy_tx_data_", "0" + index[7:0]};
    end
    for (index = 0; index < SIGNALS; index = index + 1) begin
      unknown[index] = 0;
    end
  end

  task check;
    input integer signal;
    input         known;
    input [99:0]  value;
    begin
      if (!known) begin
        if (unknown[signal] == 0) begin
          $display("unknown %0s = %0h at %0t ps", name[signal], value, $time);
        end
        unknown[signal] = unknown[signal] + 1;
      end
    end
  endtask

  always @(negedge reg_clk) begin
    if (checking) begin
      check(0, ^csr_ack !== 1'bx, csr_ack);
      check(1, ^csr_error !== 1'bx, csr_error);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      check(2, ^fec_degraded !== 1'bx, fec_degraded);
      for (index = 0; index < 8; index = index + 1) begin
        check(3 + index, ^phy_tx_data[index] !== 1'bx, phy_tx_data[index]);
      end
    end
  end

  // all resets together, then released while every clock runs
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #1.7;
    core_rst_n = 1;
    reg_rst_n = 1;
    rx_rst_n = 8'hff;
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 0;

    passed = 0;
    failed = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (unknown[index] == 0) begin
        $display("PASS %0s", name[index]);
        passed = passed + 1;
      end else begin
        $display("FAIL %0s unknown in %0d samples after reset", name[index], unknown[index]);
        failed = failed + 1;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
