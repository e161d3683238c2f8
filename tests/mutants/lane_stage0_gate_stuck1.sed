# lane stage 0 bank gate enable stuck at 1
# in lrc_lane.v
s/\.enable      (bank_enable),/.enable      (1'b1),/
