module lrc_init (
  input  wire       clock,
  input  wire       reset_n,
  output wire       clear,
  output wire       dirty_clear,
  output wire [6:0] address,
  output reg        initialized
);

  reg [6:0] count;
  reg       clearing;

  // clearing is a register so that its fanout to every macro pin starts at a flip-flop
  always @(posedge clock) begin
    if (!reset_n) begin
      count <= 7'd0;
      clearing <= 1'b1;
      initialized <= 1'b0;
    end else if (clearing) begin
      count <= count + 7'd1;
      clearing <= (count != 7'd127);
      initialized <= (count == 7'd127);
    end
  end

  assign clear = clearing;
  assign dirty_clear = clearing & !count[6];
  assign address = count;

endmodule
