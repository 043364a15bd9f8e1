module settings_sync (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load_req,
  input  wire [15:0] spacing_in,
  input  wire [3:0]  misses_in,
  output reg  [15:0] spacing,
  output reg  [3:0]  misses,
  output wire        load_ack
);

  wire request_synced;
  reg  request_seen;
  reg  reload;
  wire load;

  // never reset, so that the last-seen flop can follow the toggle during a reset
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(load_req),
    .data_out(request_synced)
  );

  // last-seen flop, inverted while in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= ~request_synced;
    end else begin
      request_seen <= request_synced;
    end
  end

  // A toggle that reaches the synchronizer output in the last reset cycle is
  // copied into the inverted last-seen flop and would not be seen, so the
  // first cycle after a reset always loads.
  always @(posedge clk) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else begin
      reload <= 1'b0;
    end
  end

  assign load = reload | (request_synced ^ request_seen);

  // shadow settings
  always @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 16'd1024;
      misses <= 4'd3;
    end else if (load) begin
      spacing <= spacing_in;
      misses <= misses_in;
    end
  end

  assign load_ack = request_seen;

endmodule
