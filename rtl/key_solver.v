module key_solver (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_enable,
  input  wire         syn_valid,
  input  wire         syn_marker,
  input  wire [299:0] syn_data,
  output reg          res_valid,
  output reg  [4:0]   res_degree,
  output reg          res_uncorrectable,
  output reg          res_marker
);

  localparam LAST_STEP = 5'd28;

  // expanded form of 1
  localparam [18:0] GAMMA_START = 19'h01001;

  reg busy;

  // datapath clock, running while busy and in the load cycle
  wire datapath_enable = busy | syn_valid;
  wire datapath_clk;

  clock_gate u_clock_gate (
    .clk_in(clk),
    .enable(datapath_enable),
    .scan_enable(scan_enable),
    .clk_out(datapath_clk)
  );

  // processing elements 0 to 28 only, because the rest of the 3t+1 array
  // cannot reach delta_0 within 30 iterations and only the length is reported
  reg  [18:0]  discrepancy;
  reg  [18:0]  gamma;
  reg  [299:10] delta;
  reg  [289:0] theta;
  wire [289:0] element_result;

  genvar i;
  generate
    for (i = 0; i < 29; i = i + 1) begin : element
      wire [9:0] gamma_term;
      wire [9:0] discrepancy_term;

      gf_multiply_expanded u_gamma_product (
        .expanded(gamma),
        .multiplicand(delta[10*i+19:10*i+10]),
        .product(gamma_term)
      );

      gf_multiply_expanded u_discrepancy_product (
        .expanded(discrepancy),
        .multiplicand(theta[10*i+9:10*i]),
        .product(discrepancy_term)
      );

      assign element_result[10*i+9:10*i] = gamma_term ^ discrepancy_term;
    end
  endgenerate

  // next discrepancy, registered in expanded form for the broadcast
  wire [9:0]  discrepancy_value = syn_valid ? syn_data[9:0] : element_result[9:0];
  wire [18:0] discrepancy_expanded;

  gf_expand u_expand (
    .value(discrepancy_value),
    .expanded(discrepancy_expanded)
  );

  // register length, where 2L <= r is the RiBM condition k >= 0
  reg  [4:0] step;
  reg  [4:0] degree;
  reg        update;
  reg        codeword_marker;

  wire [5:0] step_next = {1'b0, step} + 6'd1;
  wire [4:0] degree_next = update ? (step_next[4:0] - degree) : degree;
  wire       update_next = (|element_result[9:0]) & ({degree_next, 1'b0} <= step_next);

  // iteration 29 changes only the length, so its update goes straight to the result
  wire [4:0] degree_final = update_next ? (5'd30 - degree_next) : degree_next;

  // a new codeword while busy restarts the solver, and the old one gives no result
  wire       finish = busy & (step == LAST_STEP) & ~syn_valid;

  // delta_29 is read only in iteration 0, so it follows syn_data without a hold
  always @(posedge datapath_clk) begin
    discrepancy <= discrepancy_expanded;
    delta[299:290] <= syn_data[299:290];
    if (syn_valid) begin
      gamma <= GAMMA_START;
      delta[289:10] <= syn_data[289:10];
      theta <= syn_data[289:0];
      update <= |syn_data[9:0];
      step <= 5'd0;
      degree <= 5'd0;
      codeword_marker <= syn_marker;
    end else begin
      if (update) begin
        gamma <= discrepancy;
        theta <= delta[299:10];
      end
      delta[289:10] <= element_result[289:10];
      update <= update_next;
      step <= step_next[4:0];
      degree <= degree_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      res_valid <= 1'b0;
      res_degree <= 5'd0;
      res_uncorrectable <= 1'b0;
      res_marker <= 1'b0;
    end else begin
      busy <= syn_valid | (busy & ~finish);
      res_valid <= finish;
      if (finish) begin
        res_degree <= degree_final;
        res_uncorrectable <= degree_final > 5'd15;
        res_marker <= codeword_marker;
      end
    end
  end

endmodule
