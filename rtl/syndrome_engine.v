module syndrome_engine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [99:0]  in_data,
  input  wire         in_marker,
  input  wire         in_cw_start,
  input  wire [2:0]   in_cw_offset,
  output reg          syn_valid,
  output reg          syn_marker,
  output reg  [299:0] syn_data
);

  // boundary position
  wire [4:1] split_select;

  assign split_select[1] = in_cw_start & (in_cw_offset == 3'd1);
  assign split_select[2] = in_cw_start & (in_cw_offset == 3'd2);
  assign split_select[3] = in_cw_start & (in_cw_offset == 3'd3);
  assign split_select[4] = in_cw_start & (in_cw_offset == 3'd4);

  // codeword tracking
  reg       open;
  reg       codeword_marker;
  reg       ends_aligned;
  reg [5:0] word_index;
  reg       direct_pending;
  reg       trim_pending;
  reg       trim_two;
  reg       trim_again;

  // a codeword that starts at symbol 6 ends with word 54 after its start word,
  // so it is closed there and its sum is taken from the accumulator a cycle later
  wire take = in_valid & in_cw_start;
  wire close_direct = in_valid & open & ends_aligned & (word_index == 6'd54);
  wire close_split = in_valid & open & (|split_select);

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      direct_pending <= 1'b0;
      trim_pending <= 1'b0;
      syn_valid <= 1'b0;
      syn_marker <= 1'b0;
    end else begin
      open <= in_valid & (in_cw_start | (open & ~close_direct));
      direct_pending <= close_direct;
      trim_pending <= close_split | (trim_pending & trim_again);
      syn_valid <= direct_pending | (trim_pending & ~trim_again & ~close_split);
      if (close_direct | close_split) begin
        syn_marker <= codeword_marker;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      codeword_marker <= in_marker;
      ends_aligned <= in_cw_offset == 3'd3;
      word_index <= 6'd1;
    end else begin
      word_index <= word_index + 6'd1;
    end
  end

  // split_select[k] leaves the old sum multiplied by alpha^(jz) for its
  // z = 10 - 2k zero-filled tail symbols, and each trim step multiplies by
  // alpha^(-2j) or alpha^(-4j), twice for z = 6 or 8
  always @(posedge clk) begin
    if (close_split) begin
      trim_two <= split_select[2] | split_select[4];
      trim_again <= split_select[1] | split_select[2];
    end else if (trim_pending) begin
      trim_two <= 1'b0;
      trim_again <= 1'b0;
    end
  end

  // syndrome datapath, fed by the ports without an input register, so the
  // sending unit must drive them from its own registers
  reg  [299:0] accumulator;
  wire [299:0] accumulator_next;
  wire [299:0] closing_value;
  wire [299:0] trimmed;

  genvar j;
  genvar p;
  generate
    for (j = 0; j < 30; j = j + 1) begin : syndrome

      // symbol pairs weighted by their place in the word
      wire [49:0] pair_sum;

      for (p = 0; p < 5; p = p + 1) begin : pair
        wire [9:0] first_term;
        wire [9:0] second_term;

        gf_multiply_constant #(
          .POWER(j * (9 - 2 * p))
        ) u_first (
          .multiplicand(in_data[20*p+9:20*p]),
          .product(first_term)
        );

        gf_multiply_constant #(
          .POWER(j * (8 - 2 * p))
        ) u_second (
          .multiplicand(in_data[20*p+19:20*p+10]),
          .product(second_term)
        );

        assign pair_sum[10*p+9:10*p] = first_term ^ second_term;
      end

      // sums over the leading pairs
      wire [9:0] head_1 = pair_sum[9:0];
      wire [9:0] head_2 = head_1 ^ pair_sum[19:10];
      wire [9:0] head_3 = head_2 ^ pair_sum[29:20];
      wire [9:0] head_4 = head_3 ^ pair_sum[39:30];
      wire [9:0] word_sum = head_4 ^ pair_sum[49:40];

      // the old codeword's symbols in a start word, zero in other words
      wire [9:0] old_part = ({10{split_select[1]}} & head_1) | ({10{split_select[2]}} & head_2) | ({10{split_select[3]}} & head_3) | ({10{split_select[4]}} & head_4);

      // horner step over ten symbols
      wire [9:0] scaled;

      gf_multiply_constant #(
        .POWER(10 * j)
      ) u_scale (
        .multiplicand(accumulator[10*j+9:10*j]),
        .product(scaled)
      );

      // a start word drops the old sum, so the new codeword keeps its own symbols only
      wire [9:0] carried = ({10{~in_cw_start}} & scaled) | old_part;

      assign accumulator_next[10*j+9:10*j] = word_sum ^ carried;
      assign closing_value[10*j+9:10*j] = scaled ^ old_part;

      // tail trim
      wire [9:0] trimmed_two;
      wire [9:0] trimmed_four;

      gf_multiply_constant #(
        .POWER(1023 - 2 * j)
      ) u_trim_two (
        .multiplicand(syn_data[10*j+9:10*j]),
        .product(trimmed_two)
      );

      gf_multiply_constant #(
        .POWER(1023 - 4 * j)
      ) u_trim_four (
        .multiplicand(syn_data[10*j+9:10*j]),
        .product(trimmed_four)
      );

      assign trimmed[10*j+9:10*j] = trim_two ? trimmed_two : trimmed_four;
    end
  endgenerate

  always @(posedge clk) begin
    accumulator <= accumulator_next;
  end

  // syn_data also holds the sum while it is trimmed, and syn_valid marks the final value
  always @(posedge clk) begin
    if (close_split) begin
      syn_data <= closing_value;
    end else if (direct_pending) begin
      syn_data <= accumulator;
    end else if (trim_pending) begin
      syn_data <= trimmed;
    end
  end

endmodule
