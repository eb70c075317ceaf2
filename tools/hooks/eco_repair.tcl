repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -skip_buffering -skip_gate_cloning -few_cells
if {[worst_slack -max -scene slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -few_cells
}
repair_timing -hold -hold_margin 0.03 -hold_missed_only -skip_pin_swap
