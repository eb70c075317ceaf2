`timescale 1ns / 1ps

module bank_tb;

    localparam int PERIOD      = 10;
    localparam int INIT_CYCLES = 256;
    localparam int LATENCY     = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // bank ports
    logic        op_valid;
    logic [2:0]  op_kind;
    logic [7:0]  op_row;
    logic [15:0] op_seq;
    logic [3:0]  op_lane;
    logic [4:0]  op_tag;
    logic [4:0]  op_port;
    logic        op_ttype;
    logic        cmd_valid = 1'b0;
    logic [1:0]  cmd_op = 2'd0;
    logic [7:0]  cmd_row = 8'd0;
    logic        tick = 1'b0;
    logic [3:0]  cfg_timeout = 4'd15;
    logic [27:0] cfg_latent_threshold = 28'd16;
    logic [3:0]  timeout_delay [3];
    logic [27:0] threshold_delay [3];

    wire         req_valid;
    wire         req_urgent;
    wire [2:0]   req_kind;
    wire [7:0]   req_row;
    wire         req_grant;
    wire         cmd_done;
    wire [95:0]  cmd_rdata;
    wire         init_done;
    wire         sweep_busy;
    wire         latent_event;
    wire         tick_overrun;
    wire         vd_valid;
    wire [3:0]   vd_lane;
    wire [4:0]   vd_tag;
    wire         vd_discard;
    wire [2:0]   vd_reason;
    wire [4:0]   vd_port;
    wire         vd_ttype;

    frer_bank #(.BANK(0)) dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .op_valid             (op_valid),
        .op_kind              (op_kind),
        .op_row               (op_row),
        .op_seq               (op_seq),
        .op_lane              (op_lane),
        .op_tag               (op_tag),
        .op_port              (op_port),
        .op_ttype             (op_ttype),
        .req_valid            (req_valid),
        .req_urgent           (req_urgent),
        .req_kind             (req_kind),
        .req_row              (req_row),
        .req_grant            (req_grant),
        .cmd_valid            (cmd_valid),
        .cmd_op               (cmd_op),
        .cmd_row              (cmd_row),
        .cmd_done             (cmd_done),
        .cmd_rdata            (cmd_rdata),
        .tick                 (tick),
        .cfg_timeout          (timeout_delay[2]),
        .cfg_latent_threshold (threshold_delay[2]),
        .init_done            (init_done),
        .sweep_busy           (sweep_busy),
        .latent_event         (latent_event),
        .tick_overrun         (tick_overrun),
        .vd_valid             (vd_valid),
        .vd_lane              (vd_lane),
        .vd_tag               (vd_tag),
        .vd_discard           (vd_discard),
        .vd_reason            (vd_reason),
        .vd_port              (vd_port),
        .vd_ttype             (vd_ttype)
    );

    // the model applies the configuration in the address stage, the bank three cycles later
    always @(posedge clk) begin
        timeout_delay[0]   <= cfg_timeout;
        timeout_delay[1]   <= timeout_delay[0];
        timeout_delay[2]   <= timeout_delay[1];
        threshold_delay[0] <= cfg_latent_threshold;
        threshold_delay[1] <= threshold_delay[0];
        threshold_delay[2] <= threshold_delay[1];
    end

    // lane stand-in
    logic        offer_valid = 1'b0;
    logic [7:0]  offer_row = 8'd0;
    logic [15:0] offer_seq = 16'd0;
    logic [3:0]  offer_lane = 4'd0;
    logic [4:0]  offer_tag = 5'd0;
    logic [4:0]  offer_port = 5'd0;
    logic        offer_ttype = 1'b0;
    logic        lane_taken = 1'b0;
    logic        done_seen = 1'b0;

    // crossbar stand-in: urgent bank request, then the lane, then the bank
    wire bank_wins = req_valid & (req_urgent | ~offer_valid);
    wire lane_wins = offer_valid & ~bank_wins;

    assign req_grant = bank_wins;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid   <= 1'b0;
            lane_taken <= 1'b0;
        end else begin
            op_valid   <= bank_wins | lane_wins;
            lane_taken <= lane_wins;
        end
    end

    always @(posedge clk) begin
        done_seen <= cmd_done;
        if (bank_wins) begin
            op_kind  <= req_kind;
            op_row   <= req_row;
            op_seq   <= 16'hxxxx;
            op_lane  <= 4'hx;
            op_tag   <= 5'hxx;
            op_port  <= 5'hxx;
            op_ttype <= 1'bx;
        end else begin
            op_kind  <= 3'd0;
            op_row   <= offer_row;
            op_seq   <= offer_seq;
            op_lane  <= offer_lane;
            op_tag   <= offer_tag;
            op_port  <= offer_port;
            op_ttype <= offer_ttype;
        end
    end

    // reference rows
    logic [15:0] m_exp  [256];
    bit          m_take [256];
    bit   [15:0] m_hist [256];
    logic [3:0]  m_age  [256];
    logic [27:0] m_pass [256];
    logic [27:0] m_disc [256];
    bit          m_flag [256];

    function automatic logic [95:0] model_words(int r);
        return {3'd0, m_flag[r], m_disc[r], m_age[r], m_pass[r], m_exp[r], m_take[r], m_hist[r][15:1]};
    endfunction

    function automatic void model_init();
        for (int r = 0; r < 256; r++) begin
            m_exp[r]  = 16'd0;
            m_take[r] = 1'b1;
            m_hist[r] = 16'd0;
            m_age[r]  = 4'd0;
            m_pass[r] = 28'd0;
            m_disc[r] = 28'd0;
            m_flag[r] = 1'b0;
        end
    endfunction

    function automatic void model_descriptor(int r, logic [15:0] s, output bit discard, output logic [2:0] reason);
        logic signed [15:0] d16;
        int d;
        d16 = s - (m_exp[r] - 16'd1);
        d = int'(d16);
        discard = 1'b0;
        if (m_take[r]) begin
            reason = 3'd4;
            m_exp[r] = s + 16'd1;
            m_hist[r] = 16'd0;
            m_take[r] = 1'b0;
        end else if (d >= 1 && d <= 15) begin
            reason = (d == 1) ? 3'd0 : 3'd1;
            m_hist[r] = m_hist[r] << d;
            m_hist[r][d] = 1'b1;
            m_hist[r][0] = 1'b0;
            m_exp[r] = s + 16'd1;
        end else if (d == 0) begin
            reason = 3'd6;
            discard = 1'b1;
        end else if (d >= -15 && d <= -1) begin
            if (m_hist[r][-d]) begin
                reason = 3'd7;
                discard = 1'b1;
            end else begin
                reason = 3'd2;
                m_hist[r][-d] = 1'b1;
            end
        end else begin
            reason = 3'd3;
            m_exp[r] = s + 16'd1;
            m_hist[r] = 16'd0;
        end
        if (discard) begin
            m_disc[r] = m_disc[r] + 28'd1;
        end else begin
            m_pass[r] = m_pass[r] + 28'd1;
            m_age[r] = cfg_timeout;
        end
    endfunction

    function automatic bit model_visit(int r);
        logic [27:0] apart;
        bit event_out;
        if (m_age[r] != 4'd0) begin
            m_age[r] = m_age[r] - 4'd1;
            if (m_age[r] == 4'd0) begin
                m_take[r] = 1'b1;
                m_hist[r] = 16'd0;
            end
        end
        apart = (m_pass[r] > m_disc[r]) ? m_pass[r] - m_disc[r] : m_disc[r] - m_pass[r];
        event_out = !m_flag[r] && (apart > cfg_latent_threshold);
        if (event_out) begin
            m_flag[r] = 1'b1;
        end
        return event_out;
    endfunction

    // expected outputs, by cycle
    typedef struct {
        bit          vd_valid;
        logic [3:0]  lane;
        logic [4:0]  tag;
        bit          discard;
        logic [2:0]  reason;
        logic [4:0]  port;
        logic        ttype;
        bit          done;
        bit          check_rdata;
        logic [95:0] rdata;
        bit          latent;
    } expect_t;

    expect_t     expected [8];
    int          cycle = 0;
    int          errors = 0;
    int          checks = 0;
    int          reason_seen [8];
    int          latent_seen = 0;
    int          overrun_seen = 0;
    int          visits = 0;
    bit          model_busy = 1'b0;
    int          next_visit = 0;
    int          visit_wait = 0;
    bit          saturated = 1'b0;
    int          urgent_grants = 0;
    bit          tick_last = 1'b0;
    bit          tick_prev = 1'b0;
    bit          overrun_due = 1'b0;

    task automatic fail(string what);
        errors++;
        if (errors <= 20) begin
            $display("bank_tb: cycle %0d: %s", cycle, what);
        end
    endtask

    function automatic expect_t no_output();
        expect_t e;
        e.vd_valid = 1'b0;
        e.lane = 4'd0;
        e.tag = 5'd0;
        e.discard = 1'b0;
        e.reason = 3'd0;
        e.port = 5'd0;
        e.ttype = 1'b0;
        e.done = 1'b0;
        e.check_rdata = 1'b0;
        e.rdata = 96'd0;
        e.latent = 1'b0;
        return e;
    endfunction

    initial begin
        for (int i = 0; i < 8; i++) begin
            expected[i] = no_output();
            reason_seen[i] = 0;
        end
    end

    // checker and reference model, one step per cycle
    always @(posedge clk) begin
        if (rst_n) begin
            expect_t now;
            expect_t next;
            bit initialized;
            bit busy_next;

            // outputs of this cycle
            now = expected[cycle % 8];
            expected[cycle % 8] = no_output();
            checks++;
            if (vd_valid !== now.vd_valid) begin
                fail($sformatf("vd_valid %b, expected %b", vd_valid, now.vd_valid));
            end else if (now.vd_valid) begin
                if ({vd_lane, vd_tag, vd_port, vd_ttype} !== {now.lane, now.tag, now.port, now.ttype}) begin
                    fail("verdict fields differ");
                end
                if (vd_discard !== now.discard || vd_reason !== now.reason) begin
                    fail($sformatf("verdict discard %b reason %0d, expected %b %0d", vd_discard, vd_reason, now.discard, now.reason));
                end
                reason_seen[now.reason]++;
            end
            if (cmd_done !== now.done) begin
                fail($sformatf("cmd_done %b, expected %b", cmd_done, now.done));
            end else if (now.check_rdata && cmd_rdata !== now.rdata) begin
                fail($sformatf("cmd_rdata %h, expected %h", cmd_rdata, now.rdata));
            end
            if (latent_event !== now.latent) begin
                fail($sformatf("latent_event %b, expected %b", latent_event, now.latent));
            end
            latent_seen += int'(latent_event === 1'b1);
            if (init_done !== (cycle >= INIT_CYCLES)) begin
                fail($sformatf("init_done %b", init_done));
            end
            if (req_valid && !req_kind[1] && !req_kind[2] && !model_busy) begin
                fail("sweep visit requested outside a sweep");
            end
            if (cycle < INIT_CYCLES && req_valid) begin
                fail("slot requested during initialization");
            end

            // sweep control
            if (tick_overrun !== overrun_due) begin
                fail($sformatf("tick_overrun %b, expected %b", tick_overrun, overrun_due));
            end
            overrun_seen += int'(tick_overrun === 1'b1);
            if (sweep_busy !== model_busy) begin
                fail($sformatf("sweep_busy %b, expected %b", sweep_busy, model_busy));
            end
            busy_next = model_busy;
            overrun_due = 1'b0;
            if (tick_last && !tick_prev) begin
                if (model_busy || cycle < INIT_CYCLES) begin
                    overrun_due = 1'b1;
                end else begin
                    busy_next = 1'b1;
                    next_visit = 0;
                    visit_wait = 0;
                end
            end
            if (model_busy) begin
                bit visit_taken;
                visit_taken = 1'b0;
                if (req_valid && req_kind == 3'd1) begin
                    if (req_row != 8'(next_visit)) begin
                        fail($sformatf("visit of row %0d, expected %0d", req_row, next_visit));
                    end
                    if (req_urgent !== (visit_wait >= 256)) begin
                        fail($sformatf("visit urgency %b after %0d cycles", req_urgent, visit_wait));
                    end
                    visit_taken = bank_wins;
                end else if (!(req_valid && cmd_valid)) begin
                    fail("no visit requested during a sweep");
                end
                if (visit_taken) begin
                    if (saturated && visit_wait != 256) begin
                        fail($sformatf("visit granted after %0d cycles under load", visit_wait));
                    end
                    urgent_grants += int'(saturated);
                    visit_wait = 0;
                    next_visit++;
                    if (next_visit == 256) begin
                        busy_next = 1'b0;
                    end
                end else if (visit_wait < 256) begin
                    visit_wait++;
                end
            end
            tick_prev = tick_last;
            tick_last = tick;
            model_busy = busy_next;

            // operation in the address stage
            initialized = cycle >= INIT_CYCLES;
            next = no_output();
            if (op_valid) begin
                int r;
                r = int'(op_row);
                case (op_kind)
                    3'd0: begin
                        bit discard;
                        logic [2:0] reason;
                        if (initialized) begin
                            model_descriptor(r, op_seq, discard, reason);
                        end else begin
                            discard = 1'b0;
                            reason = 3'd5;
                        end
                        next.vd_valid = 1'b1;
                        next.lane = op_lane;
                        next.tag = op_tag;
                        next.port = op_port;
                        next.ttype = op_ttype;
                        next.discard = discard;
                        next.reason = reason;
                    end
                    3'd1: begin
                        visits++;
                        next.latent = model_visit(r);
                    end
                    3'd2: begin
                        next.done = 1'b1;
                        next.check_rdata = 1'b1;
                        next.rdata = model_words(r);
                    end
                    3'd3: begin
                        next.done = 1'b1;
                        next.check_rdata = 1'b1;
                        next.rdata = model_words(r);
                        m_pass[r] = 28'd0;
                        m_disc[r] = 28'd0;
                        m_flag[r] = 1'b0;
                    end
                    3'd4: begin
                        next.done = 1'b1;
                        m_take[r] = 1'b1;
                        m_hist[r] = 16'd0;
                    end
                    default: begin
                        fail($sformatf("operation kind %0d", op_kind));
                    end
                endcase
            end
            expected[(cycle + LATENCY) % 8] = next;
            cycle++;
        end
    end

    // stimulus
    int tag_count = 0;

    task automatic send(input int row, input int seq);
        offer_valid = 1'b1;
        offer_row = 8'(row);
        offer_seq = 16'(seq);
        offer_lane = 4'($urandom_range(0, 11));
        offer_tag = 5'(tag_count);
        offer_port = 5'($urandom_range(0, 23));
        offer_ttype = 1'($urandom_range(0, 1));
        tag_count++;
        do @(negedge clk); while (!lane_taken);
        offer_valid = 1'b0;
    endtask

    task automatic idle(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic command(input int op, input int row);
        cmd_valid = 1'b1;
        cmd_op = 2'(op);
        cmd_row = 8'(row);
        do @(negedge clk); while (!done_seen);
        cmd_valid = 1'b0;
    endtask

    task automatic pulse_tick();
        tick = 1'b1;
        @(negedge clk);
        tick = 1'b0;
    endtask

    task automatic wait_sweep();
        @(negedge clk);
        @(negedge clk);
        while (sweep_busy) @(negedge clk);
    endtask

    task automatic drain();
        idle(8);
    endtask

    int expect_now;

    initial begin
        int sent;

        model_init();
        idle(4);
        rst_n = 1'b1;

        // during initialization: not initialized, a waiting command, an ignored tick
        idle(10);
        send(1, 500);
        send(1, 500);
        idle(3);
        send(2, 7);
        pulse_tick();
        fork
            command(2, 200);
        join_none
        idle(INIT_CYCLES);
        drain();
        if (overrun_seen != 1) begin
            fail("tick during initialization not counted as overrun");
        end

        // every recovery case on row 1
        send(1, 100);
        send(1, 101);
        send(1, 105);
        send(1, 105);
        send(1, 103);
        send(1, 103);
        send(1, 101);
        send(1, 100);
        send(1, 91);
        send(1, 90);
        send(1, 89);
        send(1, 104);
        send(1, 119);
        send(1, 135);
        send(1, 119);
        send(1, 65534);
        send(1, 65535);
        send(1, 0);
        send(1, 65535);
        send(1, 65530);
        send(1, 65521);
        send(1, 65520);
        drain();
        command(0, 1);
        drain();

        // same row at distances 1 to 6
        for (int distance = 1; distance <= 6; distance++) begin
            int base;
            base = 1000 * distance;
            send(2, base);
            for (int k = 1; k < 24; k++) begin
                int s;
                idle(distance - 1);
                case (k % 6)
                    0: s = base + k;
                    1: s = base + k - 1;
                    2: s = base + k + 2;
                    3: s = base + k - 2;
                    4: s = base + k - 2;
                    default: s = base + k;
                endcase
                send(2, s);
            end
            drain();
        end

        // same row at short distance, mixed with commands
        fork
            begin
                for (int k = 0; k < 40; k++) begin
                    send(3, 2000 + k / 2);
                end
            end
            begin
                idle(5);
                command(0, 3);
                idle(2);
                command(1, 3);
                command(2, 3);
                idle(1);
                command(0, 3);
            end
        join
        drain();

        // timeout and latent error
        cfg_timeout = 4'd2;
        cfg_latent_threshold = 28'd3;
        for (int k = 0; k < 4; k++) begin
            send(4, 300 + k);
        end
        send(5, 10);
        send(5, 11);
        send(5, 12);
        send(6, 40);
        for (int k = 0; k < 5; k++) begin
            send(6, 40);
        end
        drain();
        expect_now = latent_seen;
        pulse_tick();
        idle(20);
        pulse_tick();
        wait_sweep();
        drain();
        if (latent_seen == expect_now) begin
            fail("no latent event in the first sweep");
        end
        expect_now = latent_seen;
        if (overrun_seen != 2) begin
            fail("tick during a sweep not counted as overrun");
        end
        pulse_tick();
        wait_sweep();
        drain();
        if (latent_seen != expect_now) begin
            fail("latent event repeated");
        end
        command(0, 4);
        command(0, 6);
        send(4, 310);
        send(4, 311);
        command(1, 4);
        command(1, 6);
        command(0, 4);
        command(0, 6);
        send(1, 7);
        command(2, 1);
        send(1, 7);
        send(1, 8);
        drain();
        cfg_timeout = 4'd15;

        // visit under full load waits 256 cycles
        pulse_tick();
        saturated = 1'b1;
        sent = 0;
        while (urgent_grants < 3) begin
            send(8, 5000 + sent);
            sent++;
        end
        saturated = 1'b0;
        fork
            command(0, 8);
        join_none
        idle(20);
        wait_sweep();
        drain();

        // random traffic with commands and ticks
        cfg_latent_threshold = 28'd5;
        fork
            begin
                int base [8];
                for (int r = 0; r < 8; r++) begin
                    base[r] = $urandom_range(0, 65535);
                end
                for (int k = 0; k < 6000; k++) begin
                    int r;
                    int s;
                    r = $urandom_range(0, 7);
                    case ($urandom_range(0, 9))
                        0: s = base[r] + $urandom_range(0, 40) - 20;
                        1: s = $urandom_range(0, 65535);
                        2, 3: s = base[r] - $urandom_range(0, 16);
                        default: begin
                            base[r] = base[r] + $urandom_range(0, 3);
                            s = base[r];
                        end
                    endcase
                    send(r == 7 ? 255 : r, s);
                    idle($urandom_range(0, 2) == 0 ? $urandom_range(0, 5) : 0);
                end
            end
            begin
                for (int k = 0; k < 40; k++) begin
                    idle($urandom_range(50, 300));
                    command($urandom_range(0, 2), $urandom_range(0, 7));
                end
            end
            begin
                for (int k = 0; k < 8; k++) begin
                    idle($urandom_range(1200, 1800));
                    cfg_timeout = 4'($urandom_range(1, 3));
                    pulse_tick();
                end
            end
        join
        drain();
        wait_sweep();
        drain();

        // core reset in mid-traffic, then initialization again
        fork
            begin
                for (int k = 0; k < 30; k++) begin
                    send(1, k);
                end
            end
        join_none
        idle(12);
        rst_n = 1'b0;
        disable fork;
        offer_valid = 1'b0;
        cmd_valid = 1'b0;
        idle(4);
        cycle = 0;
        model_busy = 1'b0;
        tick_last = 1'b0;
        tick_prev = 1'b0;
        overrun_due = 1'b0;
        for (int i = 0; i < 8; i++) begin
            expected[i] = no_output();
        end
        model_init();
        rst_n = 1'b1;
        idle(INIT_CYCLES - 2);
        send(1, 40);
        send(1, 41);
        send(1, 41);
        command(0, 1);
        command(0, 255);
        drain();

        for (int i = 0; i < 8; i++) begin
            if (reason_seen[i] == 0) begin
                fail($sformatf("reason %0d never seen", i));
            end
        end
        if (visits < 4 * 256) begin
            fail($sformatf("only %0d sweep visits", visits));
        end
        $display("bank_tb: %0d cycles checked, %0d visits, %0d latent events, reasons %0d %0d %0d %0d %0d %0d %0d %0d",
                 checks, visits, latent_seen, reason_seen[0], reason_seen[1], reason_seen[2], reason_seen[3],
                 reason_seen[4], reason_seen[5], reason_seen[6], reason_seen[7]);
        if (errors != 0) begin
            $fatal(1, "bank_tb: FAIL, %0d errors", errors);
        end
        $display("bank_tb: PASS");
        $finish;
    end

    initial begin
        #(PERIOD * 200000);
        $fatal(1, "bank_tb: watchdog expired");
    end

endmodule
