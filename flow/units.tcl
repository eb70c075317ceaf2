source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Registers and macros keep the name of the unit that holds them. Synthesis
# flattens the logic between them, so each logic cell is counted in the unit
# of the first register or macro found in its fanout, by a walk back from
# their inputs. Numbered instances of one unit (g_lane[0], g_lane[1]) are summed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc unit_of {name} {
    if {![regexp {^\\?([^./]+)[./]} $name -> top]} { return "top level" }
    return [regsub {(\\?\[\d+\\?\]|\d+)$} $top {}]
}

array set owner {}
set stack {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        set owner([$inst getName]) [unit_of [$inst getName]]
        lappend stack $inst
    }
}
while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set unit $owner([$inst getName])
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[info exists owner([$source getName])] || [$master isBlock] || [$master isSequential]} continue
            set owner([$source getName]) $unit
            lappend stack $source
        }
    }
}

set units {}
array set count {}
array set area_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set unit [expr {[info exists owner($name)] ? $owner($name) : "ports"}]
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
    if {$unit ni $units} { lappend units $unit }
    incr count($unit,$kind)
    set area_of($unit,$kind) [expr {[info exists area_of($unit,$kind)] ? $area_of($unit,$kind) + $area : $area}]
}

set report [open [file dirname $::env(FLOW_NETLIST)]/units.rpt w]
puts $report [format "%-14s %10s %10s %10s %14s %8s" unit "cells" "registers" "buf, tie" "area (um2)" "macros"]
set totals {logic 0 registers 0 other 0 macros 0 area 0.0}
foreach unit [lsort $units] {
    set row {}
    set cell_area 0.0
    foreach kind {logic registers other macros} {
        set number [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
        lappend row $number
        dict incr totals $kind $number
        if {$kind ne "macros" && [info exists area_of($unit,$kind)]} { set cell_area [expr {$cell_area + $area_of($unit,$kind)}] }
    }
    dict set totals area [expr {[dict get $totals area] + $cell_area}]
    lassign $row logic registers other macros
    puts $report [format "%-14s %10d %10d %10d %14.0f %8d" $unit [expr {$logic + $registers}] $registers $other $cell_area $macros]
}
puts $report [format "%-14s %10d %10d %10d %14.0f %8d" total [expr {[dict get $totals logic] + [dict get $totals registers]}] \
    [dict get $totals registers] [dict get $totals other] [dict get $totals area] [dict get $totals macros]]
close $report
