# read data bit 6 loaded from ERROR bit 6 on every edge of the register clock with address 02,
# on writes and in a core reset as well
# in lrc_cfg_regs.v
/read_data <= access_read_data\[32\*store_word +: 32\];/{
n
a\
    if (cfg_addr == 8'h02) read_data[6] <= errors[6];
}
