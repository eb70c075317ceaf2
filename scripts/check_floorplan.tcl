source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok name detail} {
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc microns {value} { expr {double($value) / $::dbu} }

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

proc box_of {box} { list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] }

# outline
set core [box_of [$block getCoreArea]]
lassign $core core_x core_y core_right core_top
verdict [expr {$core_sites > 0 && abs($core_right - $core_x - $core_width) < 0.01 && abs($core_top - $core_y - $core_height) < 0.01}] \
    outline [format "core %.2f x %.2f um, %d sites by %d rows derived" [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $core_sites $core_rows]

# keep-out
set keepout [list [expr {$core_x + $keepout_x}] [expr {$core_y + $keepout_y}] \
                  [expr {$core_x + $keepout_x + $keepout_size}] [expr {$core_y + $keepout_y + $keepout_size}]]
set inside {}
foreach inst [$block getInsts] {
    if {[overlap [box_of [$inst getBBox]] $keepout] > 0} { lappend inside [$inst getName] }
}
verdict [expr {[llength $inside] == 0}] "keep-out cells" "[llength $inside] instances inside [lrange $inside 0 4]"

set rows {}
foreach row [$block getRows] {
    if {[overlap [box_of [$row getBBox]] $keepout] > 0} { lappend rows [$row getName] }
}
verdict [expr {[llength $rows] == 0}] "keep-out rows" "[llength $rows] rows enter it [lrange $rows 0 4]"

set covered {}
foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {[overlap [box_of [$obstruction getBBox]] $keepout] >= $keepout_size * $keepout_size - 1.0} { lappend covered $layer }
}
set missing [lmap layer $keepout_layers { expr {$layer in $covered ? [continue] : $layer} }]
verdict [expr {[llength $missing] == 0}] "keep-out routing blockage" "missing on [expr {[llength $missing] ? $missing : {no layer}}]"

set wires 0
set wire_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL"} continue
            if {[[$box getTechLayer] getName] in $keepout_layers && [overlap [box_of $box] $keepout] > 0} { incr wires }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            set box [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
            set layer [[$shape getTechLayer] getName]
            if {[$net getSigType] ni {POWER GROUND}} { dict set wire_layers $layer 1 }
            if {$layer in $keepout_layers && [overlap $box $keepout] > 0} { incr wires }
        }
    }
}
verdict [expr {$wires == 0}] "keep-out wires" "$wires shapes on Metal1 to Metal5"

# macros
set bad {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    set macro_area [expr {$macro_area + [overlap $box $box]}]
    if {[$inst getOrient] ni {R0 MX}} { lappend bad "[$inst getName] [$inst getOrient]" }
    if {[overlap $box $core] < [overlap $box $box] - 1.0} { lappend bad "[$inst getName] outside the core" }
}
# the block's TopMetal1 straps of both supplies cross every macro
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend straps [$net getName] [box_of $box]
        }
    }
}
set bare {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    set crossing {}
    foreach {net strap} $straps {
        if {[overlap $strap $box] > 0} { dict incr crossing $net }
    }
    if {[dict size $crossing] < 2} { lappend bare [$inst getName] }
}
verdict [expr {[llength $straps] > 0 && [llength $bare] == 0}] "straps over macros" \
    "[expr {[llength $straps] / 2}] TopMetal1 straps, [llength $bare] macros not crossed by both supplies [lrange $bare 0 2]"

verdict [expr {[llength $bad] == 0}] "macro orientation" "[expr {[llength $bad] ? [join $bad {, }] : {all R0 or MX inside the core}}]"

# density by region
set free_area [expr {($core_right - $core_x) * ($core_top - $core_y) - $keepout_size * $keepout_size}]
set regions [dict create \
    lanes [list $core_x $core_y [expr {$core_x + $lanes_width}] $core_top] \
    banks [list [expr {$core_x + $lanes_width}] $core_y $core_right $core_top] \
]
set cell_area 0.0
dict for {name box} $regions { dict set used $name 0.0; dict set blocked $name 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict for {name box} $regions { dict set blocked $name [expr {[dict get $blocked $name] + [overlap [box_of [$inst getBBox]] $box]}] }
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set box [box_of [$inst getBBox]]
    set cell_area [expr {$cell_area + [overlap $box $box]}]
    dict for {name region} $regions { dict set used $name [expr {[dict get $used $name] + [overlap $box $region]}] }
}
dict set blocked banks [expr {[dict get $blocked banks] + $keepout_size * $keepout_size}]
dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    set density [expr {[dict get $used $name] / (($x2 - $x1) * ($y2 - $y1) - [dict get $blocked $name])}]
    set limit [expr {$name eq "lanes" ? $lanes_density_max : 1.0}]
    verdict [expr {$density <= $limit}] "density $name" [format "%.1f%% of the free area, limit %.0f%%" [expr {100 * $density}] [expr {100 * $limit}]]
}
set start [expr {($synth_cell_area + $macro_area) / $free_area}]
verdict [expr {abs($start - $start_utilization) < 0.005 && abs(($core_right - $core_x) / ($core_top - $core_y) - $aspect_ratio) < 0.01}] "core size" \
    [format "%.1f%% at the start (%.0f um2 of synthesized cells after the scan swap), aspect %.3f" [expr {100 * $start}] $synth_cell_area \
    [expr {($core_right - $core_x) / ($core_top - $core_y)}]]
puts [format "INFO utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $free_area}] $cell_area $macro_area $free_area]

# pins by interface and side
proc side_of {term} {
    lassign [box_of [[lindex [$term getBPins] 0] getBBox]] x1 y1 x2 y2
    lassign [box_of [$::block getDieArea]] dx1 dy1 dx2 dy2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set distances [list west [expr {$x - $dx1}] east [expr {$dx2 - $x}] south [expr {$y - $dy1}] north [expr {$dy2 - $y}]]
    set best [lindex $distances 0]
    set nearest [lindex $distances 1]
    foreach {side distance} $distances { if {$distance < $nearest} { set best $side; set nearest $distance } }
    return [list $best $x $y]
}

set sides {desc_* west verd_* east seq_* north * south}
set wrong {}
set layers_used {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    lassign [side_of $term] side x y
    foreach {pattern wanted} $sides { if {[string match $pattern $name]} break }
    if {$side ne $wanted} { lappend wrong "$name $side" }
    foreach pin [$term getBPins] { foreach box [$pin getBoxes] { dict set layers_used [[$box getTechLayer] getName] 1 } }
    if {[regexp {^desc_(?:valid|ready)\[(\d+)\]$} $name -> lane]} { dict lappend lane_y $lane $y }
    if {[regexp {^verd_} $name]} { lappend verdict_y $y }
}
verdict [expr {[llength $wrong] == 0}] "pin sides" "[llength $wrong] misplaced [lrange $wrong 0 5]"

set order_ok 1
set previous -1
foreach lane [lsort -integer [dict keys $lane_y]] {
    set y [tcl::mathfunc::min {*}[dict get $lane_y $lane]]
    if {$y <= $previous} { set order_ok 0 }
    set previous $y
}
verdict $order_ok "lane order" "descriptor pins of [dict size $lane_y] lanes rise from lane 0 at the south"
set low [tcl::mathfunc::min {*}$verdict_y]
set high [tcl::mathfunc::max {*}$verdict_y]
verdict [expr {$low > $core_y + ($core_top - $core_y) / 4 && $high < $core_top - ($core_top - $core_y) / 4}] \
    "verdict pins" [format "y %.0f to %.0f um, middle half of the east edge" $low $high]

# signal layers
set signal_ok [regexp {^Metal([1-5])-Metal([1-5])$} $signal_layers]
set above [lmap layer [concat [dict keys $layers_used] [dict keys $wire_layers]] { expr {[regexp {^(Metal[1-5]|Via[1-4])$} $layer] ? [continue] : $layer} }]
verdict [expr {$signal_ok && [llength $above] == 0}] "signal layers" "routing $signal_layers, pins on [lsort [dict keys $layers_used]], [dict size $wire_layers] wire layers, above Metal5: [expr {[llength $above] ? $above : {none}}]"

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict [expr {[llength $loose] == 0}] "supply pins" "[llength $loose] unconnected [lrange $loose 0 4]"

# scan chains, traced from scan_in through buffers, and the gate with scan_en
# at the end, to scan_out
set flops [lmap inst [$block getInsts] { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain [lmap inst [$block getInsts] { expr {[string match sg13g2_df* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
# the net that a net copies through buffers and inverter pairs, or "" if
# inverted
proc copied_from {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} { break }
        if {[string match sg13g2_inv* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    expr {$inverted ? "" : $net}
}
set scan_enable [[$block findBTerm scan_en] getNet]
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[string match sg13g2_and2* $master] && $pin eq "A" && [copied_from [[$inst findITerm B] getNet]] eq $::scan_enable} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
            }
        }
    }
    foreach term [$net getBTerms] { if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] } }
    return $found
}
set lengths {}
set seen {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { lappend broken "scan_in\[$chain\] unconnected"; continue }
    set net [$term getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { lappend broken "chain $chain after $length flops: [llength $loads] scan loads"; break }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends on $what" }
            break
        }
        if {[dict exists $seen [$what getName]]} { lappend broken "chain $chain meets [$what getName] again"; break }
        dict set seen [$what getName] 1
        incr length
        set net [[$what findITerm Q] getNet]
    }
    lappend lengths $length
}
set missed [expr {[llength $flops] - [dict size $seen]}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict [expr {[llength $broken] == 0 && $missed == 0 && [llength $plain] == 0 && $spread >= 0 && $spread <= 2}] "scan chains" \
    "[llength $lengths] chains of [join $lengths { }] flops, $missed scan flops off the chains, [llength $plain] flops without scan, [lrange $broken 0 3]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
