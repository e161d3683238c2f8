module lrc_icg (
  input  wire clock,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clock
);

  ICGx1_ASAP7_75t_L u_cell (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

endmodule
