# REVISION bit 1 low
# in lrc_revision.v
s/assign revision = {low\[3\], low\[2\], high\[1\], high\[0\]};/assign revision = {low[3], low[2], low[1], high[0]};/
