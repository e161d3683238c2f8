# ROWS saturates as STALLS does
# in lrc_cfg_regs.v
s/{stall_event & !stalls_saturated, row_event, beat_event}/{stall_event \& !stalls_saturated, row_event \& !((\&gen_counter[1].counter[31:24]) \& (\&gen_counter[1].full)), beat_event}/
