# loader set 0 coefficient row gate enable stuck at 1
# in lrc_profile_loader.v
s/\.enable      (row_loads & !bus_set),/.enable      (1'b1),/
