source flow/settings.tcl
set stage place
source flow/chains.tcl
load_stage pdn

read_sdc constraints/func.sdc
source $rc_script
use_kit_via_resistance
set_routing_layers -signal $signal_layers

# timing-driven placement, then the chains by place
hook global_placement
source flow/stitch.tcl

# port buffers, and a buffer tree for scan_en and test_mode, which case
# analysis holds still in func
buffer_ports
estimate_parasitics -placement
hook port_buffers

# repair with the chains in
repair_timing -setup -skip_pin_swap
mend_chains
global_connect
detailed_placement

# second round on legal places
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
mend_chains
global_connect
detailed_placement
check_placement -verbose

save_stage place

estimate_parasitics -placement
source flow/timing.tcl
