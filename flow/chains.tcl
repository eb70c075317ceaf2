# Timing repair treats a scan input as one more load of its predecessor's Q
# net. It moves it behind inverter pairs of the rebuilt fanout tree, which keep
# the logic but leave the chain with inverters in it. Each scan flop and each
# chain's output gate carries the name of its predecessor from the stitch
# (scan_previous), so every link that no longer reaches it through buffers
# alone is joined to the predecessor's own net again.

proc buffered_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

proc chain_net {name} {
    set block [ord::get_db_block]
    if {[string match scan_in* $name]} { return [[$block findBTerm $name] getNet] }
    return [[[$block findInst $name] findITerm Q] getNet]
}

# a repair cell left without loads goes, with its net
proc drop_if_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        drop_if_unloaded $input
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

proc mend_chains {} {
    set block [ord::get_db_block]
    set links {}
    foreach inst [$block getInsts] {
        set previous [odb::dbStringProperty_find $inst scan_previous]
        if {$previous eq "NULL"} continue
        set pin [$inst findITerm SCD]
        if {$pin eq "NULL"} { set pin [$inst findITerm A] }
        lappend links $pin [$previous getValue]
    }
    if {[llength $links] == 0} { error "no scan links recorded" }

    # Links are all looked at before any is changed, since dropping a
    # repair cell destroys objects that the lists hold.
    set broken {}
    foreach {pin previous} $links {
        set expected [chain_net $previous]
        set old [$pin getNet]
        if {$old eq "NULL" || [buffered_source $old] ne $expected} { lappend broken $pin $expected }
    }
    foreach {pin expected} $broken {
        set old [$pin getNet]
        if {$old ne "NULL"} { $pin disconnect }
        $pin connect $expected
        drop_if_unloaded $old
    }
    puts "scan: mended [expr {[llength $broken] / 2}] of [expr {[llength $links] / 2}] links"
    return [expr {[llength $broken] / 2}]
}
