// Simulation model of the kit's tie-low cell, for the revision-cell wrapper of revision 1
module TIELOx1_ASAP7_75t_L (
  output wire L
);

  assign L = 1'b0;

endmodule
