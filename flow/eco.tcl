source flow/settings.tcl
source flow/chains.tcl
set round $::env(ECO_ROUND)
set stage eco/round$round
set start [expr {$round == 1 ? "final" : "eco/round[expr {$round - 1}]"}]

# both corners, each on the start's extraction as sign-off reads it
load_stage $start {slow fast}
set block [ord::get_db_block]
# ECO_SLOW_SPEF: a round that repairs for a margin reads its start's slow
# extraction with every wire capacitance raised (the Makefile's ECO_SCALE_N)
set slow_spef [expr {[info exists ::env(ECO_SLOW_SPEF)] ? $::env(ECO_SLOW_SPEF) : "$build_root/$start/$design.slow_1p08V_125C.spef"}]
puts "eco: slow corner read from $slow_spef"
read_spef -corner slow $slow_spef
# ECO_FAST_SPEF: a round that repairs with the start's metal fill counted reads
# the fast extraction of the same copy
set fast_spef [expr {[info exists ::env(ECO_FAST_SPEF)] ? $::env(ECO_FAST_SPEF) : "$build_root/$start/$design.fast_1p32V_m40C.spef"}]
puts "eco: fast corner read from $fast_spef"
read_spef -corner fast $fast_spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
use_kit_via_resistance
set_routing_layers -signal $signal_layers
puts [format "eco: round %d starts at setup %.3f ns, hold %.3f ns, period %.3f ns" $round \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [get_property [get_clocks clk] period]]

# cells and connections as they stand, to tell what the round changes
proc cell_state {inst} { list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# repair: sizes and buffers only, no cell moves and no pin swaps
# The repair reads the start's extraction as sign-off does, so only the
# estimates of the new wires need a margin.
set eco_setup_margin 0.05
remove_fillers
global_route -start_incremental
# Sizes come first. Buffers, which change far more cells, are only for the
# ends that sizes alone leave short.
# Hold keeps a small margin here, since the base's own margin would pad
# hundreds of ends that meet hold at sign-off. The layout tool's own options
# that keep cells in place are in the hook.
hook eco_repair
mend_chains
global_connect

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets whose pins changed or moved lose their wires
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $fill_cells} continue
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} { dict set changed_cells $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set moved 1; break }
    }
    if {!$moved && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set removed [llength [lmap name [dict keys $cells_before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
puts "eco: [dict size $changed_cells] cells added, resized or moved, $removed removed, $rerouted nets to route again"

global_route -end_incremental
detailed_route -verbose 1

# antenna repair, then fill
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas $antenna_cell
    global_connect
    detailed_placement
    detailed_route -verbose 1
}
filler_placement $fill_cells
global_connect

set drc_report [stage_dir $stage]/drc.rpt
file delete $drc_report
hook route_check
set violations 0
if {[file exists [stage_dir $stage]/drc.rpt]} {
    set channel [open [stage_dir $stage]/drc.rpt]
    while {[gets $channel line] >= 0} { if {[string match "violation type:*" $line]} { incr violations } }
    close $channel
}
set antennas [check_antennas -report_file [stage_dir $stage]/antenna.rpt]
set opens [hook wiring]
puts "eco: $violations router violations, $antennas antenna violations, $opens wiring faults"

save_stage $stage
write_verilog [stage_dir $stage]/$design.v
if {$violations > 0 || $antennas > 0 || $opens > 0} { error "round $round leaves $violations violations, $antennas antenna violations and $opens wiring faults" }
