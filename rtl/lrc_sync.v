module lrc_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clock,
  input  wire reset_n,
  input  wire data_in,
  output wire data_out
);

  reg meta;
  reg held;

  always @(posedge clock) begin
    if (!reset_n) begin
      meta <= RESET_VALUE;
      held <= RESET_VALUE;
    end else begin
      meta <= data_in;
      held <= meta;
    end
  end

  assign data_out = held;

endmodule
