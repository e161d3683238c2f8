# stall saturation also holds BEATS and ROWS
# in lrc_cfg_regs.v
s/wire \[2:0\] events = {stall_event & !stalls_saturated, row_event, beat_event};/wire [2:0] events = {stall_event, row_event, beat_event} \& {3{!stalls_saturated}};/
