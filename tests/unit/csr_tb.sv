`timescale 1ns/1ps

module csr_tb;

    localparam real PERIOD = 6.4;
    localparam [31:0] ID_VALUE = 32'h46524552;
    localparam integer INIT_CYCLES = 40;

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
                fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, wanted));
            end
        end
    endtask

    // clock, chip CSR clock divider and resets

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg csr_rst_n = 1'b0;
    reg test_mode = 1'b0;
    reg csr_phase = 1'b0;
    reg phase_skip = 1'b0;
    integer phase_steady = 0;

    always #(PERIOD / 2.0) clk = ~clk;

    // csr_phase is high in every clk cycle that ends on a master edge;
    // a skipped toggle moves the master edges by one clk cycle
    always @(posedge clk) begin
        #0.2;
        if (phase_skip) begin
            phase_skip = 1'b0;
            phase_steady = 0;
        end else begin
            csr_phase = ~csr_phase;
            if (phase_steady < 8) begin
                phase_steady = phase_steady + 1;
            end
        end
    end

    // design

    wire        csr_clk;
    wire        core_rst_async_n;
    wire        core_rst_sync_n;
    wire        csr_rst_async_n;
    wire        csr_rst_sync_n;

    reg         awvalid = 1'b0;
    reg  [15:0] awaddr = 16'd0;
    reg         wvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         bready = 1'b0;
    reg         arvalid = 1'b0;
    reg  [15:0] araddr = 16'd0;
    reg         rready = 1'b0;
    wire        awready;
    wire        wready;
    wire        bvalid;
    wire [1:0]  bresp;
    wire        arready;
    wire        rvalid;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        irq;

    wire [3:0]   cmd_valid;
    wire [1:0]   cmd_op;
    wire [7:0]   cmd_row;
    reg  [3:0]   cmd_done;
    reg  [383:0] cmd_rdata;
    reg  [3:0]   init_done;
    reg  [3:0]   sweep_busy;
    reg  [3:0]   sweep_pattern = 4'd0;
    reg  [3:0]   latent_event;
    reg  [3:0]   tick_overrun;
    reg  [3:0]   vd_valid;
    reg  [11:0]  vd_reason;
    wire [3:0]   cfg_timeout;
    wire [27:0]  cfg_latent_threshold;
    wire         seq_cmd_valid;
    wire         seq_cmd_write;
    wire [7:0]   seq_cmd_stream;
    wire [15:0]  seq_cmd_wdata;
    reg          seq_cmd_done;
    reg  [15:0]  seq_cmd_rdata;
    reg          seq_init_done;

    frer_clkgen u_clkgen (
        .clk(clk),
        .csr_phase(csr_phase),
        .test_mode(test_mode),
        .csr_clk(csr_clk)
    );

    frer_rstsync u_core_reset (
        .clk(clk),
        .rst_pin_n(rst_n),
        .test_mode(test_mode),
        .rst_async_n(core_rst_async_n),
        .rst_sync_n(core_rst_sync_n)
    );

    frer_rstsync u_csr_reset (
        .clk(csr_clk),
        .rst_pin_n(csr_rst_n),
        .test_mode(test_mode),
        .rst_async_n(csr_rst_async_n),
        .rst_sync_n(csr_rst_sync_n)
    );

    frer_csr dut (
        .clk(clk),
        .rst_sync_n(core_rst_sync_n),
        .csr_clk(csr_clk),
        .csr_rst_async_n(csr_rst_async_n),
        .csr_rst_sync_n(csr_rst_sync_n),
        .scan_en(1'b0),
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

    // stand-in banks

    integer      init_timer;
    integer      bank_timer [0:3];
    integer      bank_commands [0:3];
    reg  [1:0]   bank_op [0:3];
    reg  [7:0]   bank_row [0:3];
    reg  [27:0]  stream_count [0:1023];
    reg          stream_flag [0:1023];
    reg          slow_commands = 1'b0;

    function automatic [95:0] stream_words(input [9:0] handle);
        reg [27:0] count;
        begin
            count = stream_count[handle];
            stream_words = {3'b000, stream_flag[handle], ~count,
                            4'h9, count,
                            handle, 6'h15, count[15:0]};
        end
    endfunction

    initial begin
        for (int i = 0; i < 1024; i++) begin
            stream_count[i] = 28'(i * 7 + 3);
            stream_flag[i] = 1'b0;
        end
        for (int b = 0; b < 4; b++) begin
            bank_commands[b] = 0;
        end
    end

    always @(posedge clk or negedge core_rst_async_n) begin
        if (!core_rst_async_n) begin
            init_done <= 4'd0;
            init_timer <= 0;
            cmd_done <= 4'd0;
            for (int b = 0; b < 4; b++) begin
                bank_timer[b] <= -1;
            end
        end else begin
            if (init_timer == INIT_CYCLES) begin
                init_done <= 4'hF;
            end else begin
                init_timer <= init_timer + 1;
            end
            cmd_done <= 4'd0;
            for (int b = 0; b < 4; b++) begin
                if (bank_timer[b] < 0) begin
                    // cmd_valid is still high in the cycle of cmd_done
                    if (cmd_valid[b] && init_done[b] && !cmd_done[b]) begin
                        bank_op[b] <= cmd_op;
                        bank_row[b] <= cmd_row;
                        bank_timer[b] <= slow_commands ? 60 : 1 + $urandom_range(0, 9);
                    end
                end else if (bank_timer[b] == 0) begin
                    cmd_done[b] <= 1'b1;
                    cmd_rdata[96 * b +: 96] <= stream_words({bank_row[b], 2'(b)});
                    bank_commands[b] <= bank_commands[b] + 1;
                    if (bank_op[b] == 2'd1) begin
                        stream_count[{bank_row[b], 2'(b)}] <= 28'd0;
                    end
                    if (bank_op[b] == 2'd2) begin
                        stream_flag[{bank_row[b], 2'(b)}] <= 1'b1;
                    end
                    bank_timer[b] <= -1;
                end else begin
                    bank_timer[b] <= bank_timer[b] - 1;
                    if (!cmd_valid[b]) begin
                        fail($sformatf("bank %0d: cmd_valid fell before cmd_done", b));
                    end
                    if (cmd_op !== bank_op[b] || cmd_row !== bank_row[b]) begin
                        fail($sformatf("bank %0d: command changed while it ran", b));
                    end
                end
            end
            if ((cmd_valid & (cmd_valid - 4'd1)) != 4'd0) begin
                fail("more than one bank commanded");
            end
        end
    end

    // stand-in sequence generator

    integer      seq_timer;
    integer      seq_commands = 0;
    reg  [15:0]  seq_numbers [0:255];
    reg          seq_was_write;
    reg  [7:0]   seq_stream_taken;
    reg  [15:0]  seq_wdata_taken;

    always @(posedge clk or negedge core_rst_async_n) begin
        if (!core_rst_async_n) begin
            seq_init_done <= 1'b0;
            seq_cmd_done <= 1'b0;
            seq_timer <= -1;
            for (int i = 0; i < 256; i++) begin
                seq_numbers[i] <= 16'd0;
            end
        end else begin
            if (init_timer == INIT_CYCLES - 5) begin
                seq_init_done <= 1'b1;
            end
            seq_cmd_done <= 1'b0;
            if (seq_timer < 0) begin
                if (seq_cmd_valid && seq_init_done && !seq_cmd_done) begin
                    seq_was_write <= seq_cmd_write;
                    seq_stream_taken <= seq_cmd_stream;
                    seq_wdata_taken <= seq_cmd_wdata;
                    seq_timer <= $urandom_range(0, 4);
                end
            end else if (seq_timer == 0) begin
                seq_cmd_done <= 1'b1;
                seq_cmd_rdata <= seq_numbers[seq_stream_taken];
                if (seq_was_write) begin
                    seq_numbers[seq_stream_taken] <= seq_wdata_taken;
                end
                seq_commands <= seq_commands + 1;
                seq_timer <= -1;
            end else begin
                seq_timer <= seq_timer - 1;
            end
        end
    end

    // verdict and event traffic, with the model counts

    reg          traffic_on = 1'b0;
    reg          events_on = 1'b0;
    reg  [31:0]  m_reason [0:7];
    reg  [31:0]  m_latent_events;
    reg  [31:0]  m_tick_overruns;
    reg  [1:0]   m_irq_status;
    reg  [3:0]   m_timeout;
    reg  [27:0]  m_threshold;
    reg  [1:0]   m_irq_enable;
    reg  [15:0]  m_seq_data;
    reg  [95:0]  m_words;

    task automatic model_core_reset;
        begin
            for (int r = 0; r < 8; r++) begin
                m_reason[r] = 32'd0;
            end
            m_latent_events = 32'd0;
            m_tick_overruns = 32'd0;
            m_irq_status = 2'b00;
            m_timeout = 4'hF;
            m_threshold = 28'h10;
            m_irq_enable = 2'b00;
            m_seq_data = 16'd0;
            m_words = 96'd0;
        end
    endtask

    always @(posedge clk or negedge core_rst_async_n) begin
        if (!core_rst_async_n) begin
            vd_valid <= 4'd0;
            vd_reason <= 12'd0;
            latent_event <= 4'd0;
            tick_overrun <= 4'd0;
            sweep_busy <= 4'd0;
        end else begin
            reg [3:0] valid;
            reg [11:0] reason;
            reg [3:0] latent;
            reg [3:0] overrun;
            reg [9:0] bumped;
            valid = traffic_on ? 4'($urandom) : 4'd0;
            reason = 12'($urandom);
            latent = 4'd0;
            overrun = 4'd0;
            if (events_on) begin
                for (int b = 0; b < 4; b++) begin
                    latent[b] = ($urandom_range(0, 15) == 0);
                    overrun[b] = ($urandom_range(0, 31) == 0);
                end
            end
            for (int b = 0; b < 4; b++) begin
                if (valid[b]) begin
                    m_reason[reason[3 * b +: 3]] = m_reason[reason[3 * b +: 3]] + 1;
                    if ($urandom_range(0, 3) == 0) begin
                        bumped = 10'($urandom);
                        stream_count[bumped] = stream_count[bumped] + 1;
                    end
                end
                if (latent[b]) begin
                    m_latent_events = m_latent_events + 1;
                end
            end
            if (overrun != 4'd0) begin
                m_tick_overruns = m_tick_overruns + 1;
            end
            m_irq_status = m_irq_status | {overrun != 4'd0, latent != 4'd0};
            vd_valid <= valid;
            vd_reason <= reason;
            latent_event <= latent;
            tick_overrun <= overrun;
            sweep_busy <= sweep_pattern;
        end
    end

    // AXI4-Lite master on the chip's CSR clock

    reg          s_awready;
    reg          s_wready;
    reg          s_arready;
    reg          s_bvalid;
    reg  [1:0]   s_bresp;
    reg          s_rvalid;
    reg  [1:0]   s_rresp;
    reg  [31:0]  s_rdata;
    reg          s_irq;
    reg          csr_abort = 1'b0;
    realtime     response_time;
    realtime     first_take_time;

    // outputs change only on master edges, so the value half a clk cycle
    // ahead is the value at the edge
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
            s_irq = irq;
            @(posedge clk);
            #0.5;
        end
    endtask

    task automatic axi_write(input [15:0] addr, input [31:0] data, input [3:0] strb,
                             input integer aw_delay, input integer w_delay, input integer b_delay,
                             output reg [1:0] resp, output reg completed);
        integer t;
        reg aw_done;
        reg w_done;
        reg seen;
        begin
            aw_done = 1'b0;
            w_done = 1'b0;
            completed = 1'b0;
            resp = 2'bxx;
            t = 0;
            while (!(aw_done && w_done)) begin
                if (!aw_done && t >= aw_delay) begin
                    awvalid = 1'b1;
                    awaddr = addr;
                end
                if (!w_done && t >= w_delay) begin
                    wvalid = 1'b1;
                    wdata = data;
                    wstrb = strb;
                end
                mtick;
                if (csr_abort) begin
                    awvalid = 1'b0;
                    wvalid = 1'b0;
                    return;
                end
                if (!aw_done && !w_done && ((awvalid && s_awready) || (wvalid && s_wready))) begin
                    first_take_time = $realtime;
                end
                if (awvalid && s_awready) begin
                    aw_done = 1'b1;
                    awvalid = 1'b0;
                    awaddr = 16'($urandom);
                end
                if (wvalid && s_wready) begin
                    w_done = 1'b1;
                    wvalid = 1'b0;
                    wdata = $urandom;
                    wstrb = 4'($urandom);
                end
                t = t + 1;
                if (t > 1000) begin
                    fail("write address or data never taken");
                    awvalid = 1'b0;
                    wvalid = 1'b0;
                    return;
                end
            end
            t = 0;
            seen = 1'b0;
            forever begin
                bready = (t >= b_delay);
                mtick;
                if (csr_abort) begin
                    bready = 1'b0;
                    return;
                end
                if (seen && !s_bvalid) begin
                    fail("BVALID fell before BREADY");
                end
                if (s_bvalid && !seen) begin
                    seen = 1'b1;
                    response_time = $realtime;
                end
                if (bready && s_bvalid) begin
                    resp = s_bresp;
                    completed = 1'b1;
                    bready = 1'b0;
                    return;
                end
                t = t + 1;
                if (!seen && t > 300) begin
                    fail("no write response within 300 csr_clk cycles");
                    bready = 1'b0;
                    return;
                end
            end
        end
    endtask

    task automatic axi_read(input [15:0] addr, input integer ar_delay, input integer r_delay,
                            output reg [31:0] data, output reg [1:0] resp, output reg completed);
        integer t;
        reg seen;
        reg [31:0] first_data;
        begin
            completed = 1'b0;
            resp = 2'bxx;
            data = 32'hxxxxxxxx;
            t = 0;
            forever begin
                if (t >= ar_delay) begin
                    arvalid = 1'b1;
                    araddr = addr;
                end
                mtick;
                if (csr_abort) begin
                    arvalid = 1'b0;
                    return;
                end
                if (arvalid && s_arready) begin
                    first_take_time = $realtime;
                    arvalid = 1'b0;
                    araddr = 16'($urandom);
                    break;
                end
                t = t + 1;
                if (t > 1000) begin
                    fail("read address never taken");
                    arvalid = 1'b0;
                    return;
                end
            end
            t = 0;
            seen = 1'b0;
            first_data = 32'd0;
            forever begin
                rready = (t >= r_delay);
                mtick;
                if (csr_abort) begin
                    rready = 1'b0;
                    return;
                end
                if (seen && (!s_rvalid || s_rdata !== first_data)) begin
                    fail("read response changed before RREADY");
                end
                if (s_rvalid && !seen) begin
                    seen = 1'b1;
                    first_data = s_rdata;
                    response_time = $realtime;
                end
                if (rready && s_rvalid) begin
                    data = s_rdata;
                    resp = s_rresp;
                    completed = 1'b1;
                    rready = 1'b0;
                    return;
                end
                t = t + 1;
                if (!seen && t > 300) begin
                    fail("no read response within 300 csr_clk cycles");
                    rready = 1'b0;
                    return;
                end
            end
        end
    endtask

    // register model

    function automatic [31:0] model_value(input [4:0] index);
        begin
            case (index)
                5'd0: model_value = ID_VALUE;
                5'd1: model_value = {28'd0, m_timeout};
                5'd2: model_value = {4'd0, m_threshold};
                5'd3: model_value = {30'd0, m_irq_status};
                5'd4: model_value = {30'd0, m_irq_enable};
                5'd5: model_value = {30'd0, sweep_busy != 4'd0, (init_done == 4'hF) & seq_init_done};
                5'd6: model_value = m_latent_events;
                5'd7: model_value = m_tick_overruns;
                5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15: model_value = m_reason[index[2:0]];
                5'd17: model_value = m_words[31:0];
                5'd18: model_value = m_words[63:32];
                5'd19: model_value = m_words[95:64];
                5'd21: model_value = {16'd0, m_seq_data};
                default: model_value = 32'd0;
            endcase
        end
    endfunction

    function automatic [31:0] merge(input [31:0] old, input [31:0] data, input [3:0] strb);
        begin
            merge = old;
            for (int i = 0; i < 4; i++) begin
                if (strb[i]) begin
                    merge[8 * i +: 8] = data[8 * i +: 8];
                end
            end
        end
    endfunction

    task automatic model_write(input [4:0] index, input [31:0] data, input [3:0] strb);
        reg [31:0] value;
        begin
            case (index)
                5'd1: begin
                    value = merge({28'd0, m_timeout}, data, strb);
                    m_timeout = value[3:0];
                end
                5'd2: begin
                    value = merge({4'd0, m_threshold}, data, strb);
                    m_threshold = value[27:0];
                end
                5'd3: begin
                    if (strb[0]) begin
                        m_irq_status = m_irq_status & ~data[1:0];
                    end
                end
                5'd4: begin
                    value = merge({30'd0, m_irq_enable}, data, strb);
                    m_irq_enable = value[1:0];
                end
                5'd21: begin
                    value = merge({16'd0, m_seq_data}, data, strb);
                    m_seq_data = value[15:0];
                end
                default: begin
                end
            endcase
        end
    endtask

    function automatic bit mapped(input [15:0] addr);
        begin
            mapped = (addr[15:7] == 9'd0) && (addr[6:2] <= 5'd21);
        end
    endfunction

    task automatic write_reg(input [15:0] addr, input [31:0] data, input [3:0] strb);
        reg [1:0] resp;
        reg completed;
        begin
            axi_write(addr, data, strb, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 2), resp, completed);
            checks = checks + 1;
            if (!completed) begin
                fail($sformatf("write of 0x%04x did not complete", addr));
            end else if (!mapped(addr)) begin
                if (resp !== 2'b10) begin
                    fail($sformatf("write of unmapped 0x%04x gave response %0d", addr, resp));
                end
            end else if (resp !== 2'b00) begin
                fail($sformatf("write of 0x%04x gave response %0d", addr, resp));
            end else begin
                model_write(addr[6:2], data, strb);
            end
        end
    endtask

    task automatic check_reg(input [15:0] addr);
        reg [31:0] data;
        reg [1:0] resp;
        reg completed;
        begin
            axi_read(addr, $urandom_range(0, 3), $urandom_range(0, 2), data, resp, completed);
            checks = checks + 1;
            if (!completed) begin
                fail($sformatf("read of 0x%04x did not complete", addr));
            end else if (!mapped(addr)) begin
                if (resp !== 2'b10 || data !== 32'd0) begin
                    fail($sformatf("read of unmapped 0x%04x gave response %0d data 0x%08x", addr, resp, data));
                end
            end else if (resp !== 2'b00) begin
                fail($sformatf("read of 0x%04x gave response %0d", addr, resp));
            end else begin
                expect_equal($sformatf("register 0x%04x", addr), data, model_value(addr[6:2]));
            end
        end
    endtask

    task automatic check_all;
        begin
            for (int i = 0; i < 22; i++) begin
                check_reg(16'(4 * i) | 16'($urandom_range(0, 3)));
            end
        end
    endtask

    task automatic wait_clk(input integer cycles);
        begin
            repeat (cycles) @(posedge clk);
            #1;
        end
    endtask

    task automatic wait_init;
        reg [31:0] data;
        reg [1:0] resp;
        reg completed;
        integer tries;
        begin
            tries = 0;
            data = 32'd0;
            while (!data[0]) begin
                axi_read(16'h0014, 0, 0, data, resp, completed);
                tries = tries + 1;
                if (tries > 100) begin
                    fail("STATUS.INIT_DONE never set");
                    return;
                end
            end
        end
    endtask

    // monitors

    integer csr_open_edges = 0;

    always @(negedge clk) begin
        if (!csr_rst_n && (awready || wready || arready || bvalid || rvalid || irq)) begin
            fail("CSR port active in CSR reset");
        end
        if (csr_phase === 1'b1) begin
            if (!csr_rst_n) begin
                csr_open_edges = 0;
            end else if (csr_open_edges < 3) begin
                csr_open_edges = csr_open_edges + 1;
                if (awready || wready || arready) begin
                    fail("CSR port ready within three cycles of the reset release");
                end
            end
        end
    end

    reg phase_at_edge;

    always @(posedge clk) begin
        phase_at_edge = csr_phase;
        #0.1;
        if (phase_steady >= 4 && csr_clk !== phase_at_edge) begin
            fail($sformatf("csr_clk %0s a clk edge that %0s a master edge",
                           csr_clk ? "passed" : "missed", phase_at_edge ? "is" : "is not"));
        end
        if (!csr_rst_n && (awready || wready || arready || bvalid || rvalid || irq)) begin
            fail("CSR port active in CSR reset");
        end
    end

    // irq follows IRQ_STATUS & IRQ_ENABLE within two csr_clk cycles
    reg [2:0] irq_history = 3'b000;
    reg       irq_check = 1'b0;

    always @(negedge clk) begin
        if (csr_phase === 1'b1) begin
            irq_history = {irq_history[1:0], |(m_irq_status & m_irq_enable)};
            if (irq_check && csr_rst_n && rst_n && (irq_history == 3'b000 || irq_history == 3'b111)) begin
                checks = checks + 1;
                if (irq !== irq_history[0]) begin
                    fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
                end
            end
        end
    end

    // test steps

    task automatic start_up;
        begin
            rst_n = 1'b0;
            csr_rst_n = 1'b0;
            wait_clk(12);
            csr_rst_n = 1'b1;
            rst_n = 1'b1;
            model_core_reset();
            wait_init();
        end
    endtask

    task automatic register_access;
        reg [15:0] addr;
        begin
            check_all();
            for (int i = 0; i < 40; i++) begin
                addr = 16'(4 * $urandom_range(0, 21)) | 16'($urandom_range(0, 3));
                if (addr[6:2] == 5'd16 || addr[6:2] == 5'd20 || addr[6:2] == 5'd3) begin
                    continue;
                end
                write_reg(addr, $urandom, 4'($urandom));
                check_reg(addr);
            end
            for (int i = 0; i < 12; i++) begin
                addr = 16'($urandom_range(16'h0058, 16'hFFFF));
                write_reg(addr, $urandom, 4'hF);
                check_reg(addr);
            end
            check_all();
        end
    endtask

    task automatic same_cycle_access;
        reg [31:0] value;
        reg [31:0] data;
        reg [1:0] rresp_seen;
        reg [1:0] bresp_seen;
        reg aw_done;
        reg w_done;
        reg ar_done;
        reg b_done;
        reg r_done;
        integer t;
        begin
            for (int round = 0; round < 6; round++) begin
                value = $urandom;
                awvalid = 1'b1;
                awaddr = 16'h0008;
                wvalid = round < 3;
                wdata = value;
                wstrb = 4'hF;
                arvalid = 1'b1;
                araddr = 16'h0008;
                bready = 1'b1;
                rready = 1'b1;
                {aw_done, w_done, ar_done, b_done, r_done} = 5'b00000;
                t = 0;
                while (!(b_done && r_done)) begin
                    mtick;
                    if (awvalid && s_awready) begin
                        aw_done = 1'b1;
                        awvalid = 1'b0;
                    end
                    if (wvalid && s_wready) begin
                        w_done = 1'b1;
                        wvalid = 1'b0;
                    end
                    if (arvalid && s_arready) begin
                        ar_done = 1'b1;
                        arvalid = 1'b0;
                    end
                    if (bready && s_bvalid) begin
                        b_done = 1'b1;
                        bresp_seen = s_bresp;
                        bready = 1'b0;
                    end
                    if (rready && s_rvalid) begin
                        r_done = 1'b1;
                        rresp_seen = s_rresp;
                        data = s_rdata;
                        rready = 1'b0;
                    end
                    // data held back: the read must go ahead alone
                    if (round >= 3 && r_done && !w_done && !wvalid) begin
                        wvalid = 1'b1;
                    end
                    t = t + 1;
                    if (t > 600) begin
                        fail("read and write in one cycle did not finish");
                        break;
                    end
                end
                awvalid = 1'b0;
                wvalid = 1'b0;
                arvalid = 1'b0;
                checks = checks + 1;
                if (bresp_seen !== 2'b00 || rresp_seen !== 2'b00) begin
                    fail("read and write in one cycle gave an error");
                end
                if (round < 3) begin
                    model_write(5'd2, value, 4'hF);
                    expect_equal("read beside a complete write", data, model_value(5'd2));
                end else begin
                    expect_equal("read beside a write without data", data, model_value(5'd2));
                    model_write(5'd2, value, 4'hF);
                end
                check_reg(16'h0008);
            end
        end
    endtask

    task automatic counters_and_irq;
        begin
            write_reg(16'h0010, 32'h3, 4'h1);
            irq_check = 1'b1;
            traffic_on = 1'b1;
            events_on = 1'b1;
            sweep_pattern = 4'b0100;
            wait_clk(600);
            traffic_on = 1'b0;
            events_on = 1'b0;
            wait_clk(6);
            irq_check = 1'b0;
            check_all();
            write_reg(16'h0010, 32'h1, 4'h1);
            wait_clk(8);
            expect_equal("irq with LATENT enabled", {31'd0, irq}, {31'd0, m_irq_status[0]});
            write_reg(16'h000C, 32'h1, 4'h1);
            wait_clk(8);
            expect_equal("irq after LATENT cleared", {31'd0, irq}, 32'd0);
            write_reg(16'h0010, 32'h3, 4'h1);
            wait_clk(8);
            expect_equal("irq with OVERRUN enabled", {31'd0, irq}, {31'd0, m_irq_status[1]});
            write_reg(16'h000C, 32'h3, 4'h0);
            check_reg(16'h000C);
            write_reg(16'h000C, 32'h2, 4'h1);
            check_reg(16'h000C);
            wait_clk(8);
            expect_equal("irq after all cleared", {31'd0, irq}, 32'd0);
            sweep_pattern = 4'b0000;
            traffic_on = 1'b1;
            wait_clk(300);
            traffic_on = 1'b0;
            wait_clk(6);
            check_all();
        end
    endtask

    task automatic stream_command(input [9:0] handle, input [1:0] op);
        integer count_before [0:3];
        reg [95:0] wanted;
        begin
            for (int b = 0; b < 4; b++) begin
                count_before[b] = bank_commands[b];
            end
            wanted = stream_words(handle);
            write_reg(16'h0040, {18'($urandom), op, 2'b00, handle}, 4'hF);
            for (int b = 0; b < 4; b++) begin
                checks = checks + 1;
                if (bank_commands[b] != count_before[b] + (b == handle[1:0] ? 1 : 0)) begin
                    fail($sformatf("stream command %0d on 0x%03x ran %0d times on bank %0d",
                                   op, handle, bank_commands[b] - count_before[b], b));
                end
            end
            checks = checks + 1;
            if (bank_op[handle[1:0]] !== op || bank_row[handle[1:0]] !== handle[9:2]) begin
                fail("stream command reached its bank with another row or command");
            end
            if (op != 2'd2) begin
                m_words = wanted;
            end
            check_reg(16'h0044);
            check_reg(16'h0048);
            check_reg(16'h004C);
        end
    endtask

    task automatic refused_command(input [15:0] addr, input [31:0] data, input [3:0] strb);
        integer count_before;
        integer seq_count_before;
        reg [1:0] resp;
        reg completed;
        begin
            count_before = bank_commands[0] + bank_commands[1] + bank_commands[2] + bank_commands[3];
            seq_count_before = seq_commands;
            axi_write(addr, data, strb, 0, 1, 0, resp, completed);
            wait_clk(30);
            checks = checks + 1;
            if (!completed || resp !== 2'b10) begin
                fail($sformatf("command 0x%08x strobes %b at 0x%04x was not refused", data, strb, addr));
            end
            if (bank_commands[0] + bank_commands[1] + bank_commands[2] + bank_commands[3] != count_before
                || seq_commands != seq_count_before) begin
                fail("a refused command ran");
            end
        end
    endtask

    task automatic commands;
        reg [9:0] handle;
        reg [7:0] stream;
        reg [15:0] number;
        integer seq_count_before;
        begin
            for (int i = 0; i < 24; i++) begin
                handle = 10'($urandom);
                stream_command(handle, 2'(i % 3));
                stream_command(handle, 2'd0);
            end
            refused_command(16'h0040, 32'h3000, 4'hF);
            refused_command(16'h0040, 32'h1000, 4'h7);
            refused_command(16'h0040, 32'h0000, 4'hE);
            refused_command(16'h0050, 32'h10000, 4'hB);
            check_all();
            for (int i = 0; i < 16; i++) begin
                stream = 8'($urandom_range(0, 7));
                number = 16'($urandom);
                seq_count_before = seq_commands;
                write_reg(16'h0054, {16'($urandom), number}, 4'h3);
                write_reg(16'h0050, {15'd0, 1'b1, 8'($urandom), stream}, 4'hF);
                expect_equal("sequence number written", {16'd0, seq_numbers[stream]}, {16'd0, number});
                stream = 8'($urandom_range(0, 7));
                write_reg(16'h0050, {15'd0, 1'b0, 8'($urandom), stream}, 4'hF);
                m_seq_data = seq_numbers[stream];
                check_reg(16'h0054);
                expect_equal("sequence commands run", seq_commands, seq_count_before + 2);
            end
        end
    endtask

    task automatic core_reset_access;
        reg [31:0] data;
        reg [1:0] resp;
        reg completed;
        integer count_before;
        begin
            rst_n = 1'b0;
            model_core_reset();
            wait_clk(6);
            count_before = bank_commands[0] + bank_commands[1] + bank_commands[2] + bank_commands[3];
            for (int i = 0; i < 10; i++) begin
                axi_read(16'(4 * $urandom_range(0, 30)), 0, 0, data, resp, completed);
                checks = checks + 1;
                if (resp !== 2'b10 || data !== 32'd0) begin
                    fail("read in core reset not refused with 0");
                end
                axi_write(16'(4 * $urandom_range(0, 30)), $urandom, 4'hF, 0, 0, 0, resp, completed);
                checks = checks + 1;
                if (resp !== 2'b10) begin
                    fail("write in core reset not refused");
                end
            end
            axi_write(16'h0040, 32'h1004, 4'hF, 0, 0, 0, resp, completed);
            checks = checks + 1;
            if (resp !== 2'b10) begin
                fail("command in core reset not refused");
            end
            rst_n = 1'b1;
            // a command just after the core leaves reset waits for initialization
            wait_clk(2);
            stream_command(10'h2C5, 2'd0);
            check_all();
            checks = checks + 1;
            if (bank_commands[0] + bank_commands[1] + bank_commands[2] + bank_commands[3] != count_before + 1) begin
                fail("a command in core reset ran");
            end
        end
    endtask

    task automatic csr_reset_alone;
        begin
            write_reg(16'h0004, 32'h5, 4'h1);
            write_reg(16'h0008, 32'h0ABCDEF, 4'hF);
            write_reg(16'h0010, 32'h2, 4'h1);
            write_reg(16'h0054, 32'h1234, 4'h3);
            csr_rst_n = 1'b0;
            wait_clk(8);
            expect_equal("cfg_timeout in CSR reset", {28'd0, cfg_timeout}, {28'd0, m_timeout});
            // access presented in the first cycle after the release
            csr_rst_n = 1'b1;
            check_all();
        end
    endtask

    // An access is started, and one reset or both are asserted for their
    // minimum length at every clk cycle around it, from eight cycles before
    // its first handshake.
    task automatic reset_sweep(input integer kind, input integer access);
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg [31:0] data;
        reg [1:0] resp;
        reg completed;
        reg [9:0] handle;
        reg taken_in_reset;
        integer count_before;
        realtime core_fall;
        realtime core_rise;
        begin
            for (int offset = -8; offset < 16; offset++) begin
                old_value = {4'd0, m_threshold};
                new_value = {4'd0, 28'($urandom)};
                handle = 10'($urandom);
                count_before = bank_commands[handle[1:0]];
                slow_commands = (offset % 2 != 0);
                core_fall = 0;
                core_rise = 0;
                completed = 1'b0;
                first_take_time = 0;
                data = 32'd0;
                fork
                    begin
                        if (offset < 0) begin
                            wait_clk(-offset);
                        end
                        case (access)
                            0: axi_write(16'h0008, new_value, 4'hF, (offset + 8) % 3, ((offset + 8) / 3) % 3, 0, resp, completed);
                            1: axi_write(16'h0040, {18'd0, 2'd1, 2'd0, handle}, 4'hF, 0, (offset + 8) % 2, 0, resp, completed);
                            default: axi_read(16'h0008, (offset + 8) % 2, 0, data, resp, completed);
                        endcase
                    end
                    begin
                        mtick;
                        if (offset > 0) begin
                            wait_clk(offset);
                        end
                        if (kind != 1) begin
                            csr_abort = 1'b1;
                            csr_rst_n = 1'b0;
                        end
                        if (kind != 0) begin
                            rst_n = 1'b0;
                            core_fall = $realtime;
                        end
                        if (kind == 1) begin
                            wait_clk(4);
                        end else begin
                            wait_clk(8);
                        end
                        csr_rst_n = 1'b1;
                        rst_n = 1'b1;
                        core_rise = $realtime;
                    end
                join
                csr_abort = 1'b0;
                slow_commands = 1'b0;

                // The CSR domain sees each edge of rst_n two clk edges late.
                // An access answered after the fall and taken before the
                // release has ended is refused, and one taken later is served.
                if (kind != 0) begin
                    taken_in_reset = first_take_time < core_rise + 2 * PERIOD;
                    model_core_reset();
                    if (completed && response_time > core_fall + 4.5 * PERIOD) begin
                        checks = checks + 1;
                        if (taken_in_reset && (resp !== 2'b10 || data !== 32'd0)) begin
                            fail($sformatf("access at offset %0d answered after a core reset without SLVERR", offset));
                        end
                        if (!taken_in_reset && resp !== 2'b00) begin
                            fail($sformatf("access at offset %0d taken after a core reset refused", offset));
                        end
                        if (!taken_in_reset && access == 0) begin
                            m_threshold = new_value[27:0];
                        end
                        if (!taken_in_reset && access == 2 && data !== 32'h10) begin
                            fail($sformatf("read at offset %0d after a core reset gave 0x%08x", offset, data));
                        end
                    end
                    wait_init();
                end

                case (access)
                    0: begin
                        if (kind == 0) begin
                            axi_read(16'h0008, 0, 0, data, resp, completed);
                            checks = checks + 1;
                            if (data !== old_value && data !== new_value) begin
                                fail($sformatf("CSR reset at offset %0d left LATENT_THRESHOLD 0x%08x", offset, data));
                            end
                            m_threshold = data[27:0];
                        end
                    end
                    1: begin
                        // a read while an abandoned command may still run
                        check_reg(16'h0004);
                        wait_clk(80);
                        checks = checks + 1;
                        if (bank_commands[handle[1:0]] > count_before + 1) begin
                            fail($sformatf("reset at offset %0d ran a command twice", offset));
                        end
                        if (kind == 0 && completed && bank_commands[handle[1:0]] != count_before + 1) begin
                            fail($sformatf("command at offset %0d answered but not run", offset));
                        end
                    end
                    default: begin
                    end
                endcase
                check_reg(16'h0004);
                stream_command(10'($urandom), 2'd0);
                check_all();
            end
        end
    endtask

    task automatic change_parity;
        begin
            rst_n = 1'b0;
            csr_rst_n = 1'b0;
            wait_clk(3);
            phase_skip = 1'b1;
            wait_clk(12);
            rst_n = 1'b1;
            csr_rst_n = 1'b1;
            model_core_reset();
            wait_init();
        end
    endtask

    initial begin : main
        $timeformat(-9, 1, " ns", 1);
        model_core_reset();
        for (int parity = 0; parity < 2; parity++) begin
            if (parity == 0) begin
                start_up();
            end else begin
                change_parity();
            end
            register_access();
            same_cycle_access();
            counters_and_irq();
            irq_check = 1'b0;
            commands();
            core_reset_access();
            csr_reset_alone();
            for (int kind = 0; kind < 3; kind++) begin
                for (int access = 0; access < 3; access++) begin
                    reset_sweep(kind, access);
                end
            end
        end
        $display("csr_tb: %0d checks, %0d failed", checks, errors);
        if (errors != 0) begin
            $fatal(1, "csr_tb failed");
        end
        $finish;
    end

    initial begin : watchdog
        #(PERIOD * 400000);
        $fatal(1, "csr_tb watchdog expired");
    end

endmodule
