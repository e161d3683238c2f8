# stall event counted only at saturation
# in lrc_cfg_regs.v
s/stall_event & !stalls_saturated/stall_event \& stalls_saturated/
