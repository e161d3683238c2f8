module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
