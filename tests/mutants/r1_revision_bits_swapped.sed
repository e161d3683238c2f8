# revision bits in reverse order
# in lrc_revision.v
s/assign revision = {low\[3\], low\[2\], high\[1\], high\[0\]};/assign revision = {high[0], high[1], low[2], low[3]};/
