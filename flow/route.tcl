source flow/settings.tcl
set stage route
source flow/chains.tcl
load_stage cts {slow fast}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
use_kit_via_resistance
set_routing_layers -signal $signal_layers

# global route
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations 100
estimate_parasitics -global_routing
puts [format "route: global route, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# repair on the global routes
# The crossbar's and-or trees left small gates driving wires across the lanes
# region with slews up to 0.7 ns at the slow corner, where the cells' own limit
# allows far more. A limit of 0.6 ns for the repairs gives those wires a
# stronger driver or a buffer. Sign-off reads 12% more wire capacitance than
# the flow at the slow corner, so the capacitance limits keep 15% in hand.
global_route -start_incremental
set_max_transition 0.6 [current_design]
repair_design -cap_margin 15
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
mend_chains
global_connect
detailed_placement
global_route -end_incremental

# The incremental route leaves the repairs' wires over the adjusted capacity in
# places, which a whole route spreads again.
file delete [stage_dir route]/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file [stage_dir route]/congestion.rpt
estimate_parasitics -global_routing
set setup [worst_slack -max]
puts [format "route: repaired, setup %.3f ns, hold %.3f ns" $setup [worst_slack -min]]

# Detailed routing starts only from a global route without overflow, which
# global_route refuses by itself, and with timing nearly met. Gcells over the
# adjusted capacity that still have free tracks are counted for the record.
proc report_items {file} {
    if {![file exists $file]} { return 0 }
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} { if {[string match "violation type:*" $line]} { incr count } }
    close $channel
    return $count
}
set overflow [report_items [stage_dir route]/congestion.rpt]
puts "route: $overflow gcells over the adjusted capacity"

# Later routes write the report again under the same name.
file copy -force [stage_dir route]/congestion.rpt [stage_dir route]/congestion_repaired.rpt
if {$setup < $route_setup_floor} { error "setup at global route is [format %.3f $setup] ns" }

# antennas, then fill cells before detailed routing
# Decap cells break the kit's M1.b rule, so no repair may use them as loads.
set_dont_use {sg13g2_decap*}
repair_antennas $antenna_cell
global_connect
detailed_placement
filler_placement $fill_cells
global_connect

detailed_route -verbose 1

# repair on extracted wires, with the links that it moves routed again
hook routed_repair
global_route -start_incremental
set mended [mend_chains]
global_route -end_incremental
if {$mended > 0} { detailed_route -verbose 1 }

set drc_report [stage_dir route]/drc.rpt
file delete $drc_report
hook route_check
set violations [report_items [stage_dir route]/drc.rpt]
set antennas [check_antennas -report_file [stage_dir route]/antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"

save_stage route
if {$violations > 0 || $antennas > 0} { error "routing leaves $violations violations and $antennas antenna violations" }
