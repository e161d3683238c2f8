# REVISION also decoded at 0x95
# in lrc_cfg_regs.v
s/8'h15: register_value/8'h15, 8'h95: register_value/
