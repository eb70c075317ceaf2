module frer_csr (
    input              clk,
    input              rst_sync_n,
    input              csr_clk,
    input              csr_rst_async_n,
    input              csr_rst_sync_n,
    input              scan_en,

    input              s_axi_awvalid,
    output             s_axi_awready,
    input      [15:0]  s_axi_awaddr,
    input              s_axi_wvalid,
    output             s_axi_wready,
    input      [31:0]  s_axi_wdata,
    input      [3:0]   s_axi_wstrb,
    output             s_axi_bvalid,
    input              s_axi_bready,
    output     [1:0]   s_axi_bresp,
    input              s_axi_arvalid,
    output             s_axi_arready,
    input      [15:0]  s_axi_araddr,
    output             s_axi_rvalid,
    input              s_axi_rready,
    output     [31:0]  s_axi_rdata,
    output     [1:0]   s_axi_rresp,
    output reg         irq,

    output reg [3:0]   cmd_valid,
    output reg [1:0]   cmd_op,
    output reg [7:0]   cmd_row,
    input      [3:0]   cmd_done,
    input      [383:0] cmd_rdata,
    input      [3:0]   init_done,
    input      [3:0]   sweep_busy,
    input      [3:0]   latent_event,
    input      [3:0]   tick_overrun,
    input      [3:0]   vd_valid,
    input      [11:0]  vd_reason,
    output     [3:0]   cfg_timeout,
    output     [27:0]  cfg_latent_threshold,

    output reg         seq_cmd_valid,
    output reg         seq_cmd_write,
    output reg [7:0]   seq_cmd_stream,
    output reg [15:0]  seq_cmd_wdata,
    input              seq_cmd_done,
    input      [15:0]  seq_cmd_rdata,
    input              seq_init_done
);

    localparam [4:0] REG_ID = 5'd0;
    localparam [4:0] REG_CONFIG = 5'd1;
    localparam [4:0] REG_THRESHOLD = 5'd2;
    localparam [4:0] REG_IRQ_STATUS = 5'd3;
    localparam [4:0] REG_IRQ_ENABLE = 5'd4;
    localparam [4:0] REG_STATUS = 5'd5;
    localparam [4:0] REG_LATENT_EVENTS = 5'd6;
    localparam [4:0] REG_TICK_OVERRUNS = 5'd7;
    localparam [4:0] REG_STREAM_CMD = 5'd16;
    localparam [4:0] REG_STREAM_WORD0 = 5'd17;
    localparam [4:0] REG_STREAM_WORD1 = 5'd18;
    localparam [4:0] REG_STREAM_WORD2 = 5'd19;
    localparam [4:0] REG_SEQ_CMD = 5'd20;
    localparam [4:0] REG_SEQ_DATA = 5'd21;
    localparam [31:0] ID_VALUE = 32'h46524552;

    localparam [1:0] ST_IDLE = 2'd0;
    localparam [1:0] ST_LAUNCH = 2'd1;
    localparam [1:0] ST_WAIT = 2'd2;
    localparam [1:0] ST_RESPOND = 2'd3;

    // csr_clk domain

    reg         port_open;
    reg         aw_full;
    reg  [13:0] aw_addr;
    reg         w_full;
    reg  [27:0] w_data;
    reg  [3:0]  w_strb;
    reg         ar_full;
    reg  [13:0] ar_addr;
    reg  [1:0]  state;
    reg         refuse;
    reg         write_in_reset;
    reg         read_in_reset;
    reg         req;
    reg         req_write;
    reg  [4:0]  req_index;
    reg  [27:0] req_wdata;
    reg  [3:0]  req_strb;
    reg         bvalid_held;
    reg         rvalid_held;
    reg         resp_error;
    reg  [31:0] rdata_held;

    // core registers sampled by the csr domain
    reg         ack;
    reg  [31:0] rsp_rdata;
    reg  [1:0]  irq_status;
    reg  [1:0]  irq_enable;

    wire        aw_take = s_axi_awvalid & port_open & ~aw_full;
    wire        w_take = s_axi_wvalid & port_open & ~w_full;
    wire        ar_take = s_axi_arvalid & port_open & ~ar_full;
    wire        b_take = bvalid_held & s_axi_bready & port_open;
    wire        r_take = rvalid_held & s_axi_rready & port_open;

    wire        write_waiting = aw_full & w_full;
    wire [13:0] select_addr = write_waiting ? aw_addr : ar_addr;
    wire        select_mapped = (select_addr[13:5] == 9'd0) & (select_addr[4:0] <= REG_SEQ_DATA);
    wire        select_command = (select_addr[4:0] == REG_STREAM_CMD) | (select_addr[4:0] == REG_SEQ_CMD);
    wire        select_bad_strobe = select_command & (w_strb != 4'hF);
    wire        select_bad_op = (select_addr[4:0] == REG_STREAM_CMD) & (w_data[13:12] == 2'd3);
    wire        select_refuse = ~select_mapped | (write_waiting & (select_bad_strobe | select_bad_op));

    // The ports close at once on csr_rst_n and open with the synchronized
    // release, so that every handshake the logic sees is one that the
    // master saw too.
    always @(posedge csr_clk or negedge csr_rst_async_n) begin
        if (!csr_rst_async_n) begin
            port_open <= 1'b0;
        end else begin
            port_open <= csr_rst_sync_n;
        end
    end

    // address and data holding
    always @(posedge csr_clk) begin
        if (!csr_rst_sync_n) begin
            aw_full <= 1'b0;
        end else if (aw_take) begin
            aw_full <= 1'b1;
        end else if (b_take) begin
            aw_full <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (!csr_rst_sync_n) begin
            w_full <= 1'b0;
        end else if (w_take) begin
            w_full <= 1'b1;
        end else if (b_take) begin
            w_full <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (!csr_rst_sync_n) begin
            ar_full <= 1'b0;
        end else if (ar_take) begin
            ar_full <= 1'b1;
        end else if (r_take) begin
            ar_full <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (aw_take) begin
            aw_addr <= s_axi_awaddr[15:2];
        end
    end

    always @(posedge csr_clk) begin
        if (w_take) begin
            w_data <= s_axi_wdata[27:0];
            w_strb <= s_axi_wstrb;
        end
    end

    always @(posedge csr_clk) begin
        if (ar_take) begin
            ar_addr <= s_axi_araddr[15:2];
        end
    end

    // An access of which any part was taken while the core domain was in
    // reset is refused, even when the core is back by the time it launches.
    always @(posedge csr_clk) begin
        if (!csr_rst_sync_n) begin
            write_in_reset <= 1'b0;
            read_in_reset <= 1'b0;
        end else begin
            if (b_take) begin
                write_in_reset <= 1'b0;
            end else if (~rst_sync_n & (aw_full | w_full | aw_take | w_take)) begin
                write_in_reset <= 1'b1;
            end
            if (r_take) begin
                read_in_reset <= 1'b0;
            end else if (~rst_sync_n & (ar_full | ar_take)) begin
                read_in_reset <= 1'b1;
            end
        end
    end

    // access sequencing
    // An access is selected one cycle before req can rise. A handshake that
    // the logic takes after csr_rst_n falls therefore reaches req no earlier
    // than the edge at which the synchronous reset clears it.
    always @(posedge csr_clk) begin
        if (!csr_rst_sync_n) begin
            state <= ST_IDLE;
            req <= 1'b0;
            bvalid_held <= 1'b0;
            rvalid_held <= 1'b0;
            resp_error <= 1'b0;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (write_waiting | ar_full) begin
                        state <= ST_LAUNCH;
                    end
                end
                ST_LAUNCH: begin
                    if (refuse | ~rst_sync_n | (req_write ? write_in_reset : read_in_reset)) begin
                        state <= ST_RESPOND;
                        resp_error <= 1'b1;
                        bvalid_held <= req_write;
                        rvalid_held <= ~req_write;
                    end else if (!ack) begin
                        state <= ST_WAIT;
                        req <= 1'b1;
                    end
                end
                ST_WAIT: begin
                    if (!rst_sync_n) begin
                        state <= ST_RESPOND;
                        req <= 1'b0;
                        resp_error <= 1'b1;
                        bvalid_held <= req_write;
                        rvalid_held <= ~req_write;
                    end else if (ack) begin
                        state <= ST_RESPOND;
                        req <= 1'b0;
                        resp_error <= 1'b0;
                        bvalid_held <= req_write;
                        rvalid_held <= ~req_write;
                    end
                end
                default: begin
                    if (b_take | r_take) begin
                        state <= ST_IDLE;
                        bvalid_held <= 1'b0;
                        rvalid_held <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge csr_clk) begin
        if (state == ST_IDLE) begin
            refuse <= select_refuse;
            req_write <= write_waiting;
            req_index <= select_addr[4:0];
            req_wdata <= w_data;
            req_strb <= w_strb;
        end
    end

    always @(posedge csr_clk) begin
        if (state == ST_LAUNCH) begin
            rdata_held <= 32'd0;
        end else if (state == ST_WAIT & ack & rst_sync_n) begin
            rdata_held <= rsp_rdata;
        end
    end

    always @(posedge csr_clk or negedge csr_rst_async_n) begin
        if (!csr_rst_async_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

    assign s_axi_awready = port_open & ~aw_full;
    assign s_axi_wready = port_open & ~w_full;
    assign s_axi_arready = port_open & ~ar_full;
    assign s_axi_bvalid = port_open & bvalid_held;
    assign s_axi_bresp = {resp_error, 1'b0};
    assign s_axi_rvalid = port_open & rvalid_held;
    assign s_axi_rdata = rdata_held;
    assign s_axi_rresp = {resp_error, 1'b0};

    // clk domain

    reg         busy;
    reg         orphan;
    reg         done_seen;
    reg  [1:0]  cmd_bank;
    reg         cmd_copy;
    reg  [3:0]  timeout;
    reg  [27:0] threshold;
    reg  [31:0] latent_events;
    reg  [31:0] tick_overruns;
    reg  [95:0] stream_words;
    reg  [15:0] seq_data;
    reg  [3:0]  vd_valid_in;
    reg  [11:0] vd_reason_in;
    reg  [3:0]  latent_in;
    reg  [3:0]  overrun_in;
    reg  [3:0]  init_in;
    reg  [3:0]  sweep_in;
    reg         seq_init_in;
    reg  [31:0] read_value;
    wire [255:0] reason_counts;

    wire        init_all = (&init_in) & seq_init_in;
    wire        is_command = req_write & ((req_index == REG_STREAM_CMD) | (req_index == REG_SEQ_CMD));
    wire        take = req & ~ack & ~busy & (init_all | ~is_command);
    wire        write_take = take & req_write;
    wire        stream_take = write_take & (req_index == REG_STREAM_CMD);
    wire        seq_take = write_take & (req_index == REG_SEQ_CMD);
    wire        stream_finish = |(cmd_done & cmd_valid);
    wire        seq_finish = seq_cmd_done & seq_cmd_valid;
    wire [1:0]  irq_clear = (write_take & (req_index == REG_IRQ_STATUS) & req_strb[0]) ? req_wdata[1:0] : 2'b00;
    wire [2:0]  latent_count = {2'b00, latent_in[0]} + {2'b00, latent_in[1]} + {2'b00, latent_in[2]} + {2'b00, latent_in[3]};

    // Clock gates of the clk domain's registers that hold in most cycles:
    // each gate opens in reset and in the cycles in which its registers'
    // own conditions below may load them, so that those conditions stay
    // as they were and decide alone what is loaded.
    wire count_events = |latent_in | (|overrun_in);
    wire config_clk;
    wire command_clk;
    wire stream_clk;
    wire seq_data_clk;
    wire events_clk;
    wire response_clk;

    frer_icg u_config_gate (.clk(clk), .enable(~rst_sync_n | write_take), .test_enable(scan_en), .gated_clk(config_clk));
    frer_icg u_command_gate (.clk(clk), .enable(stream_take | seq_take), .test_enable(scan_en), .gated_clk(command_clk));
    frer_icg u_stream_gate (.clk(clk), .enable(~rst_sync_n | (stream_finish & cmd_copy)), .test_enable(scan_en), .gated_clk(stream_clk));
    frer_icg u_seq_data_gate (.clk(clk), .enable(~rst_sync_n | seq_finish | write_take), .test_enable(scan_en), .gated_clk(seq_data_clk));
    frer_icg u_events_gate (.clk(clk), .enable(~rst_sync_n | count_events), .test_enable(scan_en), .gated_clk(events_clk));
    frer_icg u_response_gate (.clk(clk), .enable(take & ~req_write), .test_enable(scan_en), .gated_clk(response_clk));

    // bank and generator inputs
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            vd_valid_in <= 4'd0;
            latent_in <= 4'd0;
            overrun_in <= 4'd0;
            init_in <= 4'd0;
            sweep_in <= 4'd0;
            seq_init_in <= 1'b0;
            done_seen <= 1'b0;
        end else begin
            vd_valid_in <= vd_valid;
            latent_in <= latent_event;
            overrun_in <= tick_overrun;
            init_in <= init_done;
            sweep_in <= sweep_busy;
            seq_init_in <= seq_init_done;
            done_seen <= stream_finish | seq_finish;
        end
    end

    always @(posedge clk) begin
        vd_reason_in <= vd_reason;
    end

    // access handshake
    // Completion waits for the registered done, so ack depends only on
    // registers that rst_sync_n resets. A command whose req fell while it
    // ran ends without ack, because a new req may be up by then.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            ack <= 1'b0;
            busy <= 1'b0;
            orphan <= 1'b0;
        end else begin
            if (take & ~is_command) begin
                ack <= 1'b1;
            end else if (busy & done_seen) begin
                ack <= req & ~orphan;
            end else if (!req) begin
                ack <= 1'b0;
            end

            if (take & is_command) begin
                busy <= 1'b1;
            end else if (done_seen) begin
                busy <= 1'b0;
            end

            if (done_seen) begin
                orphan <= 1'b0;
            end else if (busy & ~req) begin
                orphan <= 1'b1;
            end
        end
    end

    // stream commands
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            cmd_valid <= 4'd0;
        end else if (stream_take) begin
            cmd_valid <= 4'd1 << req_wdata[1:0];
        end else begin
            cmd_valid <= cmd_valid & ~cmd_done;
        end
    end

    always @(posedge command_clk) begin
        if (stream_take) begin
            cmd_op <= req_wdata[13:12];
            cmd_row <= req_wdata[9:2];
            cmd_bank <= req_wdata[1:0];
            cmd_copy <= req_wdata[13:12] != 2'd2;
        end
    end

    always @(posedge stream_clk) begin
        if (!rst_sync_n) begin
            stream_words <= 96'd0;
        end else if (stream_finish & cmd_copy) begin
            stream_words <= cmd_rdata[96 * cmd_bank +: 96];
        end
    end

    // sequence commands
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            seq_cmd_valid <= 1'b0;
        end else if (seq_take) begin
            seq_cmd_valid <= 1'b1;
        end else if (seq_cmd_done) begin
            seq_cmd_valid <= 1'b0;
        end
    end

    always @(posedge command_clk) begin
        if (seq_take) begin
            seq_cmd_write <= req_wdata[16];
            seq_cmd_stream <= req_wdata[7:0];
            seq_cmd_wdata <= seq_data;
        end
    end

    always @(posedge seq_data_clk) begin
        if (!rst_sync_n) begin
            seq_data <= 16'd0;
        end else if (seq_finish & ~seq_cmd_write) begin
            seq_data <= seq_cmd_rdata;
        end else if (write_take & (req_index == REG_SEQ_DATA)) begin
            if (req_strb[0]) begin
                seq_data[7:0] <= req_wdata[7:0];
            end
            if (req_strb[1]) begin
                seq_data[15:8] <= req_wdata[15:8];
            end
        end
    end

    // configuration
    always @(posedge config_clk) begin
        if (!rst_sync_n) begin
            timeout <= 4'hF;
            threshold <= 28'h0000010;
            irq_enable <= 2'b00;
        end else if (write_take) begin
            if (req_index == REG_CONFIG & req_strb[0]) begin
                timeout <= req_wdata[3:0];
            end
            if (req_index == REG_THRESHOLD) begin
                if (req_strb[0]) begin
                    threshold[7:0] <= req_wdata[7:0];
                end
                if (req_strb[1]) begin
                    threshold[15:8] <= req_wdata[15:8];
                end
                if (req_strb[2]) begin
                    threshold[23:16] <= req_wdata[23:16];
                end
                if (req_strb[3]) begin
                    threshold[27:24] <= req_wdata[27:24];
                end
            end
            if (req_index == REG_IRQ_ENABLE & req_strb[0]) begin
                irq_enable <= req_wdata[1:0];
            end
        end
    end

    assign cfg_timeout = timeout;
    assign cfg_latent_threshold = threshold;

    // interrupts and event counters
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            irq_status <= 2'b00;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | {|overrun_in, |latent_in};
        end
    end

    always @(posedge events_clk) begin
        if (!rst_sync_n) begin
            latent_events <= 32'd0;
            tick_overruns <= 32'd0;
        end else begin
            latent_events <= latent_events + {29'd0, latent_count};
            tick_overruns <= tick_overruns + {31'd0, |overrun_in};
        end
    end

    genvar reason;
    generate
        for (reason = 0; reason < 8; reason = reason + 1) begin : g_reason
            localparam [2:0] CODE = reason;
            reg  [31:0] count;
            wire [3:0]  hit;
            wire [2:0]  step;

            assign hit[0] = vd_valid_in[0] & (vd_reason_in[2:0] == CODE);
            assign hit[1] = vd_valid_in[1] & (vd_reason_in[5:3] == CODE);
            assign hit[2] = vd_valid_in[2] & (vd_reason_in[8:6] == CODE);
            assign hit[3] = vd_valid_in[3] & (vd_reason_in[11:9] == CODE);
            assign step = {2'b00, hit[0]} + {2'b00, hit[1]} + {2'b00, hit[2]} + {2'b00, hit[3]};

            // the count holds in cycles without a verdict of its reason
            wire count_clk;

            frer_icg u_count_gate (.clk(clk), .enable(~rst_sync_n | (|hit)), .test_enable(scan_en), .gated_clk(count_clk));

            always @(posedge count_clk) begin
                if (!rst_sync_n) begin
                    count <= 32'd0;
                end else begin
                    count <= count + {29'd0, step};
                end
            end

            assign reason_counts[32 * reason +: 32] = count;
        end
    endgenerate

    // register reads
    always @(*) begin
        case (req_index)
            REG_ID: read_value = ID_VALUE;
            REG_CONFIG: read_value = {28'd0, timeout};
            REG_THRESHOLD: read_value = {4'd0, threshold};
            REG_IRQ_STATUS: read_value = {30'd0, irq_status};
            REG_IRQ_ENABLE: read_value = {30'd0, irq_enable};
            REG_STATUS: read_value = {30'd0, |sweep_in, init_all};
            REG_LATENT_EVENTS: read_value = latent_events;
            REG_TICK_OVERRUNS: read_value = tick_overruns;
            5'd8: read_value = reason_counts[31:0];
            5'd9: read_value = reason_counts[63:32];
            5'd10: read_value = reason_counts[95:64];
            5'd11: read_value = reason_counts[127:96];
            5'd12: read_value = reason_counts[159:128];
            5'd13: read_value = reason_counts[191:160];
            5'd14: read_value = reason_counts[223:192];
            5'd15: read_value = reason_counts[255:224];
            REG_STREAM_WORD0: read_value = stream_words[31:0];
            REG_STREAM_WORD1: read_value = stream_words[63:32];
            REG_STREAM_WORD2: read_value = stream_words[95:64];
            REG_SEQ_DATA: read_value = {16'd0, seq_data};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge response_clk) begin
        if (take & ~req_write) begin
            rsp_rdata <= read_value;
        end
    end

endmodule
