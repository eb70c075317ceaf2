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

write_def $::env(CASE_OUT)
