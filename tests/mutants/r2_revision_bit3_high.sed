# REVISION bit 3 high
# in lrc_revision.v
s/assign revision = {low\[3\], low\[2\], high\[1\], high\[0\]};/assign revision = {high[3], low[2], high[1], high[0]};/
