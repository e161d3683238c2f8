# saturation term without the byte 1 flag
# in lrc_cfg_regs.v
s/(&gen_counter\[2\]\.full);/(gen_counter[2].full[2] \& gen_counter[2].full[0]);/
