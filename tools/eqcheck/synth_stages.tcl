# the flow's synthesis script as it stands, with the inner stages kept for
# eqcheck and the thread count of the verification runs
lassign $argv stages_dir threads
set argv [lrange $argv 2 end]

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::stages_dir {*}$args
}

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count $::threads
}

source tools/synth.tcl
