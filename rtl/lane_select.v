module lane_select #(
  parameter WIDTH = 1
) (
  input  wire [8*WIDTH-1:0] words,
  input  wire [2:0]         select,
  output reg  [WIDTH-1:0]   word
);

  always @(*) begin
    case (select)
      3'd0: word = words[0*WIDTH +: WIDTH];
      3'd1: word = words[1*WIDTH +: WIDTH];
      3'd2: word = words[2*WIDTH +: WIDTH];
      3'd3: word = words[3*WIDTH +: WIDTH];
      3'd4: word = words[4*WIDTH +: WIDTH];
      3'd5: word = words[5*WIDTH +: WIDTH];
      3'd6: word = words[6*WIDTH +: WIDTH];
      default: word = words[7*WIDTH +: WIDTH];
    endcase
  end

endmodule
