# every stall event sets ERROR bit 6, saturated or not
# in lrc_cfg_regs.v
s/assign stall_lost = stall_event & stalls_saturated;/assign stall_lost = stall_event;/
