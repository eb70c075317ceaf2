`timescale 1ns/1ps

module top_smoke_tb;

    localparam integer LANES = 12;
    localparam real PERIOD = 6.4;

    integer checks = 0;
    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("FAIL at %0t: %s", $time, message);
        end
    endtask

    task automatic expect_equal(input string what, input [31:0] seen, input [31:0] wanted);
        begin
            checks = checks + 1;
            if (seen !== wanted) begin
                fail($sformatf("%s: saw 0x%08x, expected 0x%08x", what, seen, wanted));
            end
        end
    endtask

    // clock, chip CSR clock divider, resets

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg csr_rst_n = 1'b0;
    reg csr_phase = 1'b0;
    integer cycle = 0;

    always #(PERIOD / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        #0.2;
        csr_phase = ~csr_phase;
    end

    // design

    reg  [LANES-1:0]    desc_valid = '0;
    wire [LANES-1:0]    desc_ready;
    reg  [32*LANES-1:0] desc_data = '0;
    wire [LANES-1:0]    verd_valid;
    wire [LANES-1:0]    verd_discard;
    wire [3*LANES-1:0]  verd_reason;
    wire [5*LANES-1:0]  verd_port;
    wire [LANES-1:0]    verd_tag;
    reg                 seq_req_valid = 1'b0;
    wire                seq_req_ready;
    reg  [7:0]          seq_req_stream = 8'd0;
    wire                seq_rsp_valid;
    wire [7:0]          seq_rsp_stream;
    wire [15:0]         seq_rsp_number;
    reg                 tick = 1'b0;
    reg                 awvalid = 1'b0;
    wire                awready;
    reg  [15:0]         awaddr = 16'd0;
    reg                 wvalid = 1'b0;
    wire                wready;
    reg  [31:0]         wdata = 32'd0;
    reg  [3:0]          wstrb = 4'd0;
    wire                bvalid;
    reg                 bready = 1'b0;
    wire [1:0]          bresp;
    reg                 arvalid = 1'b0;
    wire                arready;
    reg  [15:0]         araddr = 16'd0;
    wire                rvalid;
    reg                 rready = 1'b0;
    wire [31:0]         rdata;
    wire [1:0]          rresp;
    wire                irq;
    wire [15:0]         scan_out;

    frer dut (
        .clk(clk),
        .rst_n(rst_n),
        .csr_rst_n(csr_rst_n),
        .csr_phase(csr_phase),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc_data(desc_data),
        .verd_valid(verd_valid),
        .verd_discard(verd_discard),
        .verd_reason(verd_reason),
        .verd_port(verd_port),
        .verd_tag(verd_tag),
        .seq_req_valid(seq_req_valid),
        .seq_req_ready(seq_req_ready),
        .seq_req_stream(seq_req_stream),
        .seq_rsp_valid(seq_rsp_valid),
        .seq_rsp_stream(seq_rsp_stream),
        .seq_rsp_number(seq_rsp_number),
        .tick(tick),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(awready),
        .s_axi_awaddr(awaddr),
        .s_axi_wvalid(wvalid),
        .s_axi_wready(wready),
        .s_axi_wdata(wdata),
        .s_axi_wstrb(wstrb),
        .s_axi_bvalid(bvalid),
        .s_axi_bready(bready),
        .s_axi_bresp(bresp),
        .s_axi_arvalid(arvalid),
        .s_axi_arready(arready),
        .s_axi_araddr(araddr),
        .s_axi_rvalid(rvalid),
        .s_axi_rready(rready),
        .s_axi_rdata(rdata),
        .s_axi_rresp(rresp),
        .irq(irq),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // no core port accepts in reset or in the three cycles after it
    integer open_edges = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_edges = 0;
        end else if (open_edges < 4) begin
            open_edges = open_edges + 1;
        end
        if (open_edges < 4 && (desc_ready != '0 || seq_req_ready)) begin
            fail("core port ready in reset or within three cycles of the release");
        end
    end

    always @(negedge clk) begin
        if (!rst_n && (verd_valid != '0 || seq_rsp_valid)) begin
            fail("core output valid in reset");
        end
    end

    // recovery model of every stream

    reg  [15:0] m_expected [0:1023];
    reg         m_take_any [0:1023];
    reg  [15:0] m_history [0:1023];
    reg  [27:0] m_passed [0:1023];
    reg  [27:0] m_discarded [0:1023];
    reg  [3:0]  m_age [0:1023];
    integer     m_reason_count [0:7];

    task automatic model_reset;
        begin
            for (int h = 0; h < 1024; h++) begin
                m_expected[h] = 16'd0;
                m_take_any[h] = 1'b1;
                m_history[h] = 16'd0;
                m_passed[h] = 28'd0;
                m_discarded[h] = 28'd0;
                m_age[h] = 4'd0;
            end
            for (int r = 0; r < 8; r++) begin
                m_reason_count[r] = 0;
            end
        end
    endtask

    function automatic [2:0] model_update(input [9:0] handle, input [15:0] sequence_number);
        reg [15:0] distance;
        reg [2:0] reason;
        integer shift;
        begin
            distance = sequence_number - (m_expected[handle] - 16'd1);
            if (m_take_any[handle]) begin
                reason = 3'd4;
                m_history[handle] = 16'd0;
                m_take_any[handle] = 1'b0;
                m_expected[handle] = sequence_number + 16'd1;
            end else if (distance == 16'd1) begin
                reason = 3'd0;
                m_history[handle] = (m_history[handle] << 1) | 16'h0002;
                m_expected[handle] = sequence_number + 16'd1;
            end else if (distance >= 16'd2 && distance <= 16'd15) begin
                reason = 3'd1;
                shift = distance;
                m_history[handle] = (m_history[handle] << shift) | (16'd1 << shift);
                m_expected[handle] = sequence_number + 16'd1;
            end else if (distance == 16'd0) begin
                reason = 3'd6;
            end else if (distance >= 16'hFFF1) begin
                shift = 16'(16'd0 - distance);
                if (((m_history[handle] >> shift) & 16'd1) != 16'd0) begin
                    reason = 3'd7;
                end else begin
                    reason = 3'd2;
                    m_history[handle] = m_history[handle] | (16'd1 << shift);
                end
            end else begin
                reason = 3'd3;
                m_history[handle] = 16'd0;
                m_expected[handle] = sequence_number + 16'd1;
            end
            if (reason >= 3'd6) begin
                m_discarded[handle] = m_discarded[handle] + 28'd1;
            end else begin
                m_passed[handle] = m_passed[handle] + 28'd1;
                m_age[handle] = 4'hF;
            end
            m_reason_count[reason] = m_reason_count[reason] + 1;
            model_update = reason;
        end
    endfunction

    // descriptor drivers and verdict checkers, one per lane

    reg  [31:0] send_queue [0:LANES-1][$];
    reg  [40:0] wanted_queue [0:LANES-1][$];
    integer     verdicts_seen = 0;
    integer     worst_latency = 0;
    integer     uncontended_worst = 0;
    reg         uncontended = 1'b0;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            always @(posedge clk) begin
                reg [31:0] descriptor;
                reg [2:0] reason;
                reg [40:0] wanted;
                if (desc_valid[lane] && desc_ready[lane]) begin
                    descriptor = desc_data[32 * lane +: 32];
                    reason = model_update(descriptor[31:22], descriptor[21:6]);
                    wanted_queue[lane].push_back({cycle[31:0], reason, descriptor[5:0]});
                    void'(send_queue[lane].pop_front());
                end
                if (send_queue[lane].size() != 0 && rst_n) begin
                    desc_valid[lane] <= 1'b1;
                    desc_data[32 * lane +: 32] <= send_queue[lane][0];
                end else begin
                    desc_valid[lane] <= 1'b0;
                end
                if (verd_valid[lane]) begin
                    if (wanted_queue[lane].size() == 0) begin
                        fail($sformatf("lane %0d: verdict without a descriptor", lane));
                    end else begin
                        wanted = wanted_queue[lane].pop_front();
                        checks = checks + 1;
                        verdicts_seen = verdicts_seen + 1;
                        if (verd_reason[3 * lane +: 3] !== wanted[8:6]
                            || verd_discard[lane] !== (wanted[8:6] >= 3'd6)
                            || verd_port[5 * lane +: 5] !== wanted[5:1]
                            || verd_tag[lane] !== wanted[0]) begin
                            fail($sformatf("lane %0d: verdict reason %0d port %0d tag %0d, expected reason %0d port %0d tag %0d",
                                           lane, verd_reason[3 * lane +: 3], verd_port[5 * lane +: 5], verd_tag[lane],
                                           wanted[8:6], wanted[5:1], wanted[0]));
                        end
                        if (cycle - wanted[40:9] > worst_latency) begin
                            worst_latency = cycle - wanted[40:9];
                        end
                        if (uncontended && cycle - wanted[40:9] > uncontended_worst) begin
                            uncontended_worst = cycle - wanted[40:9];
                        end
                    end
                end
            end
        end
    endgenerate

    function automatic [31:0] descriptor_of(input [9:0] handle, input [15:0] sequence_number, input [4:0] port, input tag);
        begin
            descriptor_of = {handle, sequence_number, port, tag};
        end
    endfunction

    task automatic drain(input integer limit);
        integer waited;
        integer pending;
        begin
            waited = 0;
            forever begin
                @(posedge clk);
                pending = 0;
                for (int l = 0; l < LANES; l++) begin
                    pending = pending + send_queue[l].size() + wanted_queue[l].size();
                end
                if (pending == 0) begin
                    break;
                end
                waited = waited + 1;
                if (waited > limit) begin
                    fail("verdicts still outstanding");
                    break;
                end
            end
            repeat (4) @(posedge clk);
        end
    endtask

    // AXI4-Lite master on the chip's CSR clock; outputs change only on
    // master edges, so the value half a clk cycle ahead is the one at the edge

    reg s_awready;
    reg s_wready;
    reg s_arready;
    reg s_bvalid;
    reg [1:0] s_bresp;
    reg s_rvalid;
    reg [1:0] s_rresp;
    reg [31:0] s_rdata;

    task automatic mtick;
        begin
            @(negedge clk);
            while (csr_phase !== 1'b1) begin
                @(negedge clk);
            end
            s_awready = awready;
            s_wready = wready;
            s_arready = arready;
            s_bvalid = bvalid;
            s_bresp = bresp;
            s_rvalid = rvalid;
            s_rresp = rresp;
            s_rdata = rdata;
            @(posedge clk);
            #0.5;
        end
    endtask

    task automatic axi_write(input [15:0] addr, input [31:0] data, output reg [1:0] resp);
        reg aw_done;
        reg w_done;
        integer t;
        begin
            mtick;
            awvalid = 1'b1;
            awaddr = addr;
            wvalid = 1'b1;
            wdata = data;
            wstrb = 4'hF;
            aw_done = 1'b0;
            w_done = 1'b0;
            t = 0;
            while (!(aw_done && w_done)) begin
                mtick;
                if (awvalid && s_awready) begin
                    aw_done = 1'b1;
                    awvalid = 1'b0;
                end
                if (wvalid && s_wready) begin
                    w_done = 1'b1;
                    wvalid = 1'b0;
                end
                t = t + 1;
                if (t > 600) begin
                    fail("write not taken");
                    return;
                end
            end
            bready = 1'b1;
            t = 0;
            do begin
                mtick;
                t = t + 1;
            end while (!s_bvalid && t < 300);
            bready = 1'b0;
            resp = s_bresp;
            if (!s_bvalid) begin
                fail("no write response");
            end
        end
    endtask

    task automatic axi_read(input [15:0] addr, output reg [31:0] data, output reg [1:0] resp);
        integer t;
        begin
            mtick;
            arvalid = 1'b1;
            araddr = addr;
            t = 0;
            do begin
                mtick;
                t = t + 1;
            end while (!s_arready && t < 600);
            arvalid = 1'b0;
            rready = 1'b1;
            t = 0;
            do begin
                mtick;
                t = t + 1;
            end while (!s_rvalid && t < 300);
            rready = 1'b0;
            data = s_rdata;
            resp = s_rresp;
            if (!s_rvalid) begin
                fail("no read response");
            end
        end
    endtask

    task automatic check_stream(input [9:0] handle, input [1:0] op);
        reg [1:0] resp;
        reg [31:0] word;
        reg [31:0] history;
        begin
            axi_write(16'h0040, {18'd0, op, 2'd0, handle}, resp);
            expect_equal("stream command response", {30'd0, resp}, 32'd0);
            history = {17'd0, m_history[handle][15:1]};
            axi_read(16'h0044, word, resp);
            expect_equal($sformatf("STREAM_WORD0 of 0x%03x", handle), word,
                         {m_expected[handle], m_take_any[handle], history[14:0]});
            axi_read(16'h0048, word, resp);
            expect_equal($sformatf("STREAM_WORD1 of 0x%03x", handle), word,
                         {m_age[handle], m_passed[handle]});
            axi_read(16'h004C, word, resp);
            expect_equal($sformatf("STREAM_WORD2 of 0x%03x", handle), word, {4'd0, m_discarded[handle]});
            if (op == 2'd1) begin
                m_passed[handle] = 28'd0;
                m_discarded[handle] = 28'd0;
            end
        end
    endtask

    // sequence generator requests and responses

    reg [7:0] seq_wanted_stream [$];
    reg [15:0] seq_wanted_number [$];
    integer seq_issue_cycle [$];
    reg [15:0] m_seq_number [0:255];

    always @(posedge clk) begin
        if (seq_req_valid && seq_req_ready) begin
            seq_wanted_stream.push_back(seq_req_stream);
            seq_wanted_number.push_back(m_seq_number[seq_req_stream]);
            seq_issue_cycle.push_back(cycle);
            m_seq_number[seq_req_stream] = m_seq_number[seq_req_stream] + 16'd1;
        end
        if (seq_rsp_valid) begin
            checks = checks + 1;
            if (seq_wanted_stream.size() == 0) begin
                fail("sequence response without a request");
            end else begin
                if (seq_rsp_stream !== seq_wanted_stream[0] || seq_rsp_number !== seq_wanted_number[0]
                    || cycle - seq_issue_cycle[0] != 4) begin
                    fail($sformatf("sequence response stream %0d number %0d after %0d cycles, expected %0d %0d after 4",
                                   seq_rsp_stream, seq_rsp_number, cycle - seq_issue_cycle[0],
                                   seq_wanted_stream[0], seq_wanted_number[0]));
                end
                void'(seq_wanted_stream.pop_front());
                void'(seq_wanted_number.pop_front());
                void'(seq_issue_cycle.pop_front());
            end
        end
    end

    task automatic sequence_requests(input [7:0] streams [4]);
        integer sent;
        begin
            sent = 0;
            @(posedge clk);
            while (sent < 4) begin
                seq_req_valid <= 1'b1;
                seq_req_stream <= streams[sent];
                @(posedge clk);
                if (seq_req_ready) begin
                    sent = sent + 1;
                end
            end
            seq_req_valid <= 1'b0;
            repeat (8) @(posedge clk);
        end
    endtask

    // scenario

    reg [7:0] streams [4];

    initial begin : main
        reg [31:0] data;
        reg [1:0] resp;
        integer tries;
        integer seq_list [$];

        $timeformat(-9, 1, " ns", 1);
        model_reset();
        for (int s = 0; s < 256; s++) begin
            m_seq_number[s] = 16'd0;
        end
        repeat (10) @(posedge clk);
        #1;
        rst_n = 1'b1;
        csr_rst_n = 1'b1;

        // initialization over AXI
        axi_read(16'h0000, data, resp);
        expect_equal("ID", data, 32'h46524552);
        tries = 0;
        data = 32'd0;
        while (!data[0] && tries < 200) begin
            axi_read(16'h0014, data, resp);
            tries = tries + 1;
        end
        expect_equal("STATUS.INIT_DONE", {31'd0, data[0]}, 32'd1);
        $display("initialization done after %0d cycles", cycle);

        // one stream on lane 0, one descriptor at a time
        uncontended = 1'b1;
        seq_list = '{0, 1, 2, 2, 5, 3, 3, 4, 1, 40, 41, 20, 41, 42, 58, 43};
        foreach (seq_list[i]) begin
            send_queue[0].push_back(descriptor_of(10'h004, 16'(seq_list[i]), 5'(i), i[0]));
            drain(40);
            repeat (3) @(posedge clk);
        end
        uncontended = 1'b0;
        expect_equal("uncontended latency within 9 cycles", {31'd0, uncontended_worst <= 9}, 32'd1);
        $display("uncontended verdict latency %0d cycles", uncontended_worst);

        // several lanes at once, two of them on one bank
        for (int i = 0; i < 40; i++) begin
            send_queue[1].push_back(descriptor_of(10'h011, 16'(1000 + i), 5'd3, 1'b0));
            send_queue[5].push_back(descriptor_of(10'h122, 16'(i / 2), 5'd17, 1'b1));
            send_queue[11].push_back(descriptor_of(10'h3F3, 16'(65530 + 3 * i), 5'd31, i[0]));
            send_queue[7].push_back(descriptor_of(10'h0C1 + 10'(4 * (i % 3)), 16'(i), 5'd9, 1'b0));
        end
        drain(400);
        expect_equal("all verdicts returned", verdicts_seen, 16 + 160);

        // sequence numbers
        streams = '{8'd7, 8'd7, 8'd9, 8'd7};
        sequence_requests(streams);
        expect_equal("sequence responses outstanding", seq_wanted_stream.size(), 0);

        // stream state and counters over AXI
        check_stream(10'h004, 2'd1);
        check_stream(10'h004, 2'd0);
        check_stream(10'h122, 2'd1);
        check_stream(10'h3F3, 2'd0);
        for (int r = 0; r < 8; r++) begin
            axi_read(16'h0020 + 16'(4 * r), data, resp);
            expect_equal($sformatf("REASON_COUNT[%0d]", r), data, m_reason_count[r]);
        end

        $display("worst verdict latency %0d cycles", worst_latency);
        $display("top_smoke_tb: %0d checks, %0d failed", checks, errors);
        if (errors != 0) begin
            $fatal(1, "top_smoke_tb failed");
        end
        $finish;
    end

    initial begin : watchdog
        #(PERIOD * 40000);
        $fatal(1, "top_smoke_tb watchdog expired");
    end

endmodule
