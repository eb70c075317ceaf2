global_placement -timing_driven -density $place_density -random_seed $place_seed
