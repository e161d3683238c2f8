# a clear in the cycle of a stall at saturation is ignored
# in lrc_cfg_regs.v
s/if (!reset_n || clear_counters) begin/if (!reset_n || (clear_counters \&\& !((which == 2) \&\& stall_event \&\& stalls_saturated))) begin/
