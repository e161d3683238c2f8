# descriptor entry gate enable stuck at 1
# in lrc_dispatch.v
s/\.enable      ((count != DEPTH) & (write_pointer == SLOT)),/.enable      (1'b1),/
