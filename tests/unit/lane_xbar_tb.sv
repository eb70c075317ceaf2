`timescale 1ns/1ps

module lane_xbar_tb;

    localparam LANES = 12;
    localparam BANK_DELAY = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.2 clk = ~clk;

    // lanes, crossbar and verdict unit
    logic [LANES-1:0]      desc_valid;
    wire  [LANES-1:0]      desc_ready;
    logic [32*LANES-1:0]   desc_data;
    wire  [4*LANES-1:0]    offer_valid;
    wire  [148*LANES-1:0]  offer_data;
    wire  [4*LANES-1:0]    lane_grant;
    wire  [LANES-1:0]      slot_release;

    logic [3:0]  bank_req_valid;
    logic [3:0]  bank_req_urgent;
    logic [11:0] bank_req_kind;
    logic [31:0] bank_req_row;
    wire  [3:0]  bank_req_grant;
    wire  [3:0]  op_valid;
    wire  [11:0] op_kind;
    wire  [31:0] op_row;
    wire  [63:0] op_seq;
    wire  [15:0] op_lane;
    wire  [19:0] op_tag;
    wire  [19:0] op_port;
    wire  [3:0]  op_ttype;

    logic [3:0]  vd_valid;
    logic [15:0] vd_lane;
    logic [19:0] vd_tag;
    logic [3:0]  vd_discard;
    logic [11:0] vd_reason;
    logic [19:0] vd_port;
    logic [3:0]  vd_ttype;

    wire [LANES-1:0]   verd_valid;
    wire [LANES-1:0]   verd_discard;
    wire [3*LANES-1:0] verd_reason;
    wire [5*LANES-1:0] verd_port;
    wire [LANES-1:0]   verd_tag;

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        frer_lane u_lane (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(1'b0),
            .desc_valid(desc_valid[lane]),
            .desc_ready(desc_ready[lane]),
            .desc_data(desc_data[32*lane +: 32]),
            .offer_valid(offer_valid[4*lane +: 4]),
            .offer_data(offer_data[148*lane +: 148]),
            .grant(lane_grant[4*lane +: 4]),
            .slot_release(slot_release[lane])
        );
    end

    frer_xbar #(.LANES(LANES)) u_xbar (
        .clk(clk),
        .rst_n(rst_n),
        .lane_offer_valid(offer_valid),
        .lane_offer_data(offer_data),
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

    frer_verdict #(.LANES(LANES)) u_verdict (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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

    // stand-in banks: a descriptor operation returns its verdict BANK_DELAY
    // cycles after the operation register, which puts it in cycle t + 6
    typedef struct packed {
        logic       valid;
        logic [3:0] lane;
        logic [4:0] tag;
        logic       discard;
        logic [2:0] reason;
        logic [4:0] port;
        logic       ttype;
    } result_t;

    result_t pipe [4][BANK_DELAY];

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            pipe[b][0].valid <= op_valid[b] && op_kind[3*b +: 3] == 3'd0;
            pipe[b][0].lane <= op_lane[4*b +: 4];
            pipe[b][0].tag <= op_tag[5*b +: 5];
            pipe[b][0].reason <= op_seq[16*b +: 3];
            pipe[b][0].discard <= op_seq[16*b+2] & op_seq[16*b+1];
            pipe[b][0].port <= op_port[5*b +: 5];
            pipe[b][0].ttype <= op_ttype[b];
            for (int s = 1; s < BANK_DELAY; s++) begin
                pipe[b][s] <= pipe[b][s-1];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            vd_valid[b] = pipe[b][BANK_DELAY-1].valid;
            vd_lane[4*b +: 4] = pipe[b][BANK_DELAY-1].lane;
            vd_tag[5*b +: 5] = pipe[b][BANK_DELAY-1].tag;
            vd_discard[b] = pipe[b][BANK_DELAY-1].discard;
            vd_reason[3*b +: 3] = pipe[b][BANK_DELAY-1].reason;
            vd_port[5*b +: 5] = pipe[b][BANK_DELAY-1].port;
            vd_ttype[b] = pipe[b][BANK_DELAY-1].ttype;
        end
    end

    // test knobs
    typedef enum int { LOAD_OFF, LOAD_RANDOM, LOAD_BALANCED, LOAD_DIRECTED } load_t;

    load_t load_mode = LOAD_OFF;
    int    load_percent = 0;
    int    request_percent = 0;
    int    urgent_percent = 0;
    int    hold_urgent = -1;
    bit    checking = 1'b0;

    int errors = 0;
    int passed = 0;
    int failed = 0;
    int cycle = 0;

    // scoreboards
        // descriptors waiting for their verdict (per lane) and for their grant
    // (per lane and bank), as ring buffers
    logic [4:0]  verdict_tag [LANES][64];
    logic [31:0] verdict_data [LANES][64];
    int          verdict_time [LANES][64];
    int          verdict_read [LANES];
    int          verdict_write [LANES];
    logic [4:0]  issue_tag [LANES*4][64];
    logic [31:0] issue_data [LANES*4][64];
    int          issue_time [LANES*4][64];
    int          issue_read [LANES*4];
    int          issue_write [LANES*4];
    int     outstanding [LANES];
    logic [4:0] next_tag [LANES];
    logic [15:0] next_seq [LANES];
    int     perm [LANES][4];
    int     perm_pos [LANES];

    int     rr_last [4];
    int     op_count [LANES*4];
    int     op_last [LANES*4];
    int     verdict_count [LANES];
    int     op_latency_min;
    int     op_latency_max;
    int     verdict_latency_min;
    int     verdict_latency_max;
    int     wait_cycles [LANES][4];
    int     max_wait;
    int     full_cycles;
    int     urgent_wins;
    int     verdicts;
    int     granted_count [LANES];

    logic [3:0]  expect_op_valid;
    logic [11:0] expect_op_kind;
    logic [31:0] expect_op_row;
    logic [63:0] expect_op_seq;
    logic [15:0] expect_op_lane;
    logic [19:0] expect_op_tag;
    logic [19:0] expect_op_port;
    logic [3:0]  expect_op_ttype;
    bit          expect_op_known = 1'b0;

    // directed traffic
    logic [31:0] directed_data [16];
    int          directed_read = 0;
    int          directed_write = 0;
    int          directed_lane = 0;
    int          seed = 1;

    function automatic logic [31:0] make_desc(int lane, int bank);
        logic [31:0] data;
        data[31:24] = 8'($urandom);
        data[23:22] = 2'(bank);
        data[21:6] = next_seq[lane];
        data[5:1] = 5'($urandom);
        data[0] = 1'($urandom);
        return data;
    endfunction

    function automatic int pick_bank(int lane);
        int bank;
        if (load_mode == LOAD_BALANCED) begin
            if (perm_pos[lane] == 0) begin
                for (int k = 0; k < 4; k++) perm[lane][k] = k;
                for (int k = 3; k > 0; k--) begin
                    int other = $urandom_range(k, 0);
                    int keep = perm[lane][k];
                    perm[lane][k] = perm[lane][other];
                    perm[lane][other] = keep;
                end
            end
            bank = perm[lane][perm_pos[lane]];
            perm_pos[lane] = (perm_pos[lane] + 1) % 4;
        end else begin
            bank = $urandom_range(3, 0);
        end
        return bank;
    endfunction

    task automatic push_directed(logic [31:0] data);
        directed_data[directed_write % 16] = data;
        directed_write++;
    endtask

    task automatic error(string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    task automatic clear_state();
        for (int l = 0; l < LANES; l++) begin
            verdict_read[l] = 0;
            verdict_write[l] = 0;
            verdict_count[l] = 0;
            for (int b = 0; b < 4; b++) begin
                issue_read[4*l+b] = 0;
                issue_write[4*l+b] = 0;
                op_count[4*l+b] = 0;
                wait_cycles[l][b] = 0;
            end
            outstanding[l] = 0;
            next_tag[l] = 5'd0;
            perm_pos[l] = 0;
            granted_count[l] = 0;
        end
        for (int b = 0; b < 4; b++) rr_last[b] = LANES - 1;
        max_wait = 0;
        full_cycles = 0;
        urgent_wins = 0;
        verdicts = 0;
        op_latency_min = 1000000;
        op_latency_max = 0;
        verdict_latency_min = 1000000;
        verdict_latency_max = 0;
        directed_read = 0;
        directed_write = 0;
        expect_op_known = 1'b0;
        desc_valid = '0;
        bank_req_valid = '0;
        bank_req_urgent = '0;
        bank_req_kind = '0;
        bank_req_row = '0;
    endtask

    // checks and stimulus, all on the rising edge
    int     offers;
    int     grants;
    int     expect_lane;
    bit     urgent;
    int     queue;
    int     position;
    int     latency;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (rst_n && checking) begin
            // operation register against the grants of the cycle before
            if (expect_op_known) begin
                for (int b = 0; b < 4; b++) begin
                    if (op_valid[b] !== expect_op_valid[b]) error($sformatf("bank %0d op_valid %b, expected %b", b, op_valid[b], expect_op_valid[b]));
                    if (expect_op_valid[b]) begin
                        if (op_kind[3*b +: 3] !== expect_op_kind[3*b +: 3]) error($sformatf("bank %0d op_kind", b));
                        if (op_row[8*b +: 8] !== expect_op_row[8*b +: 8]) error($sformatf("bank %0d op_row", b));
                        if (op_seq[16*b +: 16] !== expect_op_seq[16*b +: 16]) error($sformatf("bank %0d op_seq", b));
                        if (op_lane[4*b +: 4] !== expect_op_lane[4*b +: 4]) error($sformatf("bank %0d op_lane", b));
                        if (op_tag[5*b +: 5] !== expect_op_tag[5*b +: 5]) error($sformatf("bank %0d op_tag", b));
                        if (op_port[5*b +: 5] !== expect_op_port[5*b +: 5]) error($sformatf("bank %0d op_port", b));
                        if (op_ttype[b] !== expect_op_ttype[b]) error($sformatf("bank %0d op_ttype", b));
                    end
                end
            end

            // ready follows the outstanding count of the cycle
            for (int l = 0; l < LANES; l++) begin
                if (desc_ready[l] !== (outstanding[l] < 32)) error($sformatf("lane %0d desc_ready %b with %0d outstanding", l, desc_ready[l], outstanding[l]));
                if (outstanding[l] == 32) full_cycles++;
            end

            // offers are the oldest unissued descriptor of each bank
            for (int l = 0; l < LANES; l++) begin
                for (int b = 0; b < 4; b++) begin
                    queue = 4 * l + b;
                    position = issue_read[queue] % 64;
                    if (offer_valid[queue]) begin
                        if (issue_read[queue] == issue_write[queue]) begin
                            error($sformatf("lane %0d offers bank %0d with nothing pending", l, b));
                        end else if (offer_data[148*l+37*b +: 37] !== {issue_tag[queue][position], issue_data[queue][position]}) begin
                            error($sformatf("lane %0d bank %0d offers %h, oldest is %h", l, b, offer_data[148*l+37*b +: 37], {issue_tag[queue][position], issue_data[queue][position]}));
                        end
                    end
                end
            end

            // arbitration against a round robin reference
            for (int b = 0; b < 4; b++) begin
                offers = 0;
                grants = 0;
                expect_lane = -1;
                urgent = bank_req_valid[b] & bank_req_urgent[b];
                for (int k = 1; k <= LANES; k++) begin
                    if (offer_valid[4*((rr_last[b]+k)%LANES)+b]) begin
                        offers++;
                        if (expect_lane < 0) expect_lane = (rr_last[b] + k) % LANES;
                    end
                end
                for (int l = 0; l < LANES; l++) begin
                    if (lane_grant[4*l+b]) begin
                        grants++;
                        if (l != expect_lane) error($sformatf("bank %0d granted lane %0d, round robin gives %0d", b, l, expect_lane));
                    end
                end
                if (urgent) begin
                    if (offers != 0) urgent_wins++;
                    if (grants != 0) error($sformatf("bank %0d granted a lane against an urgent request", b));
                    if (!bank_req_grant[b]) error($sformatf("bank %0d urgent request not granted", b));
                end else if (offers != 0) begin
                    if (grants != 1) error($sformatf("bank %0d %0d grants for %0d offers", b, grants, offers));
                    if (bank_req_grant[b]) error($sformatf("bank %0d request granted over a lane", b));
                end else begin
                    if (bank_req_grant[b] !== bank_req_valid[b]) error($sformatf("bank %0d idle request not granted", b));
                end

                expect_op_valid[b] = bank_req_grant[b] | (grants != 0);
                expect_op_kind[3*b +: 3] = 3'd0;
                expect_op_row[8*b +: 8] = 8'd0;
                expect_op_seq[16*b +: 16] = 16'd0;
                expect_op_lane[4*b +: 4] = 4'd0;
                expect_op_tag[5*b +: 5] = 5'd0;
                expect_op_port[5*b +: 5] = 5'd0;
                expect_op_ttype[b] = 1'b0;
                if (bank_req_grant[b]) begin
                    expect_op_kind[3*b +: 3] = bank_req_kind[3*b +: 3];
                    expect_op_row[8*b +: 8] = bank_req_row[8*b +: 8];
                end else if (grants == 1 && issue_read[4*expect_lane+b] != issue_write[4*expect_lane+b]) begin
                    queue = 4 * expect_lane + b;
                    position = issue_read[queue] % 64;
                    issue_read[queue]++;
                    expect_op_row[8*b +: 8] = issue_data[queue][position][31:24];
                    expect_op_seq[16*b +: 16] = issue_data[queue][position][21:6];
                    expect_op_lane[4*b +: 4] = 4'(expect_lane);
                    expect_op_tag[5*b +: 5] = issue_tag[queue][position];
                    expect_op_port[5*b +: 5] = issue_data[queue][position][5:1];
                    expect_op_ttype[b] = issue_data[queue][position][0];
                    latency = cycle + 1 - issue_time[queue][position];
                    op_count[queue]++;
                    op_last[queue] = latency;
                    if (latency < op_latency_min) op_latency_min = latency;
                    if (latency > op_latency_max) op_latency_max = latency;
                    rr_last[b] = expect_lane;
                    granted_count[expect_lane]++;
                end

                for (int l = 0; l < LANES; l++) begin
                    if (offer_valid[4*l+b] && !lane_grant[4*l+b]) begin
                        wait_cycles[l][b]++;
                        if (wait_cycles[l][b] > max_wait) max_wait = wait_cycles[l][b];
                    end else begin
                        wait_cycles[l][b] = 0;
                    end
                end
            end
            expect_op_known = 1'b1;

            // at most one verdict per lane and tag from the banks
            for (int b = 0; b < 4; b++) begin
                for (int c = b + 1; c < 4; c++) begin
                    if (vd_valid[b] && vd_valid[c] && vd_lane[4*b +: 4] == vd_lane[4*c +: 4] && vd_tag[5*b +: 5] == vd_tag[5*c +: 5]) error("two verdicts of one lane and tag");
                end
            end

            // verdicts in lane order, one per descriptor
            for (int l = 0; l < LANES; l++) begin
                if (verd_valid[l]) begin
                    verdicts++;
                    if (verdict_read[l] == verdict_write[l]) begin
                        error($sformatf("lane %0d verdict without a descriptor", l));
                    end else begin
                        position = verdict_read[l] % 64;
                        verdict_read[l]++;
                        verdict_count[l]++;
                        latency = cycle - verdict_time[l][position];
                        if (latency < verdict_latency_min) verdict_latency_min = latency;
                        if (latency > verdict_latency_max) verdict_latency_max = latency;
                        if (verd_reason[3*l +: 3] !== verdict_data[l][position][8:6] || verd_discard[l] !== (verdict_data[l][position][8] & verdict_data[l][position][7]) || verd_port[5*l +: 5] !== verdict_data[l][position][5:1] || verd_tag[l] !== verdict_data[l][position][0]) begin
                            error($sformatf("lane %0d verdict out of order or wrong, tag %0d", l, verdict_tag[l][position]));
                        end
                    end
                    outstanding[l]--;
                end
                if (slot_release[l] !== verd_valid[l]) error($sformatf("lane %0d release without verdict", l));
            end
        end

        // accepted descriptors
        if (rst_n) begin
            for (int l = 0; l < LANES; l++) begin
                if (desc_valid[l] && desc_ready[l]) begin
                    position = verdict_write[l] % 64;
                    verdict_tag[l][position] = next_tag[l];
                    verdict_data[l][position] = desc_data[32*l +: 32];
                    verdict_time[l][position] = cycle;
                    verdict_write[l]++;
                    queue = 4 * l + 32'(desc_data[32*l+22 +: 2]);
                    position = issue_write[queue] % 64;
                    issue_tag[queue][position] = next_tag[l];
                    issue_data[queue][position] = desc_data[32*l +: 32];
                    issue_time[queue][position] = cycle;
                    issue_write[queue]++;
                    outstanding[l]++;
                    next_tag[l]++;
                    next_seq[l]++;
                    if (outstanding[l] > 32) error($sformatf("lane %0d holds %0d descriptors", l, outstanding[l]));
                end
            end
        end

        // next descriptors
        for (int l = 0; l < LANES; l++) begin
            if (!desc_valid[l] || desc_ready[l]) begin
                desc_valid[l] <= 1'b0;
                if (load_mode == LOAD_DIRECTED) begin
                    if (l == directed_lane && directed_read != directed_write) begin
                        desc_valid[l] <= 1'b1;
                        desc_data[32*l +: 32] <= directed_data[directed_read % 16];
                        directed_read = directed_read + 1;
                    end
                end else if (load_mode != LOAD_OFF && $urandom_range(99, 0) < load_percent) begin
                    desc_valid[l] <= 1'b1;
                    desc_data[32*l +: 32] <= make_desc(l, pick_bank(l));
                end
            end
        end

        // bank requests, held until granted
        for (int b = 0; b < 4; b++) begin
            if (hold_urgent == b) begin
                bank_req_valid[b] <= 1'b1;
                bank_req_urgent[b] <= 1'b1;
                bank_req_kind[3*b +: 3] <= 3'd1;
                bank_req_row[8*b +: 8] <= 8'($urandom);
            end else if (!bank_req_valid[b] || bank_req_grant[b]) begin
                bank_req_valid[b] <= 1'b0;
                bank_req_urgent[b] <= 1'b0;
                if ($urandom_range(99, 0) < request_percent) begin
                    bank_req_valid[b] <= 1'b1;
                    bank_req_urgent[b] <= $urandom_range(99, 0) < urgent_percent;
                    bank_req_kind[3*b +: 3] <= 3'($urandom_range(4, 1));
                    bank_req_row[8*b +: 8] <= 8'($urandom);
                end
            end
        end
    end

    // phases
    task automatic start_phase();
        @(negedge clk);
        rst_n = 1'b0;
        checking = 1'b0;
        load_mode = LOAD_OFF;
        load_percent = 0;
        request_percent = 0;
        urgent_percent = 0;
        hold_urgent = -1;
        clear_state();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        checking = 1'b1;
    endtask

    task automatic drain(int limit);
        int left;
        load_mode = LOAD_OFF;
        request_percent = 0;
        hold_urgent = -1;
        for (int k = 0; k < limit; k++) begin
            @(negedge clk);
            left = 0;
            for (int l = 0; l < LANES; l++) left += verdict_write[l] - verdict_read[l];
            if (left == 0 && desc_valid == '0) break;
        end
        repeat (12) @(negedge clk);
        left = 0;
        for (int l = 0; l < LANES; l++) left += verdict_write[l] - verdict_read[l];
        if (left != 0) error($sformatf("%0d descriptors got no verdict", left));
    endtask

    task automatic finish_phase(string name);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    task automatic throughput(string name, load_t mode);
        int start;
        start_phase();
        load_mode = mode;
        load_percent = 100;
        repeat (500) @(negedge clk);
        start = verdicts;
        repeat (10000) @(negedge clk);
        $display("%s: %0d updates per 1000 cycles (%0d verdicts in 10000 cycles, longest offer wait %0d cycles, %0d lane cycles at 32 outstanding)", name, (verdicts - start) / 10, verdicts - start, max_wait, full_cycles);
        if (full_cycles == 0) error("no lane reached 32 outstanding descriptors");
        drain(2000);
        finish_phase(name);
    endtask

    int fewest;
    int most;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int l = 0; l < LANES; l++) next_seq[l] = 16'(l * 4096);
        clear_state();

        // uncontended latency, every lane and bank
        start_phase();
        load_mode = LOAD_DIRECTED;
        for (int l = 0; l < LANES; l++) begin
            for (int b = 0; b < 4; b++) begin
                directed_lane = l;
                push_directed(make_desc(l, b));
                repeat (16) @(negedge clk);
            end
        end
        drain(100);
        for (int l = 0; l < LANES; l++) begin
            for (int b = 0; b < 4; b++) begin
                if (op_count[4*l+b] != 1) error($sformatf("lane %0d bank %0d saw %0d operations", l, b, op_count[4*l+b]));
            end
            if (verdict_count[l] != 4) error($sformatf("lane %0d saw %0d verdicts", l, verdict_count[l]));
        end
        $display("uncontended: operation register %0d to %0d cycles, verdict %0d to %0d cycles after acceptance", op_latency_min, op_latency_max, verdict_latency_min, verdict_latency_max);
        if (op_latency_min != 2 || op_latency_max != 2) error("operation register not loaded at the end of t + 1");
        if (verdict_latency_min != 7 || verdict_latency_max != 7) error("verdict not valid in t + 7");
        finish_phase("latency");

        // a head waiting for a busy bank blocks no other bank
        start_phase();
        hold_urgent = 0;
        load_mode = LOAD_DIRECTED;
        directed_lane = 5;
        push_directed(make_desc(5, 0));
        push_directed(make_desc(5, 1));
        push_directed(make_desc(5, 2));
        push_directed(make_desc(5, 0));
        push_directed(make_desc(5, 3));
        repeat (40) @(negedge clk);
        if (op_count[4*5+0] != 0) error("bank 0 served a lane while held urgent");
        if (op_count[4*5+1] != 1 || op_count[4*5+2] != 1 || op_count[4*5+3] != 1) error("other banks waited behind bank 0");
        else if (op_last[4*5+1] != 2 || op_last[4*5+2] != 2 || op_last[4*5+3] > 3) error("an entry behind the waiting head was delayed");
        if (verdict_count[5] != 0) error("verdict left ahead of the oldest");
        hold_urgent = -1;
        drain(100);
        if (op_count[4*5+0] != 2) error("bank 0 entries not served after the hold");
        finish_phase("head of line");

        // random load with urgent and ordinary bank requests
        start_phase();
        load_mode = LOAD_RANDOM;
        load_percent = 60;
        request_percent = 20;
        urgent_percent = 50;
        repeat (5000) @(negedge clk);
        $display("urgent requests: %0d won over lane offers", urgent_wins);
        if (urgent_wins == 0) error("no urgent request met a lane offer");
        drain(3000);
        finish_phase("urgent requests");

        // fairness under full load with ordinary bank requests
        start_phase();
        load_mode = LOAD_RANDOM;
        load_percent = 100;
        request_percent = 30;
        repeat (5000) @(negedge clk);
        fewest = granted_count[0];
        most = granted_count[0];
        for (int l = 1; l < LANES; l++) begin
            if (granted_count[l] < fewest) fewest = granted_count[l];
            if (granted_count[l] > most) most = granted_count[l];
        end
        $display("fairness: grants per lane %0d to %0d, longest offer wait %0d cycles", fewest, most, max_wait);
        if (max_wait > LANES - 1) error($sformatf("an offer waited %0d cycles", max_wait));
        if (fewest == 0) error("a lane starved");
        drain(3000);
        finish_phase("fairness");

        // throughput
        throughput("bank-balanced", LOAD_BALANCED);
        throughput("uniform random", LOAD_RANDOM);

        $display("lane_xbar_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "lane_xbar_tb failed");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "watchdog");
    end

endmodule
