source /opt/signoff/sdc.tcl

set clk_period 6.4
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# csr clock
# The gate in frer_clkgen passes every other clk pulse whole, so csr_clk rises on
# clk edge 1, falls on edge 2 and rises again on edge 5. Its only arc is CLK to GCLK,
# so the latency is traced through the clock pin and needs no combinational master.
set csr_gate [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *clkgen*] -filter "lib_pin_name == GCLK"]
create_generated_clock -name csr_clk -source [get_ports clk] -edges {1 2 5} $csr_gate

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# functional mode
# Scan and test control stay low in operation, so the test muxes, the reset bypass
# and the clock gates' test enables are held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_in [get_ports {desc_valid* desc_data* seq_req_valid seq_req_stream* tick csr_phase scan_in*}]
set core_out [get_ports {desc_ready* seq_req_ready seq_rsp_* scan_out*}]
set verdict_out [get_ports verd_*]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]

# descriptors, sequence interface, tick and phase
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.40625 * $clk_period}] $core_in
set_input_delay {*}$outside -min 0.0 $core_in
set_output_delay {*}$outside -max [expr {0.40625 * $clk_period}] $core_out
set_output_delay {*}$outside -min 0.0 $core_out

# verdicts
set_output_delay {*}$outside -max [expr {0.50375 * $clk_period}] $verdict_out
set_output_delay {*}$outside -min 0.0 $verdict_out

# axi4-lite and irq
set outside [at_mean_arrival csr_clk]
set_input_delay {*}$outside -max [expr {0.50375 * 2 * $clk_period}] $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set_output_delay {*}$outside -max [expr {0.50375 * 2 * $clk_period}] $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# resets
# Both resets are asserted asynchronously and released through synchronizers on
# their own clock. They carry the budget of the other inputs, the bound replaces
# the setup check with the whole period from the chip's reset tree, and hold has
# no meaning on an asynchronous input.
set resets [get_ports {rst_n csr_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.40625 * $clk_period}] $resets
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $resets
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
