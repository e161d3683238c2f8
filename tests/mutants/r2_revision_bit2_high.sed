# REVISION bit 2 high
# in lrc_revision.v
s/assign revision = {low\[3\], low\[2\], high\[1\], high\[0\]};/assign revision = {low[3], high[2], high[1], high[0]};/
