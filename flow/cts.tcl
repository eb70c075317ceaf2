source flow/settings.tcl
set stage cts
source flow/chains.tcl
load_stage place {slow fast}

read_sdc constraints/func.sdc
source $rc_script
use_kit_via_resistance
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The SRAM clock pins leave the register tree before it is built and get a
# branch of their own from the clock pin, so that they can be clocked ahead of
# the registers around them.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {A_CLK B_CLK} { lappend macro_pins [$inst findITerm $pin] }
    }
}
foreach iterm $macro_pins { $iterm disconnect }

# register tree, with the csr_clk gate and the other clock gates as branches
hook register_tree
set clock_net [[$block findBTerm clk] getNet]
set register_roots [lmap iterm [$clock_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]

# macro branch
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set macro_root [odb::dbInst_create $block [$db findMaster $cts_buffer] macro_clock_root]
set macro_net [odb::dbNet_create $block macro_clk]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm X] connect $macro_net
$macro_root setLocation [expr {$pin_x + round(10 * $dbu)}] [expr {[$pin_box yMax] + round(20 * $dbu)}]
$macro_root setPlacementStatus PLACED
foreach iterm $macro_pins { $iterm connect $macro_net }
global_connect
clock_tree_synthesis -clk_nets macro_clk -sink_clustering_size $cts_cluster_size
detailed_placement

proc arrivals {pins corner} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { lappend times [expr {($early + $late) / 2}] }
    }
    return $times
}
proc mean_arrival {pins corner} {
    set times [arrivals $pins $corner]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set macro_clock_pins [lmap iterm $macro_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set register_clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
    expr {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock] ? [continue] : $pin}
}]

# The register tree waits behind buffers at the clock pin until the macros
# lead its registers by about 1 ns at the slow corner.
set_propagated_clock [all_clocks]
for {set step 1} {$step <= 8} {incr step} {
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $register_clock_pins slow] - [mean_arrival $macro_clock_pins slow]}]
    puts [format "cts: macros lead the registers by %.3f ns at the slow corner" $lead]
    if {$lead >= $macro_clock_lead - 0.05} break
    set loads [lmap iterm [$clock_net getITerms] { expr {[$iterm getInst] eq $macro_root || [$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
    insert_buffer -buffer_cell $cts_buffer -load_pins $loads -buffer_name clock_delay$step -net_name clock_delay$step \
        -location [list [expr {$pin_x / double($dbu) - 10 * $step}] [expr {[$pin_box yMax] / double($dbu) + 20}]]
    detailed_placement
}

# timing with the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -scene slow
report_clock_skew -scene fast

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
mend_chains
global_connect
detailed_placement
check_placement -verbose

foreach corner {slow fast} {
    foreach {name pins} [list registers $register_clock_pins macros $macro_clock_pins] {
        set times [arrivals $pins $corner]
        puts [format "cts: %s %s latency %.3f to %.3f ns, mean %.3f, over %d clock pins" $corner $name \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_arrival $pins $corner] [llength $times]]
    }
}

save_stage cts
estimate_parasitics -placement
source flow/timing.tcl
