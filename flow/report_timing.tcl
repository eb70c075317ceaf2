source flow/settings.tcl
set stage place
load_stage place

read_sdc constraints/func.sdc
source $rc_script
estimate_parasitics -placement
source flow/timing.tcl
