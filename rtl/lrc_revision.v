// Layout revision, read in the REVISION register (0x15). Each bit has a tie-high and a
// tie-low cell placed side by side, and the revision's value picks the cell that drives the
// bit, so that a later change in metal alone can set another revision. The other cell of
// each pair drives nothing, and synthesis keeps it for that change.
module lrc_revision (
  output wire [3:0] revision
);

  wire [3:0] high;
  wire [3:0] low;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : gen_bit
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high[bit_index]));
      (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L(low[bit_index]));
    end
  endgenerate

  // revision 3: bits 1 and 0 high, bits 3 and 2 low
  assign revision = {low[3], low[2], high[1], high[0]};

endmodule
