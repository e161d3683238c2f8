# ERROR bit 6 cleared by a write of 1 to bit 5
# in lrc_cfg_regs.v
s/? cfg_wdata\[6:0\] : 7'd0)/? {cfg_wdata[5], cfg_wdata[5:0]} : 7'd0)/
