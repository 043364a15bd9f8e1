module csr_block (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         register_side_reset_n,
  input  wire         request_toggle,
  input  wire         request_write,
  input  wire [11:0]  request_address,
  input  wire [23:0]  request_data,
  output reg          response_toggle,
  output reg  [31:0]  response_data,
  output reg          ready,
  output reg  [23:0]  lane_map,
  output reg  [15:0]  watchdog_limit,
  output reg  [23:0]  slot_length,
  output wire [191:0] ser_window,
  output wire [191:0] ser_activate,
  output wire [191:0] ser_deactivate,
  output wire [63:0]  ser_weight,
  output reg  [7:0]   ser_window_write,
  input  wire [7:0]   lane_locked,
  input  wire [7:0]   lane_degraded,
  input  wire [7:0]   eb_reading,
  input  wire [7:0]   eb_overflow,
  input  wire [7:0]   eb_underflow,
  input  wire [191:0] ser_last_sum,
  input  wire [255:0] codeword_count,
  input  wire [31:0]  hist_slot,
  input  wire [7:0]   hist_clearing,
  output reg  [7:0]   hist_read_request,
  output reg  [7:0]   hist_read_address,
  input  wire [7:0]   hist_read_done,
  input  wire [511:0] hist_read_data
);

  localparam [31:0] IDENTIFIER = 32'h50434d31;

  wire        request_seen;
  wire        register_side_active;
  reg         request_last;
  reg         busy;
  reg         executing;
  reg         waiting_histogram;
  reg         command_write;
  reg  [11:0] command_address;
  reg  [23:0] command_data;
  reg  [31:0] hist_high;
  reg  [15:0] eb_flags;
  reg  [31:0] read_value;

  // request receiver
  // both synchronizers follow the register side through a core reset, so
  // that the last-seen flop loads its true toggle
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  sync_bit u_register_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(register_side_reset_n),
    .data_out(register_side_active)
  );

  // A register reset may move the request toggle at the same reg_clk edge at
  // which it ends, so the two synchronizers can show the move up to a cycle
  // after the end. Requests are taken only once the register side has been
  // seen out of reset for two more cycles, by which time the last-seen flop
  // holds any such move.
  reg  [1:0] register_side_history;
  wire       accept;

  always @(posedge clk) begin
    register_side_history <= {register_side_history[0], register_side_active};
  end

  assign accept = (request_seen != request_last) && ready && register_side_active && (register_side_history == 2'b11) && !busy;

  always @(posedge clk) begin
    request_last <= request_seen;
  end

  // address decode
  wire [2:0] lane_index;
  wire [2:0] field;
  wire       global_register;
  wire       lane_register;
  wire       hist_register;
  wire       write_strobe;
  wire       read_strobe;

  assign lane_index = command_address[6:4];
  assign field = command_address[2:0];
  assign global_register = (command_address[11:3] == 9'd0);
  assign lane_register = (command_address[11:8] == 4'h1);
  assign hist_register = command_address[11];
  assign write_strobe = executing && command_write && register_side_active;
  assign read_strobe = executing && !command_write && register_side_active;

  // lane settings, one clock gate per register; the gates open in reset
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_settings
      reg  [23:0] window;
      reg  [23:0] activate;
      reg  [23:0] deactivate;
      reg  [7:0]  weight;
      wire        selected = write_strobe && lane_register && (lane_index == lane);
      wire        window_clock;
      wire        activate_clock;
      wire        deactivate_clock;
      wire        weight_clock;

      clock_gate u_window_gate (
        .clk_in(clk),
        .enable(!rst_n || (selected && (field == 3'd2))),
        .scan_enable(scan_en),
        .clk_out(window_clock)
      );

      clock_gate u_activate_gate (
        .clk_in(clk),
        .enable(!rst_n || (selected && (field == 3'd3))),
        .scan_enable(scan_en),
        .clk_out(activate_clock)
      );

      clock_gate u_deactivate_gate (
        .clk_in(clk),
        .enable(!rst_n || (selected && (field == 3'd4))),
        .scan_enable(scan_en),
        .clk_out(deactivate_clock)
      );

      clock_gate u_weight_gate (
        .clk_in(clk),
        .enable(!rst_n || (selected && (field == 3'd5))),
        .scan_enable(scan_en),
        .clk_out(weight_clock)
      );

      always @(posedge window_clock) begin
        if (!rst_n) begin
          window <= 24'd0;
        end else begin
          window <= command_data[23:0];
        end
      end

      always @(posedge activate_clock) begin
        if (!rst_n) begin
          activate <= 24'd0;
        end else begin
          activate <= command_data[23:0];
        end
      end

      always @(posedge deactivate_clock) begin
        if (!rst_n) begin
          deactivate <= 24'd0;
        end else begin
          deactivate <= command_data[23:0];
        end
      end

      always @(posedge weight_clock) begin
        if (!rst_n) begin
          weight <= 8'd16;
        end else begin
          weight <= command_data[7:0];
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          ser_window_write[lane] <= 1'b0;
        end else begin
          ser_window_write[lane] <= selected && (field == 3'd2);
        end
      end

      assign ser_window[24*lane +: 24] = window;
      assign ser_activate[24*lane +: 24] = activate;
      assign ser_deactivate[24*lane +: 24] = deactivate;
      assign ser_weight[8*lane +: 8] = weight;
    end
  endgenerate

  // global settings
  wire [15:0] eb_flags_cleared;
  wire        lane_map_clock;
  wire        watchdog_clock;
  wire        slot_length_clock;

  assign eb_flags_cleared = (write_strobe && global_register && (field == 3'd7)) ? command_data[15:0] : 16'd0;

  clock_gate u_lane_map_gate (
    .clk_in(clk),
    .enable(!rst_n || (write_strobe && global_register && (field == 3'd1))),
    .scan_enable(scan_en),
    .clk_out(lane_map_clock)
  );

  clock_gate u_watchdog_gate (
    .clk_in(clk),
    .enable(!rst_n || (write_strobe && global_register && (field == 3'd3))),
    .scan_enable(scan_en),
    .clk_out(watchdog_clock)
  );

  clock_gate u_slot_length_gate (
    .clk_in(clk),
    .enable(!rst_n || (write_strobe && global_register && (field == 3'd4))),
    .scan_enable(scan_en),
    .clk_out(slot_length_clock)
  );

  always @(posedge lane_map_clock) begin
    if (!rst_n) begin
      lane_map <= 24'hfac688;
    end else begin
      lane_map <= command_data[23:0];
    end
  end

  always @(posedge watchdog_clock) begin
    if (!rst_n) begin
      watchdog_limit <= 16'd1024;
    end else begin
      watchdog_limit <= command_data[15:0];
    end
  end

  always @(posedge slot_length_clock) begin
    if (!rst_n) begin
      slot_length <= 24'd0;
    end else begin
      slot_length <= command_data[23:0];
    end
  end

  // a new event wins over a clear in the same cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      eb_flags <= 16'd0;
    end else begin
      eb_flags <= (eb_flags & ~eb_flags_cleared) | {eb_underflow, eb_overflow};
    end
  end

  // read data
  always @(*) begin
    read_value = 32'd0;
    if (global_register) begin
      case (field)
        3'd0: read_value = IDENTIFIER;
        3'd1: read_value = {8'd0, lane_map};
        3'd2: read_value = {8'd0, eb_reading, lane_degraded, lane_locked};
        3'd3: read_value = {16'd0, watchdog_limit};
        3'd4: read_value = {8'd0, slot_length};
        3'd5: read_value = hist_high;
        3'd6: read_value = hist_slot;
        default: read_value = {16'd0, eb_flags};
      endcase
    end else if (lane_register) begin
      case (field)
        3'd2: read_value = {8'd0, ser_window[24*lane_index +: 24]};
        3'd3: read_value = {8'd0, ser_activate[24*lane_index +: 24]};
        3'd4: read_value = {8'd0, ser_deactivate[24*lane_index +: 24]};
        3'd5: read_value = {24'd0, ser_weight[8*lane_index +: 8]};
        3'd6: read_value = {8'd0, ser_last_sum[24*lane_index +: 24]};
        3'd7: read_value = codeword_count[32*lane_index +: 32];
        default: read_value = 32'd0;
      endcase
    end
  end

  // request execution and response
  wire [2:0]  hist_lane;
  wire        hist_done;
  wire [63:0] hist_value;
  wire        start_histogram;
  wire        respond_register;
  wire        respond_histogram;
  wire        command_clock;
  wire        hist_high_clock;
  wire        response_clock;

  assign hist_lane = command_address[10:8];
  assign hist_done = hist_read_done[hist_lane];
  assign hist_value = hist_read_data[64*hist_lane +: 64];
  assign start_histogram = read_strobe && hist_register;
  assign respond_register = executing && register_side_active && !start_histogram;
  assign respond_histogram = waiting_histogram && register_side_active && hist_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      executing <= 1'b0;
      waiting_histogram <= 1'b0;
      response_toggle <= 1'b0;
      hist_read_request <= 8'd0;
      hist_read_address <= 8'd0;
    end else begin
      hist_read_request <= 8'd0;
      if (!register_side_active) begin
        busy <= 1'b0;
        executing <= 1'b0;
        waiting_histogram <= 1'b0;
      end else if (accept) begin
        busy <= 1'b1;
        executing <= 1'b1;
      end else if (start_histogram) begin
        executing <= 1'b0;
        waiting_histogram <= 1'b1;
        hist_read_request[hist_lane] <= 1'b1;
        hist_read_address <= command_address[7:0];
      end else if (respond_register || respond_histogram) begin
        executing <= 1'b0;
        waiting_histogram <= 1'b0;
        busy <= 1'b0;
        response_toggle <= !response_toggle;
      end
    end
  end

  // request held while it executes
  clock_gate u_command_gate (
    .clk_in(clk),
    .enable(!rst_n || accept),
    .scan_enable(scan_en),
    .clk_out(command_clock)
  );

  always @(posedge command_clock) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= 12'd0;
      command_data <= 24'd0;
    end else begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  // high word of the last counter read
  clock_gate u_hist_high_gate (
    .clk_in(clk),
    .enable(!rst_n || respond_histogram),
    .scan_enable(scan_en),
    .clk_out(hist_high_clock)
  );

  always @(posedge hist_high_clock) begin
    if (!rst_n) begin
      hist_high <= 32'd0;
    end else begin
      hist_high <= hist_value[63:32];
    end
  end

  // response data is held through a core reset: the register side may take
  // a response that was sent just before the reset, after the reset began
  clock_gate u_response_gate (
    .clk_in(clk),
    .enable(rst_n && (respond_register || respond_histogram)),
    .scan_enable(scan_en),
    .clk_out(response_clock)
  );

  always @(posedge response_clock) begin
    if (respond_histogram) begin
      response_data <= hist_value[31:0];
    end else begin
      response_data <= command_write ? 32'd0 : read_value;
    end
  end

  // ready once every lane has cleared its histogram after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (hist_clearing == 8'd0);
    end
  end

endmodule
