lassign $argv stages_dir threads
set argv [lrange $argv 2 end]

# The flow's script runs unchanged, so that its netlist is the flow's. Only
# synthesize gains -stages for eqcheck, and the thread count is capped.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::stages_dir {*}$args
}

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count $::threads
}

source tools/synth.tcl
