lassign $argv top netlist report_dir sdc_file
set sources [lrange $argv 4 end]

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# slow corner, cells first for the units
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# wires of the process instead of the wire load model
read_lef -tech $stdcell/lef/sg13g2_tech.lef

# plain flops only, because the scan swap needs a twin for every register
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, for the rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize
report_results

file mkdir $report_dir
write_netlist -flat $netlist
report_cell_usage > $report_dir/cell_usage.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/checks.rpt
