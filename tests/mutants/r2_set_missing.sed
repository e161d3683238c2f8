# ERROR bit 6 never set
# in lrc_cfg_regs.v
s/assign stall_lost = stall_event & stalls_saturated;/assign stall_lost = 1'b0;/
