# stage1_clean stuck at 1, so every row is taken as clean
# in lrc_hazard.v
s/assign stage1_clean = !summary\[beat_block\] & !row_in_block;/assign stage1_clean = 1'b1;/
