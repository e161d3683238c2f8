# carry[byte_index] | !reset_n stuck at 1 in the counter byte gate enable (sign-off survivor 21)
# in lrc_cfg_regs.v
s/(carry\[byte_index\] | !reset_n | start)/(1'b1 | start)/
