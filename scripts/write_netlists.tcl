source flow/settings.tcl
set_thread_count $::env(VERIFY_THREADS)
load_stage $::env(NETLIST_STAGE)

write_verilog $::env(NETLIST_FULL)

# The equivalence copy loses the scan outputs, which the RTL ties low. The
# chains stay, since the flops' scan pins are held off by scan_en.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(NETLIST_NO_SCAN)
puts "netlists: [llength [$block getInsts]] instances"
