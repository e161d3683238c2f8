# the read data register loads at the start of writes as well
# in lrc_cfg_regs.v
s/if (direct && !is_write) begin/if (direct) begin/
