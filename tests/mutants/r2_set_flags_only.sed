# saturation taken from the three byte flags alone, without byte 3
# in lrc_cfg_regs.v
s/assign stall_lost = stall_event & stalls_saturated;/assign stall_lost = stall_event \& (\&gen_counter[2].full);/
