# a write of 1 to ERROR bit 6 wins over a set in the same cycle
# in lrc_cfg_regs.v
/errors <= (errors & ~((write_now/a\
      errors[6] <= (errors[6] | stall_lost) \& !(write_now \&\& (cfg_addr == 8'h02) \&\& cfg_wdata[6]);
