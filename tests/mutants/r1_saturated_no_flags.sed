# saturation term of byte 3 alone
# in lrc_cfg_regs.v
s/ & (&gen_counter\[2\]\.full);/;/
