# engine root gate enable stuck at 0
# in lrc_engine.v
s/\.enable      (stage2_valid),/.enable      (1'b0),/
