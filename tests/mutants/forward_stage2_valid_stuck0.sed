# stage2_valid stuck at 0 in the stage 2 term of forward_ahead (sign-off survivor 92)
# in lrc_accumulator.sv
s/(stage2_valid & (stage2_row == stage1_row))/(1'b0 \& (stage2_row == stage1_row))/
