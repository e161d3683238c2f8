// Simulation model of the kit's tie-high cell, for the revision-cell wrapper of revision 1
module TIEHIx1_ASAP7_75t_L (
  output wire H
);

  assign H = 1'b1;

endmodule
