level_crossed
