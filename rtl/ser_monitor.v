module ser_monitor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        result_valid,
  input  wire [4:0]  result_degree,
  input  wire        result_uncorrectable,
  input  wire [23:0] window,
  input  wire [23:0] activate,
  input  wire [23:0] deactivate,
  input  wire [7:0]  uncorrectable_weight,
  input  wire        window_write,
  output reg         degraded,
  output reg  [23:0] last_sum
);

  reg  [23:0] codewords_left;
  reg  [23:0] error_sum;
  reg         window_closed;
  reg         codeword_valid;
  reg  [7:0]  codeword_errors;
  wire        monitor_on;
  wire [23:0] start_left;
  wire [23:0] start_sum;
  wire [24:0] sum_added;
  wire [23:0] sum_next;
  wire        window_end;

  assign monitor_on = (window != 24'd0);

  // errors of the codeword, registered ahead of the sum
  always @(posedge clk) begin
    if (!rst_n) begin
      codeword_valid <= 1'b0;
      codeword_errors <= 8'd0;
    end else begin
      codeword_valid <= result_valid;
      codeword_errors <= result_uncorrectable ? uncorrectable_weight : {3'd0, result_degree};
    end
  end

  // a window write restarts the window, and this cycle's codeword opens the new one
  assign start_left = window_write ? window : codewords_left;
  assign start_sum = window_write ? 24'd0 : error_sum;

  // the sum saturates rather than wrap, so a bad lane never looks clean
  assign sum_added = {1'b0, start_sum} + {17'd0, codeword_errors};
  assign sum_next = sum_added[24] ? 24'hffffff : sum_added[23:0];

  // the window counts down, so its end is a compare with a constant
  assign window_end = (start_left == 24'd1);

  // window count and sum
  always @(posedge clk) begin
    if (!rst_n) begin
      codewords_left <= 24'd0;
      error_sum <= 24'd0;
      window_closed <= 1'b0;
    end else begin
      window_closed <= 1'b0;
      if (!monitor_on) begin
        codewords_left <= window;
        error_sum <= 24'd0;
      end else if (codeword_valid && window_end) begin
        codewords_left <= window;
        error_sum <= 24'd0;
        window_closed <= 1'b1;
      end else if (codeword_valid) begin
        codewords_left <= start_left - 24'd1;
        error_sum <= sum_next;
      end else begin
        codewords_left <= start_left;
        error_sum <= start_sum;
      end
    end
  end

  // sum of the last completed window
  wire last_sum_clock;

  clock_gate u_last_sum_gate (
    .clk_in(clk),
    .enable(!rst_n || (monitor_on && codeword_valid && window_end)),
    .scan_enable(scan_en),
    .clk_out(last_sum_clock)
  );

  always @(posedge last_sum_clock) begin
    if (!rst_n) begin
      last_sum <= 24'd0;
    end else begin
      last_sum <= sum_next;
    end
  end

  // flag at each window end
  always @(posedge clk) begin
    if (!rst_n) begin
      degraded <= 1'b0;
    end else if (!monitor_on) begin
      degraded <= 1'b0;
    end else if (window_closed && !degraded) begin
      degraded <= (last_sum >= activate);
    end else if (window_closed) begin
      degraded <= (last_sum > deactivate);
    end
  end

endmodule
