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

  // The last-seen flop follows the toggle in reset too, so the acknowledge
  // shows no load pending and the register side keeps its held copy equal
  // to the registers while this side is in reset.
  always @(posedge clk) begin
    request_seen <= request_synced;
  end

  // The first cycle after a reset loads the held copy. A toggle that moved
  // in the last cycles of the reset loads it again when it arrives, three
  // edges after the reset at most.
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
