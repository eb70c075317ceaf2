module frer_bank #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // operation register of the crossbar
    input  wire        op_valid,
    input  wire [2:0]  op_kind,
    input  wire [7:0]  op_row,
    input  wire [15:0] op_seq,
    input  wire [3:0]  op_lane,
    input  wire [4:0]  op_tag,
    input  wire [4:0]  op_port,
    input  wire        op_ttype,

    // own slot request
    output wire        req_valid,
    output wire        req_urgent,
    output wire [2:0]  req_kind,
    output wire [7:0]  req_row,
    input  wire        req_grant,

    // stream commands
    input  wire        cmd_valid,
    input  wire [1:0]  cmd_op,
    input  wire [7:0]  cmd_row,
    output reg         cmd_done,
    output reg  [95:0] cmd_rdata,

    // sweep and status
    input  wire        tick,
    input  wire [3:0]  cfg_timeout,
    input  wire [27:0] cfg_latent_threshold,
    output wire        init_done,
    output wire        sweep_busy,
    output reg         latent_event,
    output wire        tick_overrun,

    // verdict
    output reg         vd_valid,
    output reg  [3:0]  vd_lane,
    output reg  [4:0]  vd_tag,
    output reg         vd_discard,
    output reg  [2:0]  vd_reason,
    output reg  [4:0]  vd_port,
    output reg         vd_ttype
);

    localparam [2:0]  KIND_DESCRIPTOR = 3'd0;
    localparam [2:0]  KIND_SWEEP      = 3'd1;
    localparam [2:0]  KIND_READ       = 3'd2;
    localparam [2:0]  KIND_CLEAR      = 3'd3;
    localparam [95:0] INIT_WORDS      = {32'd0, 32'd0, 32'h0000_8000};

    wire        visit_valid;
    wire        visit_urgent;
    wire [7:0]  visit_row;
    wire        visit_grant;
    wire        init_write;
    wire [7:0]  init_row;
    wire [95:0] read_words;
    wire        write_enable;
    wire [7:0]  write_row;
    wire [95:0] write_words;

    reg         cmd_issued;

    // valids and write flags of the pipeline, on the free clock
    reg         read_valid;
    reg         capture_valid;
    reg         compute_valid;
    reg         result_write;
    reg         delay1_write;
    reg         delay2_write;

    // own request, a stream command ahead of a sweep visit
    wire cmd_request = cmd_valid & init_done & ~cmd_issued;

    assign req_valid   = cmd_request | visit_valid;
    assign req_urgent  = cmd_request | visit_urgent;
    assign req_kind    = cmd_request ? ({1'b0, cmd_op} + 3'd2) : KIND_SWEEP;
    assign req_row     = cmd_request ? cmd_row : visit_row;
    assign visit_grant = req_grant & ~cmd_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cmd_issued <= 1'b0;
        else if (req_grant & cmd_request)
            cmd_issued <= 1'b1;
        else if (cmd_done)
            cmd_issued <= 1'b0;
    end

    frer_sweep u_sweep (
        .clk          (clk),
        .rst_n        (rst_n),
        .tick         (tick),
        .visit_grant  (visit_grant),
        .visit_valid  (visit_valid),
        .visit_urgent (visit_urgent),
        .visit_row    (visit_row),
        .init_write   (init_write),
        .init_row     (init_row),
        .init_done    (init_done),
        .sweep_busy   (sweep_busy),
        .tick_overrun (tick_overrun)
    );

    // macros, words 0 to 2
    frer_sram_256x32 u_word0 (
        .clk     (clk),
        .rd_en   (op_valid),
        .rd_addr (op_row),
        .rd_data (read_words[31:0]),
        .wr_en   (write_enable),
        .wr_addr (write_row),
        .wr_data (write_words[31:0])
    );

    frer_sram_256x32 u_word1 (
        .clk     (clk),
        .rd_en   (op_valid),
        .rd_addr (op_row),
        .rd_data (read_words[63:32]),
        .wr_en   (write_enable),
        .wr_addr (write_row),
        .wr_data (write_words[63:32])
    );

    frer_sram_256x32 u_word2 (
        .clk     (clk),
        .rd_en   (op_valid),
        .rd_addr (op_row),
        .rd_data (read_words[95:64]),
        .wr_en   (write_enable),
        .wr_addr (write_row),
        .wr_data (write_words[95:64])
    );

    // Clock gates of the pipeline's fields. A stage's fields load only in a
    // cycle that brings it an operation or a write, and hold otherwise, since
    // nothing reads them in a cycle without one: the bypass compares the rows
    // of writes only, the verdict masks its fields with the descriptor's
    // valid, the recovery's writes and latent events need a valid operation,
    // and port b writes result words only with result_write. The valids and
    // write flags themselves stay on the free clock.
    wire read_clk;
    wire capture_clk;
    wire compute_clk;
    wire result_clk;
    wire delay1_clk;
    wire delay2_clk;
    wire delay3_clk;

    frer_icg u_read_gate (.clk(clk), .enable(op_valid), .test_enable(scan_en), .gated_clk(read_clk));
    frer_icg u_capture_gate (.clk(clk), .enable(read_valid), .test_enable(scan_en), .gated_clk(capture_clk));
    frer_icg u_compute_gate (.clk(clk), .enable(capture_valid), .test_enable(scan_en), .gated_clk(compute_clk));
    frer_icg u_result_gate (.clk(clk), .enable(compute_valid), .test_enable(scan_en), .gated_clk(result_clk));
    frer_icg u_delay1_gate (.clk(clk), .enable(result_write), .test_enable(scan_en), .gated_clk(delay1_clk));
    frer_icg u_delay2_gate (.clk(clk), .enable(delay1_write), .test_enable(scan_en), .gated_clk(delay2_clk));
    frer_icg u_delay3_gate (.clk(clk), .enable(delay2_write), .test_enable(scan_en), .gated_clk(delay3_clk));

    // read stage, rows are marked initialized at the address stage
    reg         read_init;
    reg  [2:0]  read_kind;
    reg  [7:0]  read_row;
    reg  [15:0] read_seq;
    reg  [14:0] read_info;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_init  <= 1'b0;
        end else begin
            read_valid <= op_valid;
            read_init  <= init_done;
        end
    end

    always @(posedge read_clk) begin
        read_kind <= op_kind;
        read_row  <= op_row;
        read_seq  <= op_seq;
        read_info <= {op_lane, op_tag, op_port, op_ttype};
    end

    // capture stage
    reg         capture_init;
    reg  [2:0]  capture_kind;
    reg  [7:0]  capture_row;
    reg  [15:0] capture_seq;
    reg  [14:0] capture_info;
    reg  [95:0] capture_words;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_init  <= 1'b0;
        end else begin
            capture_valid <= read_valid;
            capture_init  <= read_init;
        end
    end

    always @(posedge capture_clk) begin
        capture_kind  <= read_kind;
        capture_row   <= read_row;
        capture_seq   <= read_seq;
        capture_info  <= read_info;
        capture_words <= read_words;
    end

    // compute stage and the four older results
    reg         compute_init;
    reg  [2:0]  compute_kind;
    reg  [7:0]  compute_row;
    reg  [15:0] compute_seq;
    reg  [14:0] compute_info;
    reg  [95:0] compute_words;
    reg  [4:0]  compute_select;

    reg  [7:0]  result_row;
    reg  [95:0] result_words;
    reg  [7:0]  delay1_row;
    reg  [95:0] delay1_words;
    reg  [7:0]  delay2_row;
    reg  [95:0] delay2_words;
    reg  [95:0] delay3_words;

    // bypass select, newest first
    wire compute_write = compute_valid & compute_init;
    wire hit_compute   = compute_write & (compute_row == capture_row);
    wire hit_result    = result_write & (result_row == capture_row);
    wire hit_delay1    = delay1_write & (delay1_row == capture_row);
    wire hit_delay2    = delay2_write & (delay2_row == capture_row);

    wire [4:0] select_next;

    assign select_next[0] = hit_compute;
    assign select_next[1] = hit_result & ~hit_compute;
    assign select_next[2] = hit_delay1 & ~hit_result & ~hit_compute;
    assign select_next[3] = hit_delay2 & ~hit_delay1 & ~hit_result & ~hit_compute;
    assign select_next[4] = ~(hit_delay2 | hit_delay1 | hit_result | hit_compute);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compute_valid  <= 1'b0;
            compute_init   <= 1'b0;
            compute_select <= 5'b10000;
        end else begin
            compute_valid  <= capture_valid;
            compute_init   <= capture_init;
            compute_select <= select_next;
        end
    end

    always @(posedge compute_clk) begin
        compute_kind  <= capture_kind;
        compute_row   <= capture_row;
        compute_seq   <= capture_seq;
        compute_info  <= capture_info;
        compute_words <= capture_words;
    end

    wire [95:0] merged_words = ({96{compute_select[0]}} & result_words)
                             | ({96{compute_select[1]}} & delay1_words)
                             | ({96{compute_select[2]}} & delay2_words)
                             | ({96{compute_select[3]}} & delay3_words)
                             | ({96{compute_select[4]}} & compute_words);

    wire [95:0] new_words;
    wire        new_discard;
    wire [2:0]  new_reason;
    wire        new_latent;
    wire        new_write;

    frer_recover u_recover (
        .valid                (compute_valid),
        .kind                 (compute_kind),
        .initialized          (compute_init),
        .seq                  (compute_seq),
        .word0_in             (merged_words[31:0]),
        .word1_in             (merged_words[63:32]),
        .word2_in             (merged_words[95:64]),
        .cfg_timeout          (cfg_timeout),
        .cfg_latent_threshold (cfg_latent_threshold),
        .word0_out            (new_words[31:0]),
        .word1_out            (new_words[63:32]),
        .word2_out            (new_words[95:64]),
        .discard              (new_discard),
        .reason               (new_reason),
        .latent_event         (new_latent),
        .write                (new_write)
    );

    // result register, verdict fields are 0 in a cycle without a verdict
    wire compute_descriptor = compute_valid & (compute_kind == KIND_DESCRIPTOR);
    wire compute_command    = compute_valid & (compute_kind[2] | compute_kind[1]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_write <= 1'b0;
            delay1_write <= 1'b0;
            delay2_write <= 1'b0;
            cmd_done     <= 1'b0;
            latent_event <= 1'b0;
            vd_valid     <= 1'b0;
            vd_lane      <= 4'd0;
            vd_tag       <= 5'd0;
            vd_discard   <= 1'b0;
            vd_reason    <= 3'd0;
            vd_port      <= 5'd0;
            vd_ttype     <= 1'b0;
        end else begin
            result_write <= new_write;
            delay1_write <= result_write;
            delay2_write <= delay1_write;
            cmd_done     <= compute_command;
            latent_event <= new_latent;
            vd_valid     <= compute_descriptor;
            vd_lane      <= compute_info[14:11] & {4{compute_descriptor}};
            vd_tag       <= compute_info[10:6] & {5{compute_descriptor}};
            vd_discard   <= new_discard & compute_descriptor;
            vd_reason    <= new_reason & {3{compute_descriptor}};
            vd_port      <= compute_info[5:1] & {5{compute_descriptor}};
            vd_ttype     <= compute_info[0] & compute_descriptor;
        end
    end

    always @(posedge result_clk) begin
        result_row   <= compute_row;
        result_words <= new_words;
    end

    always @(posedge delay1_clk) begin
        delay1_row   <= result_row;
        delay1_words <= result_words;
    end

    always @(posedge delay2_clk) begin
        delay2_row   <= delay1_row;
        delay2_words <= delay1_words;
    end

    always @(posedge delay3_clk) begin
        delay3_words <= delay2_words;
    end

    // words of a read from before the operation, held for the command interface
    wire rdata_load = compute_valid & ((compute_kind == KIND_READ) | (compute_kind == KIND_CLEAR));
    wire rdata_clk;

    frer_icg u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_load),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        cmd_rdata <= merged_words;
    end

    // port b, initialization rows until init_done
    assign write_enable = init_write | result_write;
    assign write_row    = init_write ? init_row : result_row;
    assign write_words  = init_write ? INIT_WORDS : result_words;

endmodule
