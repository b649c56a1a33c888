# Read after the shift constraints by sessions that time the partitions' logic flat with the top's. In shift
# each copy of tl_lane leaves hold to its synchronizers' first stages unchecked, as its own constraints do.
set lanes {0 1 2 3 4 5 6 7}

foreach lane $lanes {
  set_false_path -hold -to [get_pins u_lane_$lane/*u_sync_*.meta*/D]
}
