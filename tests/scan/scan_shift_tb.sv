`timescale 1ns/1ps

// LANES comes from the package bench_design, which scripts/scan_shift.py
// writes from the width of desc_ready in the netlist under test.
module scan_shift_tb;
    import bench_design::LANES;

    localparam PERIOD = 40.0;
    localparam DEPTH = 8192;

    reg clk = 1'b0;
    reg csr_phase = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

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

    reg [47:0] vectors [0:DEPTH-1];
    reg [1023:0] vector_file;
    integer cycles;
    integer cycle;
    integer chain;
    integer mismatches;
    reg [15:0] expected;
    reg [15:0] mask;

    // shift mode, resets held off
    frer dut (
        .clk(clk),
        .rst_n(1'b1),
        .csr_rst_n(1'b1),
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
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // Each line holds scan_in, the expected scan_out and the bits to compare.
    // scan_out is read and scan_in changes at the falling edge.
    initial begin
        if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("scan shift: no vectors given");
            $finish;
        end
        if (cycles > DEPTH) begin
            $display("scan shift: %0d cycles exceed the bench's %0d", cycles, DEPTH);
            $finish;
        end
        $readmemh(vector_file, vectors);
        mismatches = 0;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            expected = vectors[cycle][31:16];
            mask = vectors[cycle][15:0];
            for (chain = 0; chain < 16; chain = chain + 1) begin
                if (mask[chain] && scan_out[chain] !== expected[chain]) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 10) begin
                        $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected[chain]);
                    end
                end
            end
            scan_in = vectors[cycle][47:32];
            csr_phase = ~csr_phase;
        end

        $display("scan shift: %0d cycles, %0d mismatches", cycles, mismatches);
        $finish;
    end

endmodule
