# Input port buffers. buffer_ports gives each input port one buffer, which
# sign-off's electrical check asks for. A later repair may take such a buffer
# out (in release 1.1's first build, a repair of the placement stage left
# csr_rst_n driving its synchronizer directly). Each stage records the input
# ports that drive exactly one buffer, and after its repairs gives those that
# lost it a buffer again.

proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 0 }
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return 0 }
    string match {sg13g2_buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]
}

proc record_port_buffers {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [port_buffered $bterm]} { lappend names [$bterm getName] }
    }
    set ::buffered_ports $names
    puts "ports: [llength $names] input ports drive one buffer"
}

proc mend_port_buffers {} {
    set block [ord::get_db_block]
    set mended 0
    foreach name $::buffered_ports {
        set bterm [$block findBTerm $name]
        if {[port_buffered $bterm]} continue
        set net [[$bterm getNet] getName]
        insert_buffer -buffer_cell sg13g2_buf_1 -net $net -buffer_name port_buffer -net_name port_buffer
        incr mended
    }
    puts "ports: $mended port buffers put back"
    foreach name $::buffered_ports {
        if {![port_buffered [$block findBTerm $name]]} { error "input port $name drives no single buffer" }
    }
    return $mended
}

# after detailed routing nothing is mended, only checked
proc check_port_buffers {} {
    set block [ord::get_db_block]
    set lost [lmap name $::buffered_ports { expr {[port_buffered [$block findBTerm $name]] ? [continue] : $name} }]
    puts "ports: [llength $lost] input ports lost their buffer after routing"
    if {[llength $lost] > 0} { error "input ports without their buffer: $lost" }
}
