# set from the stall at the ports, a cycle ahead of the stall event register
# in lrc_cfg_regs.v
s/assign stall_lost = stall_event & stalls_saturated;/assign stall_lost = stall_cycle \& stalls_saturated;/
