s/^    stage3_take_read <= !stage2_ahead3 & !stage2_ahead4 & !stage2_skip;$/    stage3_take_read <= !stage2_ahead3 \& !stage2_ahead4;/
/^      assert (!(stage3_valid && take_read && (from_stage4 || from_stage5 || stage3_skip)));$/d
/^      assert (!(stage3_valid && take_read && !update_clocked\[stage3_row\[8:7\]\]));$/d
