# the lost stall and the commit error swap bits 6 and 5
# in lrc_cfg_regs.v
s/{stall_lost, commit & start & !commit_ok,/{commit \& start \& !commit_ok, stall_lost,/
