module frer_seqgen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // sequence number requests
    input  wire        seq_req_valid,
    output reg         seq_req_ready,
    input  wire [7:0]  seq_req_stream,
    output reg         seq_rsp_valid,
    output reg  [7:0]  seq_rsp_stream,
    output reg  [15:0] seq_rsp_number,

    // sequence commands
    input  wire        seq_cmd_valid,
    input  wire        seq_cmd_write,
    input  wire [7:0]  seq_cmd_stream,
    input  wire [15:0] seq_cmd_wdata,
    output reg         seq_cmd_done,
    output reg  [15:0] seq_cmd_rdata,
    output reg         seq_init_done
);

    reg  [7:0]  init_row;
    reg         cmd_slot;
    reg         cmd_issued;

    wire [15:0] read_number;
    wire        write_enable;
    wire [7:0]  write_row;
    wire [15:0] write_number;

    // zero fill after reset
    wire init_write = ~seq_init_done;
    wire init_last  = &init_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_row      <= 8'd0;
            seq_init_done <= 1'b0;
        end else if (init_write) begin
            init_row      <= init_row + 8'd1;
            seq_init_done <= init_last;
        end
    end

    // a command takes the next slot, in which seq_req_ready is low
    wire cmd_pending = seq_cmd_valid & seq_init_done & ~cmd_issued & ~cmd_slot;
    wire accept      = seq_req_valid & seq_req_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_slot      <= 1'b0;
            cmd_issued    <= 1'b0;
            seq_req_ready <= 1'b0;
        end else begin
            cmd_slot      <= cmd_pending;
            seq_req_ready <= seq_init_done & ~cmd_pending;
            if (cmd_slot)
                cmd_issued <= 1'b1;
            else if (seq_cmd_done)
                cmd_issued <= 1'b0;
        end
    end

    reg         address_valid;
    reg         address_cmd;
    reg  [7:0]  address_stream;

    reg         read_valid;
    reg         read_cmd;
    reg  [7:0]  read_stream;

    reg         compute_valid;
    reg         compute_cmd;
    reg  [7:0]  compute_stream;
    reg  [15:0] compute_number;
    reg  [3:0]  compute_select;

    reg         result_write;
    reg  [7:0]  result_stream;
    reg  [15:0] result_number;
    reg         delay1_write;
    reg  [7:0]  delay1_stream;
    reg  [15:0] delay1_number;
    reg  [15:0] delay2_number;

    // Clock gates of the pipeline's fields, as in the banks: a stage's fields
    // load only in a cycle that brings it a request, a command or a write,
    // and nothing reads them in other cycles. The response fields load in a
    // cycle with a response and in the one after it, in which they return to
    // zero, and hold zero otherwise. The valids stay on the free clock.
    wire response = compute_valid & ~compute_cmd;
    wire address_clk;
    wire read_clk;
    wire compute_clk;
    wire result_clk;
    wire delay1_clk;
    wire delay2_clk;
    wire response_clk;

    frer_icg u_address_gate (.clk(clk), .enable(accept | cmd_slot), .test_enable(scan_en), .gated_clk(address_clk));
    frer_icg u_read_gate (.clk(clk), .enable(address_valid), .test_enable(scan_en), .gated_clk(read_clk));
    frer_icg u_compute_gate (.clk(clk), .enable(read_valid), .test_enable(scan_en), .gated_clk(compute_clk));
    frer_icg u_result_gate (.clk(clk), .enable(compute_valid), .test_enable(scan_en), .gated_clk(result_clk));
    frer_icg u_delay1_gate (.clk(clk), .enable(result_write), .test_enable(scan_en), .gated_clk(delay1_clk));
    frer_icg u_delay2_gate (.clk(clk), .enable(delay1_write), .test_enable(scan_en), .gated_clk(delay2_clk));
    frer_icg u_response_gate (.clk(clk), .enable(response | seq_rsp_valid), .test_enable(scan_en), .gated_clk(response_clk));

    // address stage

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_cmd   <= 1'b0;
        end else begin
            address_valid <= accept | cmd_slot;
            address_cmd   <= cmd_slot;
        end
    end

    always @(posedge address_clk) begin
        address_stream <= cmd_slot ? seq_cmd_stream : seq_req_stream;
    end

    frer_sram_256x16 u_numbers (
        .clk     (clk),
        .rd_en   (address_valid),
        .rd_addr (address_stream),
        .rd_data (read_number),
        .wr_en   (write_enable),
        .wr_addr (write_row),
        .wr_data (write_number)
    );

    // read stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_cmd   <= 1'b0;
        end else begin
            read_valid <= address_valid;
            read_cmd   <= address_cmd;
        end
    end

    always @(posedge read_clk) begin
        read_stream <= address_stream;
    end

    // compute stage and the three older results
    // bypass select, newest first
    wire hit_compute = compute_valid & (compute_stream == read_stream);
    wire hit_result  = result_write & (result_stream == read_stream);
    wire hit_delay1  = delay1_write & (delay1_stream == read_stream);

    wire [3:0] select_next;

    assign select_next[0] = hit_compute;
    assign select_next[1] = hit_result & ~hit_compute;
    assign select_next[2] = hit_delay1 & ~hit_result & ~hit_compute;
    assign select_next[3] = ~(hit_delay1 | hit_result | hit_compute);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compute_valid  <= 1'b0;
            compute_cmd    <= 1'b0;
            compute_select <= 4'b1000;
        end else begin
            compute_valid  <= read_valid;
            compute_cmd    <= read_cmd;
            compute_select <= select_next;
        end
    end

    always @(posedge compute_clk) begin
        compute_stream <= read_stream;
        compute_number <= read_number;
    end

    wire [15:0] current = ({16{compute_select[0]}} & result_number)
                        | ({16{compute_select[1]}} & delay1_number)
                        | ({16{compute_select[2]}} & delay2_number)
                        | ({16{compute_select[3]}} & compute_number);

    wire [15:0] written = seq_cmd_write ? seq_cmd_wdata : current;
    wire [15:0] next    = compute_cmd ? written : current + 16'd1;

    // result register, the response is 0 in a cycle without one
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_write   <= 1'b0;
            delay1_write   <= 1'b0;
            seq_rsp_valid  <= 1'b0;
            seq_cmd_done   <= 1'b0;
        end else begin
            result_write   <= compute_valid;
            delay1_write   <= result_write;
            seq_rsp_valid  <= response;
            seq_cmd_done   <= compute_valid & compute_cmd;
        end
    end

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_rsp_stream <= 8'd0;
            seq_rsp_number <= 16'd0;
        end else begin
            seq_rsp_stream <= compute_stream & {8{response}};
            seq_rsp_number <= current & {16{response}};
        end
    end

    always @(posedge result_clk) begin
        result_stream  <= compute_stream;
        result_number  <= next;
    end

    always @(posedge delay1_clk) begin
        delay1_stream  <= result_stream;
        delay1_number  <= result_number;
    end

    always @(posedge delay2_clk) begin
        delay2_number  <= delay1_number;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            seq_cmd_rdata <= 16'd0;
        else if (compute_valid & compute_cmd)
            seq_cmd_rdata <= current;
    end

    // port b, zeros until seq_init_done
    assign write_enable = init_write | result_write;
    assign write_row    = init_write ? init_row : result_stream;
    assign write_number = init_write ? 16'd0 : result_number;

endmodule
