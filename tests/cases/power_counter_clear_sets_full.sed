# a clear or reset leaves the beat counter's second byte marked all ones (sign-off mutant 90)
s/all_ones <= 1'b0;/all_ones <= (which == 0) \&\& (byte_index == 1);/
