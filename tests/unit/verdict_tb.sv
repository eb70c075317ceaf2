`timescale 1ns/1ps

module verdict_tb;

    localparam LANES = 12;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.2 clk = ~clk;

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
    wire [LANES-1:0]   slot_release;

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

    // lane model: tags in order, at most 32 outstanding, credit back on release
    int          issue_percent = 0;
    int          max_delay = 1;
    int          active_lanes = LANES;
    bit          running = 1'b0;

    int          cycle = 0;
    int          errors = 0;
    int          passed = 0;
    int          failed = 0;

    logic [4:0]  next_issue [LANES];
    logic [4:0]  next_out [LANES];
    int          outstanding [LANES];
    bit          pending [LANES][32];
    int          due [LANES][32];
    int          arrived [LANES][32];
    logic [9:0]  word [LANES][32];
    int          last_leave [LANES];
    int          issued;
    int          received;
    int          full_cycles;
    int          burst_cycles;

    int          due_lane [LANES*32];
    int          due_tag [LANES*32];
    int          due_count;
    int          pick;
    int          keep_lane;
    int          keep_tag;
    int          expect_leave;
    int          per_lane [LANES];

    task automatic error(string text);
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    task automatic clear_model();
        for (int l = 0; l < LANES; l++) begin
            next_issue[l] = 5'd0;
            next_out[l] = 5'd0;
            outstanding[l] = 0;
            last_leave[l] = -1;
            for (int t = 0; t < 32; t++) pending[l][t] = 1'b0;
        end
        issued = 0;
        received = 0;
        full_cycles = 0;
        burst_cycles = 0;
        vd_valid = 4'd0;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (rst_n && running) begin
            // outputs in tag order, each within a cycle of becoming the oldest
            for (int l = 0; l < LANES; l++) begin
                if (slot_release[l] !== verd_valid[l]) error($sformatf("lane %0d release %b with valid %b", l, slot_release[l], verd_valid[l]));
                if (verd_valid[l]) begin
                    received++;
                    if (outstanding[l] == 0 || pending[l][next_out[l]]) begin
                        error($sformatf("lane %0d verdict with tag %0d not yet delivered", l, next_out[l]));
                    end else begin
                        if ({verd_discard[l], verd_reason[3*l +: 3], verd_port[5*l +: 5], verd_tag[l]} !== word[l][next_out[l]]) begin
                            error($sformatf("lane %0d tag %0d verdict %h, expected %h", l, next_out[l], {verd_discard[l], verd_reason[3*l +: 3], verd_port[5*l +: 5], verd_tag[l]}, word[l][next_out[l]]));
                        end
                        expect_leave = (arrived[l][next_out[l]] > last_leave[l] ? arrived[l][next_out[l]] : last_leave[l]) + 1;
                        if (cycle != expect_leave) error($sformatf("lane %0d tag %0d left in cycle %0d, expected %0d", l, next_out[l], cycle, expect_leave));
                        last_leave[l] = cycle;
                        next_out[l]++;
                        outstanding[l]--;
                    end
                end else begin
                    if (verd_discard[l] !== 1'b0 || verd_reason[3*l +: 3] !== 3'd0 || verd_port[5*l +: 5] !== 5'd0 || verd_tag[l] !== 1'b0) error($sformatf("lane %0d fields not zero without a verdict", l));
                    if (outstanding[l] != 0 && !pending[l][next_out[l]] && arrived[l][next_out[l]] < cycle && last_leave[l] < cycle) begin
                        error($sformatf("lane %0d oldest verdict %0d held back", l, next_out[l]));
                    end
                end
            end

            // new descriptors per lane
            for (int l = 0; l < LANES; l++) begin
                if (outstanding[l] == 32) full_cycles++;
                if (l < active_lanes && outstanding[l] < 32 && $urandom_range(99, 0) < issue_percent) begin
                    pending[l][next_issue[l]] = 1'b1;
                    due[l][next_issue[l]] = cycle + $urandom_range(max_delay, 1);
                    word[l][next_issue[l]] = 10'($urandom);
                    next_issue[l]++;
                    outstanding[l]++;
                    issued++;
                end
            end

            // up to four due verdicts, one per bank, in random choice
            due_count = 0;
            for (int l = 0; l < LANES; l++) begin
                for (int t = 0; t < 32; t++) begin
                    if (pending[l][t] && due[l][t] <= cycle) begin
                        due_lane[due_count] = l;
                        due_tag[due_count] = t;
                        due_count++;
                    end
                end
            end
            for (int l = 0; l < LANES; l++) per_lane[l] = 0;
            for (int b = 0; b < 4; b++) begin
                vd_valid[b] <= 1'b0;
                vd_lane[4*b +: 4] <= 4'($urandom);
                vd_tag[5*b +: 5] <= 5'($urandom);
                vd_discard[b] <= 1'($urandom);
                vd_reason[3*b +: 3] <= 3'($urandom);
                vd_port[5*b +: 5] <= 5'($urandom);
                vd_ttype[b] <= 1'($urandom);
                if (due_count != 0 && $urandom_range(9, 0) != 0) begin
                    pick = $urandom_range(due_count - 1, 0);
                    keep_lane = due_lane[pick];
                    keep_tag = due_tag[pick];
                    due_lane[pick] = due_lane[due_count-1];
                    due_tag[pick] = due_tag[due_count-1];
                    due_count--;
                    pending[keep_lane][keep_tag] = 1'b0;
                    arrived[keep_lane][keep_tag] = cycle + 1;
                    per_lane[keep_lane]++;
                    vd_valid[b] <= 1'b1;
                    vd_lane[4*b +: 4] <= 4'(keep_lane);
                    vd_tag[5*b +: 5] <= 5'(keep_tag);
                    vd_discard[b] <= word[keep_lane][keep_tag][9];
                    vd_reason[3*b +: 3] <= word[keep_lane][keep_tag][8:6];
                    vd_port[5*b +: 5] <= word[keep_lane][keep_tag][5:1];
                    vd_ttype[b] <= word[keep_lane][keep_tag][0];
                end
            end
            for (int l = 0; l < LANES; l++) begin
                if (per_lane[l] == 4) burst_cycles++;
            end
        end
    end

    task automatic start_phase();
        @(negedge clk);
        rst_n = 1'b0;
        running = 1'b0;
        clear_model();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        running = 1'b1;
    endtask

    task automatic drain_phase(string name);
        issue_percent = 0;
        for (int k = 0; k < 400 && issued != received; k++) @(negedge clk);
        repeat (4) @(negedge clk);
        $display("%s: %0d verdicts, %0d lane cycles at 32 outstanding, %0d cycles with four arrivals for one lane", name, received, full_cycles, burst_cycles);
        if (issued != received) error($sformatf("%0d verdicts issued, %0d left", issued, received));
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        clear_model();

        // all lanes, short random delays
        start_phase();
        issue_percent = 30;
        max_delay = 12;
        repeat (4000) @(negedge clk);
        drain_phase("all lanes");

        // two lanes with long delays fill their buffers and arrive in bursts
        start_phase();
        active_lanes = 2;
        issue_percent = 100;
        max_delay = 40;
        repeat (4000) @(negedge clk);
        drain_phase("two lanes");
        active_lanes = LANES;

        // reset in mid-traffic clears every output at once
        start_phase();
        issue_percent = 60;
        max_delay = 20;
        repeat (500) @(negedge clk);
        #1;
        rst_n = 1'b0;
        running = 1'b0;
        #1;
        if (verd_valid !== '0 || verd_discard !== '0 || verd_reason !== '0 || verd_port !== '0 || verd_tag !== '0 || slot_release !== '0) error("outputs not cleared by reset");
        clear_model();
        repeat (3) @(negedge clk);
        if (verd_valid !== '0 || slot_release !== '0) error("outputs not held low in reset");
        rst_n = 1'b1;
        @(negedge clk);
        running = 1'b1;
        issue_percent = 60;
        repeat (2000) @(negedge clk);
        drain_phase("reset in traffic");

        $display("verdict_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "verdict_tb failed");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "watchdog");
    end

endmodule
