# saturation taken from byte 3 alone, without the byte flags
# in lrc_cfg_regs.v
s/assign stall_lost = stall_event & stalls_saturated;/assign stall_lost = stall_event \& (\&gen_counter[2].counter[31:24]);/
