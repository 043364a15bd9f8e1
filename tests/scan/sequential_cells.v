// The kit's sequential UDP tables run as combinational logic in Verilator, so
// a chain of the kit's flops shifts through in one edge. These models follow
// the cells' Liberty functions; the simulation script maps every drive and
// flavour onto them.

module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

// transparent while CLK is low
module DLLx1_ASAP7_75t_R (
  output reg Q,
  input      D,
  input      CLK
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
