# Connection changes of level_crossed
