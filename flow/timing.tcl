# slow-corner setup report of the loaded design, by path group
set period [get_property [get_clocks clk] period]
set reports [stage_dir $stage]/reports_[format %g $period]
file mkdir $reports

# Every endpoint must be timed, because an unconstrained one hides a path.
# Input ports that drive nothing (unused AXI address and data bits) are listed
# once they carry a reference pin, and are no endpoints.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[*} $name]} continue
    set term [[ord::get_db_block] findBTerm $name]
    if {$term ne "NULL" && [$term getIoType] eq "INPUT" && [llength [[$term getNet] getITerms]] == 0} continue
    lappend open_ends $name
}
if {[llength $open_ends]} {
    puts $unconstrained
    error "unconstrained endpoints: [lrange $open_ends 0 9]"
}

set summary [open $reports/summary.rpt w]
puts $summary "period [format %.3f $period]"
puts $summary "setup_wns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns [format %.3f [worst_slack -min]]"
puts $summary "hold_tns [format %.3f [total_negative_slack -min]]"
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $reports/endpoints.rpt
report_checks -path_delay max -fields {slew capacitance fanout} > $reports/worst.rpt

proc cells_of {pattern} {
    get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" $pattern
}

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set groups [dict create \
    recovery_loop [list -from [cells_of *bank*result_words*] -to [cells_of *bank*result_words*]] \
    sram_read [list -from $macros] \
    grant_loop [list -from [cells_of *lane*window*] -to [cells_of *lane*window*]] \
    crossbar [list -from [cells_of *lane*window*] -to [cells_of u_xbar*]] \
    inputs [list -from [all_inputs]] \
    outputs [list -to [all_outputs]] \
]
foreach {name selection} $groups {
    if {"" in $selection} {
        puts "timing: no cells for group $name"
        continue
    }
    report_checks -path_delay max {*}$selection -fields {fanout} > $reports/group_$name.rpt
}
