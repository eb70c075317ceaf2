source flow/settings.tcl
set_thread_count 4

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# true if the net is fed from the clock port through buffers alone
proc on_register_tree {net} {
    while {$net ne $::clock_net} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# a leaf of the register tree, away from the clock gates
set leaf ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[on_register_tree $net]} {
        set leaf $net
        break
    }
}
if {$leaf eq ""} { error "no leaf net of the register tree found" }

# every macro clock pin but the last moved onto that leaf, the last left open
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {A_CLK B_CLK} { lappend macro_pins [$inst findITerm $name] }
    }
}
foreach iterm $macro_pins { $iterm disconnect }
foreach iterm [lrange $macro_pins 0 end-1] { $iterm connect $leaf }
puts "clock_groups_fault: [expr {[llength $macro_pins] - 1}] macro clock pins on [$leaf getName], [[[lindex $macro_pins end] getInst] getName] open"

write_db $::env(CASE_OUT)
