# egress ring entry gate enable stuck at 1
# in lrc_egress_fifo.v
s/\.enable      (push & (write_pointer == ENTRY)),/.enable      (1'b1),/
