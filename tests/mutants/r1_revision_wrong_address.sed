# REVISION decoded at 0x16
# in lrc_cfg_regs.v
s/8'h15: register_value = {28'd0, revision};/8'h16: register_value = {28'd0, revision};/
