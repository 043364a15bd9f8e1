module tx_status_insert (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [99:0] in_data,
  input  wire        in_valid,
  input  wire        in_marker,
  input  wire [2:0]  in_cw_offset,
  input  wire        in_restart,
  input  wire [1:0]  status,
  output reg  [99:0] out_data,
  output reg         out_valid
);

  reg        pending;
  reg [5:0]  word_index;
  reg [2:0]  pending_offset;
  reg [1:0]  pending_status;
  reg        parity_next;
  reg [4:0]  parity_select;
  reg [4:0]  offset_select;

  // marker codeword start
  wire start = in_valid && in_marker;
  wire continuing = pending && in_valid && !in_restart;

  // status symbol in the start word, at symbol 6 or 8
  wire [99:0] start_mask = start && in_cw_offset <= 3'd1 ? {98'd0, status} << (20 * in_cw_offset + 60) : 100'd0;

  // status symbol in the next word, at symbol 0, 2 or 4
  wire        status_word = continuing && word_index == 6'd1 && pending_offset >= 3'd2;
  wire [99:0] status_mask = status_word ? {98'd0, pending_status} << (20 * pending_offset - 40) : 100'd0;

  // parity symbols in words 51 to 55 after the start word, with the word
  // and offset decoded one-hot a word ahead to keep them off the patch path
  wire         parity_word = continuing && parity_next;
  wire [1:0]   parity_status = parity_word ? pending_status : 2'd0;
  wire [99:0]  parity_unit;

  status_parity u_status_parity (
    .word_select(parity_select),
    .offset_select(offset_select),
    .parity(parity_unit)
  );

  // the code is linear over gf(2^10), so status 0x002 gives alpha times the
  // parity change of 0x001
  wire [99:0] parity_change;

  genvar symbol;
  generate
    for (symbol = 0; symbol < 10; symbol = symbol + 1) begin : scale
      wire [9:0] unit = parity_unit[10 * symbol +: 10];
      wire [9:0] times_alpha = {unit[8:0], 1'b0} ^ {6'd0, unit[9], 2'd0, unit[9]};

      assign parity_change[10 * symbol +: 10] = ({10{parity_status[0]}} & unit) ^ ({10{parity_status[1]}} & times_alpha);
    end
  endgenerate

  // patch
  always @(posedge clk) begin
    out_data <= in_data ^ start_mask ^ status_mask ^ parity_change;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // a restart or an invalid word drops the pending change. A marker codeword
  // that starts in the restart word is patched, as all of it comes from the
  // new source.
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (!continuing || word_index == 6'd55) begin
      pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      word_index <= 6'd1;
      pending_offset <= in_cw_offset;
      pending_status <= status;
      offset_select <= 5'd1 << in_cw_offset;
    end else if (continuing) begin
      word_index <= word_index + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      parity_next <= 1'b0;
    end else if (continuing) begin
      parity_next <= word_index >= 6'd50 && word_index <= 6'd54;
      parity_select <= 5'd1 << (word_index[2:0] - 3'd2);
    end
  end

endmodule
