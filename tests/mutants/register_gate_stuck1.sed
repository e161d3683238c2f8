# register block gate enable stuck at 1
# in lrc_cfg_regs.v
s/\.enable      (!reset_n | start | data_done),/.enable      (1'b1),/
