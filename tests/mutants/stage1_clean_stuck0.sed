# stage1_clean stuck at 0, so no row is known clean
# in lrc_hazard.v
s/assign stage1_clean = !summary\[beat_block\] & !row_in_block;/assign stage1_clean = 1'b0;/
