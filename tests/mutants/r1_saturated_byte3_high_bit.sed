# bit 31 left out of the byte 3 term
# in lrc_cfg_regs.v
s/(&gen_counter\[2\]\.counter\[31:24\])/(\&gen_counter[2].counter[30:24])/
