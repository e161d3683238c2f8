# floorplan: 2,683 sites by the 89.64 um core height of the macro-grid rule
set core_width 144.882
set core_height 89.64
set channel_width 6.8
set lane_band_target 57.5

# grid: the die sits 4 um lower on the bump array than the released grade
set vdd_bump_origin {10.0 8.0}

# placement
set place_density 0.70

# spares
set spare_pitch 16.0
