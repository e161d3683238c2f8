# saturation term without the byte 0 flag
# in lrc_cfg_regs.v
s/(&gen_counter\[2\]\.full);/(\&gen_counter[2].full[2:1]);/
