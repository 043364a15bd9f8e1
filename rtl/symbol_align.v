module symbol_align (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [99:0]  in_data,
  input  wire [4:0]   slip,
  input  wire [5:0]   side,
  output wire [158:0] window,
  output reg  [99:0]  out_data,
  output reg  [5:0]   out_side
);

  reg [99:0] previous_word;
  reg [99:0] shifted_word;

  // window bit 0 is the earliest bit, in the previous word
  assign window = {in_data[58:0], previous_word};

  always @(posedge clk) begin
    previous_word <= in_data;
  end

  // slip is at most 19, so the word never reaches past window bit 118
  always @(posedge clk) begin
    shifted_word <= window[slip +: 100];
  end

  // side describes shifted_word
  always @(posedge clk) begin
    out_data <= shifted_word;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_side <= 6'd0;
    end else begin
      out_side <= side;
    end
  end

endmodule
