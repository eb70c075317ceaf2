source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells and macros only, the grid hides them
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 2.0 {*}$options $::env(PICTURE_PNG)
