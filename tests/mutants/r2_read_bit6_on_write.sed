# read data bit 6 loaded from ERROR bit 6 at the start of a write of ERROR
# in lrc_cfg_regs.v
/read_data <= access_read_data\[32\*store_word +: 32\];/{
n
a\
    if (start \&\& (cfg_addr == 8'h02)) read_data[6] <= errors[6];
}
