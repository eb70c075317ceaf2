`timescale 1ns/1ps

// LANES comes from the package bench_design, which scripts/reset_x.py writes
// from the width of desc_ready in the design under test.
module reset_x_tb;
    import bench_design::LANES;

    localparam PERIOD = 6.4;
    localparam CORE_RESET_CYCLES = 4;
    localparam CSR_RESET_CYCLES = 8;
    localparam CHECK_CYCLES = 400;

    reg clk = 1'b0;
    reg rst_n;
    reg csr_rst_n;
    reg csr_phase = 1'b0;

    wire [LANES-1:0] desc_ready;
    wire [LANES-1:0] verd_valid;
    wire [LANES-1:0] verd_discard;
    wire [3*LANES-1:0] verd_reason;
    wire [5*LANES-1:0] verd_port;
    wire [LANES-1:0] verd_tag;
    wire seq_req_ready;
    wire seq_rsp_valid;
    wire [7:0] seq_rsp_stream;
    wire [15:0] seq_rsp_number;
    wire s_axi_awready;
    wire s_axi_wready;
    wire s_axi_bvalid;
    wire [1:0] s_axi_bresp;
    wire s_axi_arready;
    wire s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire irq;
    wire [15:0] scan_out;

    integer cycle;
    integer unknown_bits;
    integer power_up_unknown;

    frer dut (
        .clk(clk),
        .rst_n(rst_n),
        .csr_rst_n(csr_rst_n),
        .csr_phase(csr_phase),
        .desc_valid({LANES{1'b0}}),
        .desc_ready(desc_ready),
        .desc_data({32*LANES{1'b0}}),
        .verd_valid(verd_valid),
        .verd_discard(verd_discard),
        .verd_reason(verd_reason),
        .verd_port(verd_port),
        .verd_tag(verd_tag),
        .seq_req_valid(1'b0),
        .seq_req_ready(seq_req_ready),
        .seq_req_stream(8'd0),
        .seq_rsp_valid(seq_rsp_valid),
        .seq_rsp_stream(seq_rsp_stream),
        .seq_rsp_number(seq_rsp_number),
        .tick(1'b0),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(16'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(1'b0),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(16'd0),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(1'b0),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .irq(irq),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    always @(posedge clk) begin
        csr_phase <= ~csr_phase;
    end

    task check_output(input [8*16-1:0] name, input integer width, input [LANES-1:0] value);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    unknown_bits = unknown_bits + 1;
                    if (unknown_bits <= 10) begin
                        $display("unknown %0s[%0d] = %b in cycle %0d after reset",
                                 name, bit_index, value[bit_index], cycle);
                    end
                end
            end
        end
    endtask

    // Both resets start asserted from the unknown power-up value and are
    // released at falling edges after their minimum lengths.
    initial begin
        unknown_bits = 0;
        #(PERIOD / 4);
        power_up_unknown = $isunknown({desc_ready, verd_valid, seq_req_ready, seq_rsp_valid, s_axi_awready,
                                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq});
        rst_n = 1'b0;
        csr_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CSR_RESET_CYCLES - CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        csr_rst_n = 1'b1;

        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #(PERIOD / 4);
            check_output("desc_ready", LANES, desc_ready);
            check_output("verd_valid", LANES, verd_valid);
            check_output("seq_req_ready", 1, seq_req_ready);
            check_output("seq_rsp_valid", 1, seq_rsp_valid);
            check_output("s_axi_awready", 1, s_axi_awready);
            check_output("s_axi_wready", 1, s_axi_wready);
            check_output("s_axi_arready", 1, s_axi_arready);
            check_output("s_axi_bvalid", 1, s_axi_bvalid);
            check_output("s_axi_rvalid", 1, s_axi_rvalid);
            check_output("irq", 1, irq);
        end

        $display("reset x: %0d lanes, %0d cycles, %0d unknown output bits, unknown at power-up %0d",
                 LANES, cycle, unknown_bits, power_up_unknown);
        $finish;
    end

endmodule
