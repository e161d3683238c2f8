# revision 2 in place of 3
# in lrc_revision.v
s/assign revision = {low\[3\], low\[2\], high\[1\], high\[0\]};/assign revision = {low[3], low[2], high[1], low[0]};/
