module result_sync (
  input  wire       src_clk,
  input  wire       src_rst_n,
  input  wire       src_valid,
  input  wire [4:0] src_degree,
  input  wire       src_uncorrectable,
  input  wire       src_marker,
  input  wire       dst_clk,
  input  wire       dst_rst_n,
  output reg        dst_valid,
  output reg  [4:0] dst_degree,
  output reg        dst_uncorrectable,
  output reg        dst_marker
);

  // source side
  reg       source_running;
  reg       source_toggle;
  reg [4:0] held_degree;
  reg       held_uncorrectable;
  reg       held_marker;
  wire      accept;

  assign accept = src_rst_n & source_running & src_valid;

  // source_settled, which the destination takes as the source's reset, rises
  // two edges after the reset ends
  reg source_settled;

  always @(posedge src_clk) begin
    if (!src_rst_n) begin
      source_running <= 1'b0;
      source_settled <= 1'b0;
    end else begin
      source_running <= 1'b1;
      source_settled <= source_running;
    end
  end

  // The toggle is cleared at the second consecutive edge of a source reset,
  // two edges or more before source_settled rises, so the destination sees
  // the toggle move while it still sees the reset. A reset of one edge,
  // which the destination may not see, never moves the toggle.
  always @(posedge src_clk) begin
    if (!src_rst_n && !source_running) begin
      source_toggle <= 1'b0;
    end else if (accept) begin
      source_toggle <= ~source_toggle;
    end
  end

  // held data is read only after a toggle edge, which follows a load, so it needs no reset
  always @(posedge src_clk) begin
    if (accept) begin
      held_degree <= src_degree;
      held_uncorrectable <= src_uncorrectable;
      held_marker <= src_marker;
    end
  end

  // destination side
  wire toggle_synced;
  wire source_running_synced;
  reg  toggle_seen;
  wire result_arrived;

  // The toggle synchronizer and the last-seen flop are never reset. They follow
  // the toggle through a destination reset, so that reset never turns into a
  // result when it ends.
  sync_bit u_toggle_sync (
    .clk(dst_clk),
    .rst_n(1'b1),
    .data_in(source_toggle),
    .data_out(toggle_synced)
  );

  sync_bit u_source_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .data_in(source_settled),
    .data_out(source_running_synced)
  );

  always @(posedge dst_clk) begin
    toggle_seen <= toggle_synced;
  end

  assign result_arrived = source_running_synced & (toggle_synced ^ toggle_seen);

  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= result_arrived;
    end
  end

  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_degree <= 5'd0;
      dst_uncorrectable <= 1'b0;
      dst_marker <= 1'b0;
    end else if (result_arrived) begin
      dst_degree <= held_degree;
      dst_uncorrectable <= held_uncorrectable;
      dst_marker <= held_marker;
    end
  end

endmodule
