s/^  assign stage1_clean = !summary\[beat_block\] & !row_in_block;$/  assign stage1_clean = !row_in_block;/
