module settings_load (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] marker_spacing,
  input  wire [3:0]  lock_misses,
  input  wire        load_acknowledge,
  output reg  [15:0] held_spacing,
  output reg  [3:0]  held_misses,
  output reg         load_request
);

  wire acknowledge_seen;
  reg  held_valid;
  wire load_pending;
  wire settings_changed;

  // not reset on this side, so that it shows the lane's true acknowledge
  // when the register reset ends
  sync_bit u_acknowledge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(load_acknowledge),
    .data_out(acknowledge_seen)
  );

  assign load_pending = (load_request != acknowledge_seen);
  assign settings_changed = !held_valid || (held_spacing != marker_spacing) || (held_misses != lock_misses);

  // the held copy keeps its value through a register reset, so that a load
  // in flight never sees it change; held_valid forces the reload after it
  wire refresh;
  wire held_clock;

  assign refresh = rst_n && !load_pending && settings_changed;

  clock_gate u_held_gate (
    .clk_in(clk),
    .enable(refresh),
    .scan_enable(scan_en),
    .clk_out(held_clock)
  );

  always @(posedge held_clock) begin
    held_spacing <= marker_spacing;
    held_misses <= lock_misses;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      load_request <= 1'b0;
    end else if (refresh) begin
      held_valid <= 1'b1;
      load_request <= !load_request;
    end
  end

endmodule
