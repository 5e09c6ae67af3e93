# Every region of the bank field, release 1.1's grid
set lane_region_members field
set field_regions       {slice0 slice1 x0 x1 x2 x3 lane0 lane1 lane2 lane3 loader merge dispatch}
set lane_channel_ends   1
set channel_density     ""
set grid_over_macros    dense
