# saturation term of the three flags alone, byte 3 not checked
# in lrc_cfg_regs.v
s/(&gen_counter\[2\]\.counter\[31:24\]) & //
