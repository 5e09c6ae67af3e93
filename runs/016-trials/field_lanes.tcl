# The slices, the X stages and the lanes in their half bands without the
# ends of their channels, thinned grid
set lane_region_members field
set field_regions       {slice0 slice1 x0 x1 x2 x3 lane0 lane1 lane2 lane3}
set lane_channel_ends   0
set channel_density     ""
set grid_over_macros    thinned
set macro_m6_pairs      3
