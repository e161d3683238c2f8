# a core reset leaves ERROR bit 6 as it is
# in lrc_cfg_regs.v
s/errors <= 7'd0;/errors[5:0] <= 6'd0;/
