# stage2_skip loads 1 out of reset, so every beat skips its read
# in lrc_accumulator.sv
s/stage2_skip <= stage1_valid & (forward_ahead | stage1_clean);/stage2_skip <= 1'b1;/
