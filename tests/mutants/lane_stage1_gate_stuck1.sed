# lane stage 1 bank gate enable stuck at 1
# in lrc_lane.v
s/\.enable      (stage_enable),/.enable      (1'b1),/
