module tile_clkmux (
  input  logic cclk,
  input  logic bclk,
  input  logic lowspeed,
  output logic core_clk
);

  assign core_clk = lowspeed ? bclk : cclk;

endmodule
