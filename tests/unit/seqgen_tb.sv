`timescale 1ns / 1ps

module seqgen_tb;

    localparam int PERIOD      = 10;
    localparam int INIT_CYCLES = 256;
    localparam int LATENCY     = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    logic        seq_req_valid = 1'b0;
    logic [7:0]  seq_req_stream = 8'd0;
    logic        seq_cmd_valid = 1'b0;
    logic        seq_cmd_write = 1'b0;
    logic [7:0]  seq_cmd_stream = 8'd0;
    logic [15:0] seq_cmd_wdata = 16'd0;

    wire         seq_req_ready;
    wire         seq_rsp_valid;
    wire [7:0]   seq_rsp_stream;
    wire [15:0]  seq_rsp_number;
    wire         seq_cmd_done;
    wire [15:0]  seq_cmd_rdata;
    wire         seq_init_done;

    frer_seqgen dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .seq_req_valid  (seq_req_valid),
        .seq_req_ready  (seq_req_ready),
        .seq_req_stream (seq_req_stream),
        .seq_rsp_valid  (seq_rsp_valid),
        .seq_rsp_stream (seq_rsp_stream),
        .seq_rsp_number (seq_rsp_number),
        .seq_cmd_valid  (seq_cmd_valid),
        .seq_cmd_write  (seq_cmd_write),
        .seq_cmd_stream (seq_cmd_stream),
        .seq_cmd_wdata  (seq_cmd_wdata),
        .seq_cmd_done   (seq_cmd_done),
        .seq_cmd_rdata  (seq_cmd_rdata),
        .seq_init_done  (seq_init_done)
    );

    // reference numbers and expected outputs by cycle
    logic [15:0] m_number [256];

    typedef struct {
        bit          rsp;
        logic [7:0]  stream;
        logic [15:0] number;
        bit          done;
        bit          check_rdata;
        logic [15:0] rdata;
    } expect_t;

    expect_t expected [8];
    int      cycle = 0;
    int      errors = 0;
    int      responses = 0;
    int      commands = 0;
    bit      cmd_slotted = 1'b0;
    bit      done_seen = 1'b0;
    bit      req_taken = 1'b0;

    function automatic expect_t no_output();
        expect_t e;
        e.rsp = 1'b0;
        e.stream = 8'd0;
        e.number = 16'd0;
        e.done = 1'b0;
        e.check_rdata = 1'b0;
        e.rdata = 16'd0;
        return e;
    endfunction

    function automatic void model_reset();
        for (int s = 0; s < 256; s++) begin
            m_number[s] = 16'd0;
        end
        for (int i = 0; i < 8; i++) begin
            expected[i] = no_output();
        end
        cycle = 0;
        cmd_slotted = 1'b0;
    endfunction

    task automatic fail(string what);
        errors++;
        if (errors <= 20) begin
            $display("seqgen_tb: cycle %0d: %s", cycle, what);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            expect_t now;
            expect_t next;

            now = expected[cycle % 8];
            expected[cycle % 8] = no_output();
            if (seq_rsp_valid !== now.rsp) begin
                fail($sformatf("seq_rsp_valid %b, expected %b", seq_rsp_valid, now.rsp));
            end else if (now.rsp) begin
                responses++;
                if (seq_rsp_stream !== now.stream || seq_rsp_number !== now.number) begin
                    fail($sformatf("response %0d:%0d, expected %0d:%0d", seq_rsp_stream, seq_rsp_number, now.stream, now.number));
                end
            end
            if (seq_cmd_done !== now.done) begin
                fail($sformatf("seq_cmd_done %b, expected %b", seq_cmd_done, now.done));
            end else if (now.check_rdata && seq_cmd_rdata !== now.rdata) begin
                fail($sformatf("seq_cmd_rdata %0d, expected %0d", seq_cmd_rdata, now.rdata));
            end
            if (seq_init_done !== (cycle >= INIT_CYCLES)) begin
                fail($sformatf("seq_init_done %b", seq_init_done));
            end
            if (seq_req_ready && cycle < INIT_CYCLES) begin
                fail("seq_req_ready during initialization");
            end
            done_seen <= seq_cmd_done;
            req_taken <= seq_req_valid & seq_req_ready;

            // a request taken, or the slot of a command when ready is low after initialization
            next = no_output();
            if (seq_req_valid && seq_req_ready) begin
                next.rsp = 1'b1;
                next.stream = seq_req_stream;
                next.number = m_number[seq_req_stream];
                m_number[seq_req_stream] = m_number[seq_req_stream] + 16'd1;
            end else if (!seq_req_ready && cycle > INIT_CYCLES) begin
                if (!seq_cmd_valid || cmd_slotted) begin
                    fail("seq_req_ready low without a command");
                end else begin
                    cmd_slotted = 1'b1;
                    commands++;
                    next.done = 1'b1;
                    next.check_rdata = !seq_cmd_write;
                    next.rdata = m_number[seq_cmd_stream];
                    if (seq_cmd_write) begin
                        m_number[seq_cmd_stream] = seq_cmd_wdata;
                    end
                end
            end
            if (seq_cmd_done) begin
                cmd_slotted = 1'b0;
            end
            expected[(cycle + LATENCY) % 8] = next;
            cycle++;
        end
    end

    // stimulus
    task automatic idle(input int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic request(input int stream);
        seq_req_valid = 1'b1;
        seq_req_stream = 8'(stream);
        do @(negedge clk); while (!req_taken);
        seq_req_valid = 1'b0;
    endtask

    task automatic command(input bit write, input int stream, input int value);
        seq_cmd_valid = 1'b1;
        seq_cmd_write = write;
        seq_cmd_stream = 8'(stream);
        seq_cmd_wdata = 16'(value);
        do @(negedge clk); while (!done_seen);
        seq_cmd_valid = 1'b0;
    endtask

    initial begin
        model_reset();
        idle(4);
        rst_n = 1'b1;

        // requests wait for the zero fill
        seq_req_valid = 1'b1;
        seq_req_stream = 8'd9;
        idle(INIT_CYCLES + 4);
        seq_req_valid = 1'b0;

        // every stream starts at 0
        for (int s = 0; s < 256; s += 17) begin
            request(s);
        end

        // one stream back to back, then at distances 2 to 6
        seq_req_valid = 1'b1;
        seq_req_stream = 8'd3;
        idle(20);
        seq_req_valid = 1'b0;
        for (int distance = 2; distance <= 6; distance++) begin
            for (int k = 0; k < 6; k++) begin
                seq_req_valid = 1'b1;
                seq_req_stream = 8'd4;
                idle(1);
                seq_req_valid = 1'b0;
                idle(distance - 1);
            end
        end
        idle(8);

        // commands among back-to-back requests of the same stream
        fork
            begin
                seq_req_valid = 1'b1;
                seq_req_stream = 8'd5;
                idle(40);
                seq_req_valid = 1'b0;
            end
            begin
                idle(3);
                command(1'b0, 5, 0);
                command(1'b1, 5, 65534);
                command(1'b0, 5, 0);
                idle(2);
                command(1'b1, 5, 100);
                command(1'b1, 6, 7);
                command(1'b0, 6, 0);
            end
        join
        idle(8);

        // random traffic on a few streams
        fork
            begin
                for (int k = 0; k < 4000; k++) begin
                    seq_req_valid = $urandom_range(0, 3) != 0;
                    seq_req_stream = 8'($urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : $urandom_range(10, 13));
                    idle(1);
                end
                seq_req_valid = 1'b0;
            end
            begin
                for (int k = 0; k < 60; k++) begin
                    idle($urandom_range(10, 60));
                    command(1'($urandom_range(0, 1)), $urandom_range(10, 13), $urandom_range(0, 65535));
                end
            end
        join
        idle(8);

        // core reset in mid-traffic clears every number
        seq_req_valid = 1'b1;
        seq_req_stream = 8'd11;
        idle(5);
        rst_n = 1'b0;
        seq_req_valid = 1'b0;
        idle(4);
        model_reset();
        rst_n = 1'b1;
        idle(INIT_CYCLES + 2);
        request(11);
        request(11);
        request(10);
        command(1'b0, 12, 0);
        idle(8);

        if (commands < 60) begin
            fail($sformatf("only %0d commands", commands));
        end
        $display("seqgen_tb: %0d responses, %0d commands", responses, commands);
        if (errors != 0) begin
            $fatal(1, "seqgen_tb: FAIL, %0d errors", errors);
        end
        $display("seqgen_tb: PASS");
        $finish;
    end

    initial begin
        #(PERIOD * 100000);
        $fatal(1, "seqgen_tb: watchdog expired");
    end

endmodule
