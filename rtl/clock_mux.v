module clock_mux (
  input  wire clk_func,
  input  wire clk_scan,
  input  wire test_mode,
  output wire clk_out
);

  wire func_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_scan),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
