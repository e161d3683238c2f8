# engine quad row gate enable stuck at 1
# in lrc_engine.v
s/\.enable      (stage1_valid),/.enable      (1'b1),/
