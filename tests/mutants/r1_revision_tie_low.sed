# revision bit 0 from its tie-low cell
# in lrc_revision.v
s/assign revision = {low\[3\], low\[2\], low\[1\], high\[0\]};/assign revision = {low[3], low[2], low[1], low[0]};/
