# ERROR reads bits 5 to 0 alone
# in lrc_cfg_regs.v
s/8'h02: register_value = {25'd0, errors};/8'h02: register_value = {26'd0, errors[5:0]};/
