# REVISION one bit up
# in lrc_cfg_regs.v
s/{28'd0, revision}/{27'd0, revision, 1'b0}/
