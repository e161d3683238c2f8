# macro read enable of a half without the skip flag
# in lrc_accumulator.sv
s/wire update_read = stage2_valid & !stage2_skip & (stage2_row\[8:7\] == HERE);/wire update_read = stage2_valid \& (stage2_row[8:7] == HERE);/
