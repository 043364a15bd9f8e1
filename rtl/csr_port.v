module csr_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   settings_rst_n,
  input  wire         scan_en,
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [11:0]  csr_addr,
  input  wire [31:0]  csr_wdata,
  output reg          csr_ack,
  output reg  [31:0]  csr_rdata,
  output reg          csr_error,
  output reg          request_toggle,
  output reg          request_write,
  output reg  [11:0]  request_address,
  output reg  [23:0]  request_data,
  input  wire         response_toggle,
  input  wire [31:0]  response_data,
  input  wire         core_ready,
  output wire [127:0] cfg_marker_spacing,
  output wire [31:0]  cfg_lock_misses,
  output wire [7:0]   cfg_load_req,
  input  wire [7:0]   cfg_load_ack
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] DONE = 2'd2;

  reg  [1:0]   state;
  wire         core_ready_seen;
  wire         response_synchronized;
  reg          response_seen;
  reg          response_last;
  wire [127:0] marker_spacing;
  wire [31:0]  lock_misses;

  // response receiver
  // neither synchronizer is reset on this side, so both show the core's
  // true state when a register reset ends
  sync_bit u_ready_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(core_ready),
    .data_out(core_ready_seen)
  );

  sync_bit u_response_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(response_toggle),
    .data_out(response_synchronized)
  );

  // the response toggle returns to 0 at a core reset; one more stage than
  // on ready makes sure that ready = 0 is seen first, or in the same cycle,
  // where it takes priority
  always @(posedge clk) begin
    response_seen <= response_synchronized;
    response_last <= response_seen;
  end

  // address decode
  wire       lane_block;
  wire       local_address;
  wire       core_address;
  wire [2:0] lane_index;

  assign lane_block = (csr_addr[11:7] == 5'b00010);
  assign local_address = lane_block && (csr_addr[3:1] == 3'd0);
  assign core_address = csr_addr[11] || (csr_addr[11:3] == 9'd0) || (lane_block && !csr_addr[3] && (csr_addr[2:1] != 2'd0));
  assign lane_index = csr_addr[6:4];

  // settling after a reset
  // A request issued in the edges before a short register reset reaches the
  // port can be answered after the port's reset has ended. The port serves
  // nothing for four edges after its reset, by which time that response has
  // passed its receiver and is dropped.
  reg  [3:0]   settle;
  wire         serving;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign serving = (state == IDLE) && settle[3];

  // marker settings and their loads
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_settings
      reg  [15:0] spacing;
      reg  [3:0]  misses;
      wire        selected = serving && csr_req && csr_write && core_ready_seen && local_address && (lane_index == lane);
      wire        spacing_clock;
      wire        misses_clock;

      clock_gate u_spacing_gate (
        .clk_in(clk),
        .enable(!settings_rst_n[lane] || (selected && !csr_addr[0])),
        .scan_enable(scan_en),
        .clk_out(spacing_clock)
      );

      clock_gate u_misses_gate (
        .clk_in(clk),
        .enable(!settings_rst_n[lane] || (selected && csr_addr[0])),
        .scan_enable(scan_en),
        .clk_out(misses_clock)
      );

      always @(posedge spacing_clock) begin
        if (!settings_rst_n[lane]) begin
          spacing <= 16'd1024;
        end else begin
          spacing <= csr_wdata[15:0];
        end
      end

      always @(posedge misses_clock) begin
        if (!settings_rst_n[lane]) begin
          misses <= 4'd3;
        end else begin
          misses <= csr_wdata[3:0];
        end
      end

      assign marker_spacing[16*lane +: 16] = spacing;
      assign lock_misses[4*lane +: 4] = misses;

      settings_load u_settings_load (
        .clk(clk),
        .rst_n(settings_rst_n[lane]),
        .scan_en(scan_en),
        .marker_spacing(spacing),
        .lock_misses(misses),
        .load_acknowledge(cfg_load_ack[lane]),
        .held_spacing(cfg_marker_spacing[16*lane +: 16]),
        .held_misses(cfg_lock_misses[4*lane +: 4]),
        .load_request(cfg_load_req[lane])
      );
    end
  endgenerate

  wire [31:0] local_value;

  assign local_value = csr_addr[0] ? {28'd0, lock_misses[4*lane_index +: 4]} : {16'd0, marker_spacing[16*lane_index +: 16]};

  // four-phase handshake
  wire        refuse;
  wire        serve_local;
  wire        issue;
  wire        response_seen_edge;
  wire        answer;
  wire        request_clock;
  wire        answer_clock;

  assign refuse = (serving && csr_req && (!core_ready_seen || !(local_address || core_address))) || ((state == WAIT) && !core_ready_seen);
  assign serve_local = serving && csr_req && core_ready_seen && local_address;
  assign issue = serving && csr_req && core_ready_seen && core_address;
  assign response_seen_edge = (state == WAIT) && core_ready_seen && (response_seen != response_last);
  assign answer = refuse || serve_local || response_seen_edge;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      csr_ack <= 1'b0;
      request_toggle <= 1'b0;
    end else if (answer) begin
      state <= DONE;
      csr_ack <= 1'b1;
    end else if (issue) begin
      state <= WAIT;
      request_toggle <= !request_toggle;
    end else if ((state == DONE) && !csr_req) begin
      state <= IDLE;
      csr_ack <= 1'b0;
    end
  end

  // request held for the core side
  clock_gate u_request_gate (
    .clk_in(clk),
    .enable(!rst_n || issue),
    .scan_enable(scan_en),
    .clk_out(request_clock)
  );

  always @(posedge request_clock) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= 12'd0;
      request_data <= 24'd0;
    end else begin
      request_write <= csr_write;
      request_address <= csr_addr;
      request_data <= csr_write ? csr_wdata[23:0] : 24'd0;
    end
  end

  // answer
  clock_gate u_answer_gate (
    .clk_in(clk),
    .enable(!rst_n || answer),
    .scan_enable(scan_en),
    .clk_out(answer_clock)
  );

  always @(posedge answer_clock) begin
    if (!rst_n) begin
      csr_error <= 1'b0;
      csr_rdata <= 32'd0;
    end else if (refuse) begin
      csr_error <= 1'b1;
      csr_rdata <= 32'd0;
    end else if (serve_local) begin
      csr_error <= 1'b0;
      csr_rdata <= csr_write ? 32'd0 : local_value;
    end else begin
      csr_error <= 1'b0;
      csr_rdata <= response_data;
    end
  end

endmodule
