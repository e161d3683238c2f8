# egress ring entry gate enable stuck at 0
# in lrc_egress_fifo.v
s/\.enable      (push & (write_pointer == ENTRY)),/.enable      (1'b0),/
