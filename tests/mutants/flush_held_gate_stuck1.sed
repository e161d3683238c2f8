# flush held row gate enable stuck at 1
# in lrc_flush.v
s/\.enable      (tag1_valid),/.enable      (1'b1),/
