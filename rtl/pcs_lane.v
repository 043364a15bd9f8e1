module pcs_lane #(
  parameter EB_DEPTH = 6
) (
  input  wire        core_clk,
  input  wire        rx_clk,
  input  wire        scan_clk,
  input  wire        core_rst_n,
  input  wire        rx_rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  input  wire [99:0] phy_rx_data,
  input  wire [99:0] lane_tx_data,
  input  wire [5:0]  lane_tx_side,
  input  wire        lane_tx_restart,
  input  wire [15:0] cfg_marker_spacing,
  input  wire [3:0]  cfg_lock_misses,
  input  wire        cfg_load_req,
  input  wire [1:0]  cfg_tx_status,
  output wire [99:0] phy_tx_data,
  output wire [99:0] lane_rx_data,
  output wire [5:0]  lane_rx_side,
  output wire        cw_valid,
  output wire [4:0]  cw_degree,
  output wire        cw_uncorrectable,
  output wire        cw_marker,
  output wire        cfg_load_ack,
  output wire        stat_locked,
  output wire        stat_eb_overflow,
  output wire        stat_eb_underflow,
  output wire        stat_eb_reading,
  output wire [3:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // clocks and resets
  wire rx_clock;
  wire core_clock;
  wire rx_reset_n;
  wire core_reset_n;

  clock_mux u_rx_clock_mux (
    .clk_func(rx_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock)
  );

  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  reset_sync u_rx_reset_sync (
    .clk(rx_clock),
    .rst_in_n(rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rx_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // marker settings
  wire [15:0] marker_spacing;
  wire [3:0]  lock_misses;

  settings_sync u_settings_sync (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .load_req(cfg_load_req),
    .spacing_in(cfg_marker_spacing),
    .misses_in(cfg_lock_misses),
    .spacing(marker_spacing),
    .misses(lock_misses),
    .load_ack(cfg_load_ack)
  );

  // receive port and alignment
  wire [99:0]  rx_word;
  wire [158:0] rx_window;
  wire [4:0]   slip;
  wire [5:0]   marker_side;
  wire         rx_locked;
  wire [99:0]  aligned_data;
  wire [5:0]   aligned_side;

  rx_port u_rx_port (
    .clk(rx_clock),
    .in_data(phy_rx_data),
    .out_data(rx_word)
  );

  symbol_align u_symbol_align (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .in_data(rx_word),
    .slip(slip),
    .side(marker_side),
    .window(rx_window),
    .out_data(aligned_data),
    .out_side(aligned_side)
  );

  marker_lock u_marker_lock (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .window(rx_window),
    .spacing(marker_spacing),
    .misses(lock_misses),
    .slip(slip),
    .side(marker_side),
    .locked(rx_locked)
  );

  // codeword measurement
  wire         syndrome_valid;
  wire         syndrome_marker;
  wire [299:0] syndromes;
  wire         result_valid;
  wire [4:0]   result_degree;
  wire         result_uncorrectable;
  wire         result_marker;

  syndrome_engine u_syndrome_engine (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .in_valid(aligned_side[0]),
    .in_data(aligned_data),
    .in_marker(aligned_side[1]),
    .in_cw_start(aligned_side[2]),
    .in_cw_offset(aligned_side[5:3]),
    .syn_valid(syndrome_valid),
    .syn_marker(syndrome_marker),
    .syn_data(syndromes)
  );

  key_solver u_key_solver (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .scan_enable(scan_en),
    .syn_valid(syndrome_valid),
    .syn_marker(syndrome_marker),
    .syn_data(syndromes),
    .res_valid(result_valid),
    .res_degree(result_degree),
    .res_uncorrectable(result_uncorrectable),
    .res_marker(result_marker)
  );

  // results into core_clk, output registers inside
  result_sync u_result_sync (
    .src_clk(rx_clock),
    .src_rst_n(rx_reset_n),
    .src_valid(result_valid),
    .src_degree(result_degree),
    .src_uncorrectable(result_uncorrectable),
    .src_marker(result_marker),
    .dst_clk(core_clock),
    .dst_rst_n(core_reset_n),
    .dst_valid(cw_valid),
    .dst_degree(cw_degree),
    .dst_uncorrectable(cw_uncorrectable),
    .dst_marker(cw_marker)
  );

  // words into core_clk; the read register and flags are the port registers
  elastic_buffer #(
    .EB_DEPTH(EB_DEPTH)
  ) u_elastic_buffer (
    .wr_clk(rx_clock),
    .wr_rst_n(rx_reset_n),
    .wr_data(aligned_data),
    .wr_side(aligned_side),
    .rd_clk(core_clock),
    .rd_rst_n(core_reset_n),
    .scan_enable(scan_en),
    .rd_data(lane_rx_data),
    .rd_side(lane_rx_side),
    .rd_reading(stat_eb_reading),
    .rd_overflow(stat_eb_overflow),
    .rd_underflow(stat_eb_underflow)
  );

  // lock state
  sync_bit u_lock_sync (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .data_in(rx_locked),
    .data_out(stat_locked)
  );

  // transmit port register, without cw_start, which the insertion does not use
  reg [99:0] tx_data;
  reg        tx_valid;
  reg        tx_marker;
  reg [2:0]  tx_cw_offset;
  reg        tx_restart;
  reg [1:0]  tx_status;

  always @(posedge core_clock) begin
    tx_data <= lane_tx_data;
  end

  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      tx_valid <= 1'b0;
      tx_marker <= 1'b0;
      tx_cw_offset <= 3'd0;
      tx_restart <= 1'b0;
      tx_status <= 2'd0;
    end else begin
      tx_valid <= lane_tx_side[0];
      tx_marker <= lane_tx_side[1];
      tx_cw_offset <= lane_tx_side[5:3];
      tx_restart <= lane_tx_restart;
      tx_status <= cfg_tx_status;
    end
  end

  // status insertion and transmit register
  wire [99:0] insert_data;
  wire        insert_valid;

  tx_status_insert u_tx_status_insert (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .in_data(tx_data),
    .in_valid(tx_valid),
    .in_marker(tx_marker),
    .in_cw_offset(tx_cw_offset),
    .in_restart(tx_restart),
    .status(tx_status),
    .out_data(insert_data),
    .out_valid(insert_valid)
  );

  tx_port u_tx_port (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .in_data(insert_data),
    .in_valid(insert_valid),
    .out_data(phy_tx_data)
  );

endmodule
