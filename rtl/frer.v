module frer #(
    parameter LANES = 15
) (
    input                  clk,
    input                  rst_n,
    input                  csr_rst_n,
    input                  csr_phase,

    input  [LANES-1:0]     desc_valid,
    output [LANES-1:0]     desc_ready,
    input  [32*LANES-1:0]  desc_data,

    output [LANES-1:0]     verd_valid,
    output [LANES-1:0]     verd_discard,
    output [3*LANES-1:0]   verd_reason,
    output [5*LANES-1:0]   verd_port,
    output [LANES-1:0]     verd_tag,

    input                  seq_req_valid,
    output                 seq_req_ready,
    input  [7:0]           seq_req_stream,
    output                 seq_rsp_valid,
    output [7:0]           seq_rsp_stream,
    output [15:0]          seq_rsp_number,

    input                  tick,

    input                  s_axi_awvalid,
    output                 s_axi_awready,
    input  [15:0]          s_axi_awaddr,
    input                  s_axi_wvalid,
    output                 s_axi_wready,
    input  [31:0]          s_axi_wdata,
    input  [3:0]           s_axi_wstrb,
    output                 s_axi_bvalid,
    input                  s_axi_bready,
    output [1:0]           s_axi_bresp,
    input                  s_axi_arvalid,
    output                 s_axi_arready,
    input  [15:0]          s_axi_araddr,
    output                 s_axi_rvalid,
    input                  s_axi_rready,
    output [31:0]          s_axi_rdata,
    output [1:0]           s_axi_rresp,
    output                 irq,

    input                  test_mode,
    input                  scan_en,
    input  [15:0]          scan_in,
    output [15:0]          scan_out
);

    wire                   core_rst_n;
    wire                   core_rst_sync_n;
    wire                   csr_clk;
    wire                   csr_rst_async_n;
    wire                   csr_rst_sync_n;

    wire [4*LANES-1:0]     lane_offer_valid;
    wire [148*LANES-1:0]   lane_offer_data;
    wire [4*LANES-1:0]     lane_grant;
    wire [LANES-1:0]       slot_release;

    wire [3:0]             op_valid;
    wire [11:0]            op_kind;
    wire [31:0]            op_row;
    wire [63:0]            op_seq;
    wire [15:0]            op_lane;
    wire [19:0]            op_tag;
    wire [19:0]            op_port;
    wire [3:0]             op_ttype;

    wire [3:0]             bank_req_valid;
    wire [3:0]             bank_req_urgent;
    wire [11:0]            bank_req_kind;
    wire [31:0]            bank_req_row;
    wire [3:0]             bank_req_grant;

    wire [3:0]             cmd_valid;
    wire [1:0]             cmd_op;
    wire [7:0]             cmd_row;
    wire [3:0]             cmd_done;
    wire [383:0]           cmd_rdata;
    wire [3:0]             cfg_timeout;
    wire [27:0]            cfg_latent_threshold;
    wire [3:0]             init_done;
    wire [3:0]             sweep_busy;
    wire [3:0]             latent_event;
    wire [3:0]             tick_overrun;

    wire [3:0]             vd_valid;
    wire [15:0]            vd_lane;
    wire [19:0]            vd_tag;
    wire [3:0]             vd_discard;
    wire [11:0]            vd_reason;
    wire [19:0]            vd_port;
    wire [3:0]             vd_ttype;

    wire                   seq_cmd_valid;
    wire                   seq_cmd_write;
    wire [7:0]             seq_cmd_stream;
    wire [15:0]            seq_cmd_wdata;
    wire                   seq_cmd_done;
    wire [15:0]            seq_cmd_rdata;
    wire                   seq_init_done;

    // chains are stitched after synthesis
    assign scan_out = 16'd0;

    // clocks and resets
    frer_rstsync u_core_reset (
        .clk(clk),
        .rst_pin_n(rst_n),
        .test_mode(test_mode),
        .rst_async_n(core_rst_n),
        .rst_sync_n(core_rst_sync_n)
    );

    frer_clkgen u_clkgen (
        .clk(clk),
        .csr_phase(csr_phase),
        .test_mode(test_mode),
        .csr_clk(csr_clk)
    );

    frer_rstsync u_csr_reset (
        .clk(csr_clk),
        .rst_pin_n(csr_rst_n),
        .test_mode(test_mode),
        .rst_async_n(csr_rst_async_n),
        .rst_sync_n(csr_rst_sync_n)
    );

    // lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            frer_lane u_lane (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .desc_valid(desc_valid[lane]),
                .desc_ready(desc_ready[lane]),
                .desc_data(desc_data[32 * lane +: 32]),
                .offer_valid(lane_offer_valid[4 * lane +: 4]),
                .offer_data(lane_offer_data[148 * lane +: 148]),
                .grant(lane_grant[4 * lane +: 4]),
                .slot_release(slot_release[lane])
            );
        end
    endgenerate

    frer_xbar #(
        .LANES(LANES)
    ) u_xbar (
        .clk(clk),
        .rst_n(core_rst_n),
        .lane_offer_valid(lane_offer_valid),
        .lane_offer_data(lane_offer_data),
        .lane_grant(lane_grant),
        .bank_req_valid(bank_req_valid),
        .bank_req_urgent(bank_req_urgent),
        .bank_req_kind(bank_req_kind),
        .bank_req_row(bank_req_row),
        .bank_req_grant(bank_req_grant),
        .op_valid(op_valid),
        .op_kind(op_kind),
        .op_row(op_row),
        .op_seq(op_seq),
        .op_lane(op_lane),
        .op_tag(op_tag),
        .op_port(op_port),
        .op_ttype(op_ttype)
    );

    // banks
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            frer_bank #(
                .BANK(bank)
            ) u_bank (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .op_valid(op_valid[bank]),
                .op_kind(op_kind[3 * bank +: 3]),
                .op_row(op_row[8 * bank +: 8]),
                .op_seq(op_seq[16 * bank +: 16]),
                .op_lane(op_lane[4 * bank +: 4]),
                .op_tag(op_tag[5 * bank +: 5]),
                .op_port(op_port[5 * bank +: 5]),
                .op_ttype(op_ttype[bank]),
                .req_valid(bank_req_valid[bank]),
                .req_urgent(bank_req_urgent[bank]),
                .req_kind(bank_req_kind[3 * bank +: 3]),
                .req_row(bank_req_row[8 * bank +: 8]),
                .req_grant(bank_req_grant[bank]),
                .cmd_valid(cmd_valid[bank]),
                .cmd_op(cmd_op),
                .cmd_row(cmd_row),
                .cmd_done(cmd_done[bank]),
                .cmd_rdata(cmd_rdata[96 * bank +: 96]),
                .tick(tick),
                .cfg_timeout(cfg_timeout),
                .cfg_latent_threshold(cfg_latent_threshold),
                .init_done(init_done[bank]),
                .sweep_busy(sweep_busy[bank]),
                .latent_event(latent_event[bank]),
                .tick_overrun(tick_overrun[bank]),
                .vd_valid(vd_valid[bank]),
                .vd_lane(vd_lane[4 * bank +: 4]),
                .vd_tag(vd_tag[5 * bank +: 5]),
                .vd_discard(vd_discard[bank]),
                .vd_reason(vd_reason[3 * bank +: 3]),
                .vd_port(vd_port[5 * bank +: 5]),
                .vd_ttype(vd_ttype[bank])
            );
        end
    endgenerate

    frer_verdict #(
        .LANES(LANES)
    ) u_verdict (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .vd_valid(vd_valid),
        .vd_lane(vd_lane),
        .vd_tag(vd_tag),
        .vd_discard(vd_discard),
        .vd_reason(vd_reason),
        .vd_port(vd_port),
        .vd_ttype(vd_ttype),
        .verd_valid(verd_valid),
        .verd_discard(verd_discard),
        .verd_reason(verd_reason),
        .verd_port(verd_port),
        .verd_tag(verd_tag),
        .slot_release(slot_release)
    );

    frer_seqgen u_seqgen (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .seq_req_valid(seq_req_valid),
        .seq_req_ready(seq_req_ready),
        .seq_req_stream(seq_req_stream),
        .seq_rsp_valid(seq_rsp_valid),
        .seq_rsp_stream(seq_rsp_stream),
        .seq_rsp_number(seq_rsp_number),
        .seq_cmd_valid(seq_cmd_valid),
        .seq_cmd_write(seq_cmd_write),
        .seq_cmd_stream(seq_cmd_stream),
        .seq_cmd_wdata(seq_cmd_wdata),
        .seq_cmd_done(seq_cmd_done),
        .seq_cmd_rdata(seq_cmd_rdata),
        .seq_init_done(seq_init_done)
    );

    frer_csr u_csr (
        .clk(clk),
        .rst_sync_n(core_rst_sync_n),
        .csr_clk(csr_clk),
        .csr_rst_async_n(csr_rst_async_n),
        .csr_rst_sync_n(csr_rst_sync_n),
        .scan_en(scan_en),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .irq(irq),
        .cmd_valid(cmd_valid),
        .cmd_op(cmd_op),
        .cmd_row(cmd_row),
        .cmd_done(cmd_done),
        .cmd_rdata(cmd_rdata),
        .init_done(init_done),
        .sweep_busy(sweep_busy),
        .latent_event(latent_event),
        .tick_overrun(tick_overrun),
        .vd_valid(vd_valid),
        .vd_reason(vd_reason),
        .cfg_timeout(cfg_timeout),
        .cfg_latent_threshold(cfg_latent_threshold),
        .seq_cmd_valid(seq_cmd_valid),
        .seq_cmd_write(seq_cmd_write),
        .seq_cmd_stream(seq_cmd_stream),
        .seq_cmd_wdata(seq_cmd_wdata),
        .seq_cmd_done(seq_cmd_done),
        .seq_cmd_rdata(seq_cmd_rdata),
        .seq_init_done(seq_init_done)
    );

endmodule
