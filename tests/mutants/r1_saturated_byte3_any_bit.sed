# byte 3 taken as all ones when any bit is set
# in lrc_cfg_regs.v
s/(&gen_counter\[2\]\.counter\[31:24\])/(|gen_counter[2].counter[31:24])/
