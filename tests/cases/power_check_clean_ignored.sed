# known clean never taken, so every clean row opens its read clock
s/assign stage1_clean = !summary\[beat_block\] & !row_in_block;/assign stage1_clean = 1'b0 \& !row_in_block;/
