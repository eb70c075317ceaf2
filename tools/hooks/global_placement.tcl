global_placement -timing_driven -keep_resize_below_overflow $place_keep_repair_overflow -density $place_density -random_seed $place_seed
