lane_hold
