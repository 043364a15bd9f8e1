module histogram_ram (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  wire chip_enable;

  // the macro is not scanned, so it is kept idle in test mode
  assign chip_enable = enable && !test_mode;

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
