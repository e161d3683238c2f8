# revision folded into ID
# in lrc_cfg_regs.v
s/8'h00: register_value = IDENTITY;/8'h00: register_value = IDENTITY | {24'd0, revision, 4'd0};/
