source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one bank macro turned upside down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# one register moved into the middle of the keep-out
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$core xMin] + round(($keepout_x + $keepout_size / 2) * $dbu)}] \
                          [expr {[$core yMin] + round(($keepout_y + $keepout_size / 2) * $dbu)}]
        break
    }
}

# one row laid across the keep-out
set row [lindex [$block getRows] 0]
odb::dbRow_create $block keepout_row [$row getSite] [$core xMin] \
    [expr {[$core yMin] + round(($keepout_y + $keepout_size / 2) * $dbu)}] R0 HORIZONTAL [expr {round($core_width / $site_width)}] [$row getSpacing]

# the VSS straps taken off the sequence generator's macro
set macro [$block findInst u_seqgen.u_numbers.u_macro]
set box [$macro getBBox]
foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]} { odb::dbSBox_destroy $wire }
    }
}

# one chain link moved behind an inverter pair
foreach inst [lreverse [$block getInsts]] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm SCD]
    set source [$input getNet]
    if {$source ne "NULL" && [llength [$source getBTerms]] == 0} break
}
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
$input disconnect
set previous $source
foreach step {1 2} {
    set cell [odb::dbInst_create $block $inverter scan_fault_inverter$step]
    set net [odb::dbNet_create $block scan_fault_net$step]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set previous $net
}
$input connect $previous

write_def $::env(CASE_OUT)
