# CONTROL bit 0 clears ERROR bit 6 along with the counters
# in lrc_cfg_regs.v
s/errors <= (errors & ~((write_now/errors <= (errors \& ~{clear_counters, 6'd0} \& ~((write_now/
