# REVISION not in the read multiplexer
# in lrc_cfg_regs.v
/8'h15: register_value = {28'd0, revision};/d
