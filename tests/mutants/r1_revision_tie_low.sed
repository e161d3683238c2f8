# revision bits 1 and 0 from their tie-low cells
# in lrc_revision.v
s/assign revision = {low\[3\], low\[2\], high\[1\], high\[0\]};/assign revision = {low[3], low[2], low[1], low[0]};/
