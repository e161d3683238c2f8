# carry term of the counter byte gate enable stuck at 0
# in lrc_cfg_regs.v
s/(carry\[byte_index\] | !reset_n | start)/(!reset_n | start)/
