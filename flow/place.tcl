source flow/settings.tcl
load_stage pdn

read_sdc constraints/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers

# first placement and scan chains
global_placement -timing_driven -density $place_density -random_seed $place_seed
source flow/stitch.tcl

# placement with the chains
# Resizing is held off here, because its pin swaps on the scan flops break the
# chains that were just stitched.
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

save_stage place

estimate_parasitics -placement
source flow/timing.tcl
