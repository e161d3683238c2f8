# stage2_skip loads 0 out of reset, so every beat reads
# in lrc_accumulator.sv
s/stage2_skip <= stage1_valid & (forward_ahead | stage1_clean);/stage2_skip <= 1'b0;/
