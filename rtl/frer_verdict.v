module frer_verdict #(
    parameter LANES = 12
) (
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input  [3:0]             vd_valid,
    input  [15:0]            vd_lane,
    input  [19:0]            vd_tag,
    input  [3:0]             vd_discard,
    input  [11:0]            vd_reason,
    input  [19:0]            vd_port,
    input  [3:0]             vd_ttype,
    output reg [LANES-1:0]   verd_valid,
    output reg [LANES-1:0]   verd_discard,
    output reg [3*LANES-1:0] verd_reason,
    output reg [5*LANES-1:0] verd_port,
    output reg [LANES-1:0]   verd_tag,
    output [LANES-1:0]       slot_release
);

    // bank results, {discard, reason, port, ttype}
    wire [39:0]  result;
    wire [127:0] tag_match;

    genvar bank;
    genvar slot;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : source
            assign result[10*bank +: 10] = {vd_discard[bank], vd_reason[3*bank +: 3], vd_port[5*bank +: 5], vd_ttype[bank]};

            for (slot = 0; slot < 32; slot = slot + 1) begin : decode
                assign tag_match[32*bank+slot] = (vd_tag[5*bank +: 5] == slot);
            end
        end
    endgenerate

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : reorder
            reg  [4:0]  head;
            reg  [31:0] slot_valid;
            wire [3:0]  arrive;
            wire [3:0]  at_head;
            wire [31:0] head_select;
            wire [31:0] write;
            wire [319:0] slot_flat;

            for (bank = 0; bank < 4; bank = bank + 1) begin : arrival
                assign arrive[bank] = vd_valid[bank] & (vd_lane[4*bank +: 4] == lane);
                assign at_head[bank] = arrive[bank] & (vd_tag[5*bank +: 5] == head);
            end

            // slots, written only by a verdict that is not the head
            for (slot = 0; slot < 32; slot = slot + 1) begin : entry
                wire [3:0] hit;
                wire [1:0] from;
                wire       entry_clk;
                reg  [9:0] word;

                assign hit[0] = arrive[0] & tag_match[slot];
                assign hit[1] = arrive[1] & tag_match[32+slot];
                assign hit[2] = arrive[2] & tag_match[64+slot];
                assign hit[3] = arrive[3] & tag_match[96+slot];
                // at most one bank hits a slot, since a lane never has two
                // outstanding descriptors with one tag
                assign from = {hit[3] | hit[2], hit[3] | hit[1]};
                assign head_select[slot] = (head == slot);
                assign write[slot] = |hit & ~head_select[slot];

                frer_icg u_icg (
                    .clk(clk),
                    .enable(write[slot]),
                    .test_enable(scan_en),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= result[10*from +: 10];
                end

                assign slot_flat[10*slot +: 10] = word;
            end

            // oldest verdict out
            wire       head_ready = slot_valid[head];
            wire [9:0] head_word = slot_flat[10*head +: 10];
            wire       leave = head_ready | (|at_head);
            wire [9:0] pass_word = (result[9:0] & {10{at_head[0]}})
                                 | (result[19:10] & {10{at_head[1]}})
                                 | (result[29:20] & {10{at_head[2]}})
                                 | (result[39:30] & {10{at_head[3]}});
            wire [9:0] out_word = head_ready ? head_word : pass_word;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head <= 5'd0;
                    slot_valid <= 32'd0;
                    verd_valid[lane] <= 1'b0;
                    verd_discard[lane] <= 1'b0;
                    verd_reason[3*lane +: 3] <= 3'd0;
                    verd_port[5*lane +: 5] <= 5'd0;
                    verd_tag[lane] <= 1'b0;
                end else begin
                    head <= head + {4'd0, leave};
                    slot_valid <= (slot_valid | write) & ~head_select;
                    verd_valid[lane] <= leave;
                    verd_discard[lane] <= out_word[9];
                    verd_reason[3*lane +: 3] <= out_word[8:6];
                    verd_port[5*lane +: 5] <= out_word[5:1];
                    verd_tag[lane] <= out_word[0];
                end
            end
        end
    endgenerate

    assign slot_release = verd_valid;

endmodule
