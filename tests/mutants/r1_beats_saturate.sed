# BEATS saturates as STALLS does
# in lrc_cfg_regs.v
s/{stall_event & !stalls_saturated, row_event, beat_event}/{stall_event \& !stalls_saturated, row_event, beat_event \& !((\&gen_counter[0].counter[31:24]) \& (\&gen_counter[0].full))}/
