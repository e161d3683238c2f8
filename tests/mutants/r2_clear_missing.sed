# a write of 1 does not clear ERROR bit 6
# in lrc_cfg_regs.v
s/? cfg_wdata\[6:0\] : 7'd0)/? {1'b0, cfg_wdata[5:0]} : 7'd0)/
