# ERROR bit 6 set while the stall counter is saturated, with or without a stall
# in lrc_cfg_regs.v
s/assign stall_lost = stall_event & stalls_saturated;/assign stall_lost = stalls_saturated;/
