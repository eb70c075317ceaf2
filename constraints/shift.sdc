source /opt/signoff/sdc.tcl

set clk_period 40.0

# shift clock
# The CSR gate is held open in test mode, so every register shifts on clk and no
# csr_clk is defined.
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# shift mode
# The tester holds test mode and the shift enable high for the whole shift, which
# opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan chains
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports
set other_in [get_ports {desc_valid* desc_data* seq_req_valid seq_req_stream* tick csr_phase s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set other_out [get_ports {desc_ready* seq_req_ready seq_rsp_* verd_* s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] $other_in
set_input_delay {*}$outside -min 0.0 $other_in
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] $other_out
set_output_delay {*}$outside -min 0.0 $other_out

# resets
# The tester holds both resets inactive while shifting. They stay asynchronous
# inputs with the budget of the other inputs, bounded by the whole period in
# place of the setup check, and hold has no meaning on them.
set resets [get_ports {rst_n csr_rst_n}]
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] $resets
set_input_delay {*}$outside -min 0.0 $resets
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
