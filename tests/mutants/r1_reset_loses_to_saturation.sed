# a core reset leaves a saturated stall counter as it is
# in lrc_cfg_regs.v
s/if (!reset_n || clear_counters) begin/if ((!reset_n \&\& !((which == 2) \&\& stalls_saturated)) || clear_counters) begin/
