# set from the stall counter's masked event, which is never high at saturation
# in lrc_cfg_regs.v
s/assign stall_lost = stall_event & stalls_saturated;/assign stall_lost = events[2] \& stalls_saturated;/
