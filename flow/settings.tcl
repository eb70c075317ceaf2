set design frer
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/frer"}]

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off times the cells with the platform's copies of the kit's Liberty,
# which differ from the kit's own in pin capacitance ranges.
set stdcell_lib_dir $platform/lib
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [concat $platform/lef/sg13g2_stdcell.lef [lmap master $macro_masters { string cat $sram/lef/$master.lef }]]
set slow_libs [concat $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib [lmap master $macro_masters { string cat $sram/lib/${master}_slow_1p08V_125C.lib }]]
# the kit has the SRAMs' fast corner at -55 C only
set fast_libs [concat $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib [lmap master $macro_masters { string cat $sram/lib/${master}_fast_1p32V_m55C.lib }]]
set rc_script $platform/setRC.tcl

# floorplan: 60% of the core less the keep-out after the scan swap, 1.4:1
set site CoreSite
set site_width 0.48
set row_height 3.78
set start_utilization 0.60
set aspect_ratio 1.4
set core_margin_x 10.08
set core_margin_y 11.34

# The floorplan stage sizes the core from the synthesized netlist and writes
# the outline here, so that the core follows the cell count. Until then the
# outline is empty.
set outline_file $build_root/floorplan/outline.tcl
set synth_cell_area 0.0
set core_sites 0
set core_rows 0
if {[file exists $outline_file]} { source $outline_file }
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# keep-out for the process monitor and fuse bank
set keepout_size 250.0
set keepout_x [expr {$core_width * 2.0 / 3.0 - $keepout_size / 2}]
set keepout_y [expr {$core_height / 2 - $keepout_size / 2}]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# bank macros by word, as the wrappers are named in each bank
set macro_words {state {[./]u_word0[./]} passed {[./]u_word1[./]} discarded {[./]u_word2[./]}}

# regions, in core coordinates
set bank_gap_west 50.0
set bank_gap_middle 80.0
set bank_gap_east 57.66
set macro_width 702.83
set lanes_width [expr {$core_width - 2 * $macro_width - $bank_gap_west - $bank_gap_middle - $bank_gap_east}]
set macro_channel 60.0
set macro_backs 10.0
set macro_halo 10.0
set sram_grid_halo 2.0

# routing
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 3.0

# power grid
set rail_width 0.44
set strap5_width 1.6
set strap5_pitch 75.6
set strap5_offset 20.79
set top1_width 4.0
set top1_pitch 60.0
set top1_offset 15.0
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# scan
set scan_chains 16
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# placement
set place_density 0.62
set lanes_density_max 0.65
set place_seed 1
# The timing-driven placer repairs twice on its own estimates, at overflows
# of about 0.3 and 0.18, and keeps both. The first, on cells that are still
# heaped, put in most of the 28,901 rebuffer cells of release 1.0. Keeping
# only the second left 4,700 fewer repair buffers and 0.6 mW less, but the
# layout's later repairs then took input port buffers out, which sign-off's
# electrical check fails; keeping neither cut the rebuffers to 11,262 but
# cost 2.3 mW in larger cells. Both repairs stay (runs/repair-buffers.rst).

# clock tree: the kit's fanout limit of 8 binds the leaves
set cts_cluster_size 8
set cts_max_skew 0.15
# Slew aimed at register clock pins at the slow corner. The tree builder's
# own aim (about 0.1 ns, from the library) gave a 17-level tree with 8,172
# cells; sign-off allows 0.15 ns at typical, where slews are smaller than at
# slow, and 0.18 ns at slow gave a 10-level tree of 5,986 cells with 3.5 mW
# less clock power (runs/clock-tree.rst).
set cts_max_slew 0.18
set cts_buffer sg13g2_buf_8
set macro_clock_lead 1.0
set hold_margin 0.1

# Setup repair on the tree and the global routes keeps what routing takes back.
set setup_margin 0.25

# The routed repair reads the layout tool's own nominal extraction, which put
# the worst slow-corner path 0.283 ns ahead of sign-off's reading, with 12%
# more wire capacitance, of the same layout; 0.05 ns more covers the routes of
# the repairs.
set routed_setup_margin 0.33

# routing and fill
# Metal4 keeps its whole capacity, because the lanes' window nets fill it first
# in the columns under the TopMetal1 straps, whose via stacks take half the
# tracks there.
set route_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.0 Metal5 0.1}
set route_setup_floor -0.1
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/IHP_rcx_patterns.rules

# wire capacitance of the extracted corners against the nominal extraction
set corner_capacitance {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

proc stage_dir {stage} {
    set dir $::build_root/$stage
    file mkdir $dir
    return $dir
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    write_db $dir/$::design.odb
    write_def $dir/$::design.def
}

proc load_stage {stage {corners slow}} {
    if {$corners eq "slow"} {
        foreach lib $::slow_libs { read_liberty $lib }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
        }
    }
    read_db $::build_root/$stage/$::design.odb
}

# The platform's RC script gives the estimates a tenth of the technology LEF's
# via resistance and leaves a thousandth of an ohm in the database, where
# extraction reads it. Both take the LEF's cut resistances, as sign-off does.
proc use_kit_via_resistance {} {
    set channel [open $::tech_lef]
    set layer ""
    set cut 0
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr count
        }
    }
    close $channel
    if {$count < 7} { error "found $count cut resistances in $::tech_lef" }
}

# steps that only the layout tool's own commands make
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} { error "FLOW_HOOKS is not set, so the $name step cannot run" }
    set path $::env(FLOW_HOOKS)/$name.tcl
    if {![file exists $path]} { error "no hook $path" }
    uplevel #0 [list source $path]
}

