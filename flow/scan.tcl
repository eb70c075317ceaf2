source flow/settings.tcl
load_stage floorplan

# Each flop is rebuilt as its scan twin under the same name, so that register
# names still match the netlist. This runs before the grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops"

# A reset synchronizer's first stage may feed nothing but its second stage,
# so the second stage is marked to be stitched right behind it.
set leaders 0
foreach port {rst_n csr_rst_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set first [$iterm getInst]
        if {![string match sg13g2_sdf* [[$first getMaster] getName]]} continue
        set loads [lmap load [[[$first findITerm Q] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set second [[lindex $loads 0] getInst]
        if {![string match sg13g2_sdf* [[$second getMaster] getName]]} continue
        odb::dbStringProperty_create $second scan_leader [$first getName]
        incr leaders
    }
}
puts "scan: $leaders synchronizer stages kept in pairs"

set remaining [lmap inst [$block getInsts] { expr {[string match sg13g2_df* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
if {[llength $remaining]} { error "flops without a scan twin: [lrange $remaining 0 9]" }

save_stage scan
