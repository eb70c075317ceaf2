source flow/settings.tcl
load_stage pdn

read_sdc constraints/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers

# timing-driven placement and repair
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement

# Chains are stitched once repair is done, because repair_timing removes and
# swaps cells on the scan paths and broke the chains when it ran after them.
source flow/stitch.tcl
global_placement -incremental -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

save_stage place

estimate_parasitics -placement
source flow/timing.tcl
