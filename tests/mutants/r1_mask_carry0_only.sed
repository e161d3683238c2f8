# saturation masks the carry into byte 0 of the stall counter only
# in lrc_cfg_regs.v
s/{stall_event & !stalls_saturated, row_event, beat_event}/{stall_event, row_event, beat_event}/
s/assign carry\[0\] = events\[which\];/assign carry[0] = events[which] \& !((which == 2) \&\& stalls_saturated);/
