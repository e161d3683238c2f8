# ERROR bit 6 cleared by every write of ERROR, whatever its data
# in lrc_cfg_regs.v
s/? cfg_wdata\[6:0\] : 7'd0)/? {1'b1, cfg_wdata[5:0]} : 7'd0)/
