module lrc_reset_sync (
  input  wire clock,
  input  wire reset_in_n,
  output wire reset_out_n
);

  reg stage_one;
  reg stage_two;

  always @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  assign reset_out_n = stage_two;

endmodule
