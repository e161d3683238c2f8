# saturation taken from the beat counter
# in lrc_cfg_regs.v
s/assign stalls_saturated = (&gen_counter\[2\]\.counter\[31:24\]) & (&gen_counter\[2\]\.full);/assign stalls_saturated = (\&gen_counter[0].counter[31:24]) \& (\&gen_counter[0].full);/
