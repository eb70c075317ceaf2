source flow/settings.tcl
set stage final
load_stage route {slow fast}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script

# fill cells only, because decap cells break the kit's M1.b rule
set block [ord::get_db_block]
set fill 0
set decap 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} { incr fill }
    if {[string match sg13g2_decap* $master]} { incr decap }
}
puts "final: $fill fill cells, $decap decap cells"
if {$fill == 0 || $decap > 0} { error "fill is $fill cells with $decap decap cells" }

# every net routed and every supply pin joined
check_placement -verbose
set opens [check_wiring]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
puts "final: $opens wiring faults, $loose unconnected supply pins"
if {$opens > 0 || $loose > 0} { error "$opens wiring faults and $loose unconnected supply pins" }

save_stage final
write_verilog [stage_dir final]/$design.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
source flow/timing.tcl
foreach corner {slow fast} {
    puts [format "final: %s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_clock_skew -scene slow
report_clock_skew -scene fast
