# read data bit 6 loaded from ERROR bit 6 in a core reset, with address 02 held
# in lrc_cfg_regs.v
/read_data <= access_read_data\[32\*store_word +: 32\];/{
n
a\
    if (!reset_n \&\& (cfg_addr == 8'h02)) read_data[6] <= errors[6];
}
