source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Cells are counted by the top-level instance that holds them, with buffers and
# ties left out, and numbered instances of one unit (u_lane0, u_lane1) summed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set unit [expr {[regexp {^\\?([^./]+)[./]} $name -> top] ? [regsub {\d+$} $top {}] : "top level"}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[regexp {^sg13g2_(buf|tie)} [$master getName]]} {
        set kind other
    } elseif {[$master isSequential]} {
        set kind registers
    } else {
        set kind logic
    }
    dict incr units $unit $kind
    dict set areas $unit $kind [expr {[dict exists $areas $unit $kind] ? [dict get $areas $unit $kind] + $area : $area}]
}

set report [open [file dirname $::env(FLOW_NETLIST)]/units.rpt w]
puts $report [format "%-14s %10s %10s %10s %14s %8s" unit logic registers "buf, tie" "area (um2)" macros]
set totals {logic 0 registers 0 other 0 macros 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
    set row {}
    set cell_area 0.0
    foreach kind {logic registers other macros} {
        set count [expr {[dict exists $units $unit $kind] ? [dict get $units $unit $kind] : 0}]
        lappend row $count
        dict incr totals $kind $count
        if {$kind ne "macros" && [dict exists $areas $unit $kind]} { set cell_area [expr {$cell_area + [dict get $areas $unit $kind]}] }
    }
    dict set totals area [expr {[dict get $totals area] + $cell_area}]
    lassign $row logic registers other macros
    puts $report [format "%-14s %10d %10d %10d %14.0f %8d" $unit [expr {$logic + $registers}] $registers $other $cell_area $macros]
}
puts $report [format "%-14s %10d %10d %10d %14.0f %8d" total [expr {[dict get $totals logic] + [dict get $totals registers]}] \
    [dict get $totals registers] [dict get $totals other] [dict get $totals area] [dict get $totals macros]]
close $report
