source flow/settings.tcl

# A copy of a routed database with metal fill in it, to see whether the
# extraction that the flow and sign-off use reads fill from the DEF, and what
# fill does to the wires' capacitance. The fill is drawn by the layout tool's
# density fill with the platform's fill rules (Metal1 to TopMetal2), or, with
# FILL_RECTS, taken from the rectangles that scripts/fill_rects.py lists from
# a GDS that the kit's fill script has filled. The database itself is not
# changed.
#   FILL_STAGE  stage to copy (final or eco/roundN)
#   FILL_RECTS  optional: file of "LAYER XMIN YMIN XMAX YMAX" lines (DEF units)
#   FILL_OUT    build folder of the copy; the DEF is written at the same stage
#   FILL_AS     fill (the default): the shapes stay fill; vss: the same shapes
#               are drawn as special wiring of VSS instead, grounded metal
#               that the extraction can be seen to read, as a contrast
set stage $::env(FILL_STAGE)
set out $::env(FILL_OUT)
set rules $platform/fill.json
set as [expr {[info exists ::env(FILL_AS)] ? $::env(FILL_AS) : "fill"}]
if {$as ni {fill vss}} { error "FILL_AS is fill or vss, not $as" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_root/$stage/$design.def
set block [ord::get_db_block]

set before [llength [$block getFills]]
if {$before != 0} { error "the database already holds $before fill shapes" }
if {[info exists ::env(FILL_RECTS)]} {
    set tech [ord::get_db_tech]
    set channel [open $::env(FILL_RECTS)]
    set read 0
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 5} { error "unreadable line in $::env(FILL_RECTS): $line" }
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "no layer $name in the technology" }
        odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
        incr read
    }
    close $channel
    puts "fill: $read shapes read from $::env(FILL_RECTS)"
} else {
    density_fill -rules $rules
}

# count and area of the fill by layer
set count [dict create]
set area [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr count $layer
    set box_area [expr {double([$rect dx]) * [$rect dy] / 1e6}]
    dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0.0) + $box_area}]
}
if {[dict size $count] == 0} { error "density fill drew nothing" }
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / 1e6}]
foreach layer [lsort [dict keys $count]] {
    puts [format "fill: %-10s %8d shapes, %12.0f um2, %5.2f%% of the die" $layer [dict get $count $layer] \
        [dict get $area $layer] [expr {100.0 * [dict get $area $layer] / $die_area}]]
}

if {$as eq "vss"} {
    set vss [$block findNet VSS]
    if {$vss eq "NULL"} { error "no net VSS" }
    set swire [odb::dbSWire_create $vss ROUTED]
    set moved 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        odb::dbFill_destroy $fill
        incr moved
    }
    puts "fill: $moved shapes drawn as special wiring of VSS instead"
}

file mkdir $out/$stage
write_def $out/$stage/$design.def
puts "fill: [llength [$block getFills]] fill shapes written to $out/$stage/$design.def"
