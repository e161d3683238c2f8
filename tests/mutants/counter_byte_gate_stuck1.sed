# statistics counter byte gate enable stuck at 1
# in lrc_cfg_regs.v
s/\.enable      (carry\[byte_index\] | !reset_n | start),/.enable      (1'b1),/
