# a write of 1 wins over a set in the same cycle, on every ERROR bit
# in lrc_cfg_regs.v
s/errors <= (errors & ~((write_now && (cfg_addr == 8'h02)) ? cfg_wdata\[6:0\] : 7'd0)) | \({.*}\);/errors <= (errors | \1) \& ~((write_now \&\& (cfg_addr == 8'h02)) ? cfg_wdata[6:0] : 7'd0);/
