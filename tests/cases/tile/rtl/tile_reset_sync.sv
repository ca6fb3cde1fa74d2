module tile_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      meta  <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta  <= 1'b1;
      rst_n <= meta;
    end

endmodule

// Samples its reset pins on the clock, so that the reset asserts just after an edge like any
// other register output. Logic that it clears then never changes in mid-cycle, which would
// split the loads of registers that the same reset does not clear.
module tile_reset_sample (
  input  logic clk,
  input  logic pins_n,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta  <= pins_n;
    rst_n <= meta;
  end

endmodule
