module lane_crossbar (
  input  wire [7:0]   clk,
  input  wire [7:0]   rst_n,
  input  wire [799:0] rx_data,
  input  wire [47:0]  rx_side,
  input  wire [23:0]  lane_map,
  input  wire [7:0]   lane_locked,
  input  wire [7:0]   lane_degraded,
  output reg  [799:0] tx_data,
  output reg  [47:0]  tx_side,
  output reg  [7:0]   tx_restart,
  output reg  [15:0]  tx_status
);

  reg  [799:0] rx_data_held;
  reg  [39:0]  rx_side_held;
  reg  [23:0]  previous_map;
  wire [839:0] rx_words;
  wire [15:0]  lane_status;

  // input registers, on the clock of the lane that they come from
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : source_word
      always @(posedge clk[lane]) begin
        rx_data_held[100*lane +: 100] <= rx_data[100*lane +: 100];
      end

      // cw_start (side bit 2) is not carried: status insertion finds the
      // marker codeword's start from the marker bit and the offset
      always @(posedge clk[lane]) begin
        if (!rst_n[lane]) begin
          rx_side_held[5*lane +: 5] <= 5'd0;
        end else begin
          rx_side_held[5*lane +: 5] <= {rx_side[6*lane+3 +: 3], rx_side[6*lane +: 2]};
        end
      end

      assign rx_words[105*lane +: 105] = {rx_side_held[5*lane +: 5], rx_data_held[100*lane +: 100]};
      assign lane_status[2*lane +: 2] = {lane_locked[lane], lane_degraded[lane]};
    end
  endgenerate

  // select, stage and output registers per transmit lane
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : transmit_lane
      localparam [2:0] IDENTITY = lane;
      wire [2:0]   source = lane_map[3*lane +: 3];
      wire [104:0] word;
      wire [1:0]   status;
      reg  [99:0]  stage_word;
      reg  [4:0]   stage_side;
      reg  [1:0]   stage_status;
      reg  [2:0]   stage_source;

      lane_select #(
        .WIDTH(105)
      ) u_word_select (
        .words(rx_words),
        .select(source),
        .word(word)
      );

      lane_select #(
        .WIDTH(2)
      ) u_status_select (
        .words(lane_status),
        .select(source),
        .word(status)
      );

      // the stage is placed between the source and destination partitions,
      // so that no path from one lane to another crosses the die in one cycle
      always @(posedge clk[lane]) begin
        stage_word <= word[99:0];
      end

      always @(posedge clk[lane]) begin
        if (!rst_n[lane]) begin
          stage_side <= 5'd0;
          stage_status <= 2'd0;
          stage_source <= IDENTITY;
        end else begin
          stage_side <= word[104:100];
          stage_status <= status;
          stage_source <= source;
        end
      end

      // output registers
      always @(posedge clk[lane]) begin
        tx_data[100*lane +: 100] <= stage_word;
      end

      always @(posedge clk[lane]) begin
        if (!rst_n[lane]) begin
          tx_side[6*lane +: 6] <= 6'd0;
          tx_restart[lane] <= 1'b0;
          tx_status[2*lane +: 2] <= 2'd0;
          previous_map[3*lane +: 3] <= IDENTITY;
        end else begin
          tx_side[6*lane +: 6] <= {stage_side[4:2], 1'b0, stage_side[1:0]};
          tx_restart[lane] <= (stage_source != previous_map[3*lane +: 3]);
          tx_status[2*lane +: 2] <= stage_status;
          previous_map[3*lane +: 3] <= stage_source;
        end
      end
    end
  endgenerate

endmodule
