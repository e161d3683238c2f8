# stall event not masked at saturation
# in lrc_cfg_regs.v
s/{stall_event & !stalls_saturated, row_event, beat_event}/{stall_event, row_event, beat_event}/
