# REVISION with bit 4 set
# in lrc_cfg_regs.v
s/{28'd0, revision}/{28'd1, revision}/
