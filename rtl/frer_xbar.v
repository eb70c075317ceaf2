module frer_xbar #(
    parameter LANES = 12
) (
    input                     clk,
    input                     rst_n,
    input  [LANES*4-1:0]      lane_offer_valid,
    input  [LANES*4*37-1:0]   lane_offer_data,
    output [LANES*4-1:0]      lane_grant,
    input  [3:0]              bank_req_valid,
    input  [3:0]              bank_req_urgent,
    input  [11:0]             bank_req_kind,
    input  [31:0]             bank_req_row,
    output [3:0]              bank_req_grant,
    output reg [3:0]          op_valid,
    output reg [11:0]         op_kind,
    output reg [31:0]         op_row,
    output reg [63:0]         op_seq,
    output reg [15:0]         op_lane,
    output reg [19:0]         op_tag,
    output reg [19:0]         op_port,
    output reg [3:0]          op_ttype
);

    genvar bank;
    genvar lane;
    genvar other;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : arbiter
            wire [LANES-1:0]       request;
            wire [LANES-1:0]       pick;
            wire [LANES-1:0]       past_pick;
            wire [LANES*LANES-1:0] ahead;
            reg  [LANES-1:0]       after_last;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : offer
                assign request[lane] = lane_offer_valid[4*lane+bank];
            end

            // round robin from the lane after the one granted last. The
            // precedence matrix depends on registers alone, so an offer that
            // arrives late in the cycle passes one AND-OR level to its grant.
            for (lane = 0; lane < LANES; lane = lane + 1) begin : order
                for (other = 0; other < LANES; other = other + 1) begin : rival
                    if (other < lane) begin : lower
                        assign ahead[LANES*lane+other] = after_last[other] | ~after_last[lane];
                    end else if (other > lane) begin : higher
                        assign ahead[LANES*lane+other] = after_last[other] & ~after_last[lane];
                    end else begin : self
                        assign ahead[LANES*lane+other] = 1'b0;
                    end
                end

                assign pick[lane] = request[lane] & ~|(request & ahead[LANES*lane +: LANES]);
            end

            assign past_pick[0] = 1'b0;

            for (lane = 1; lane < LANES; lane = lane + 1) begin : prefix
                assign past_pick[lane] = |pick[lane-1:0];
            end

            // urgent bank request first, then lanes, then the bank
            wire urgent = bank_req_valid[bank] & bank_req_urgent[bank];
            wire any_lane = |request;
            wire lane_wins = any_lane & ~urgent;

            assign bank_req_grant[bank] = bank_req_valid[bank] & (urgent | ~any_lane);

            for (lane = 0; lane < LANES; lane = lane + 1) begin : grant
                assign lane_grant[4*lane+bank] = pick[lane] & ~urgent;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    after_last <= {LANES{1'b1}};
                end else if (lane_wins) begin
                    after_last <= past_pick;
                end
            end

            // chosen lane offer
            reg [36:0] word;
            reg [3:0]  number;
            integer    index;

            always @* begin
                word = 37'd0;
                number = 4'd0;
                for (index = 0; index < LANES; index = index + 1) begin
                    word = word | (lane_offer_data[37*(4*index+bank) +: 37] & {37{pick[index]}});
                    number = number | (index[3:0] & {4{pick[index]}});
                end
            end

            // operation register
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    op_valid[bank] <= 1'b0;
                end else begin
                    op_valid[bank] <= any_lane | bank_req_valid[bank];
                end
            end

            always @(posedge clk) begin
                if (lane_wins) begin
                    op_kind[3*bank +: 3] <= 3'd0;
                    op_row[8*bank +: 8] <= word[31:24];
                    op_seq[16*bank +: 16] <= word[21:6];
                    op_lane[4*bank +: 4] <= number;
                    op_tag[5*bank +: 5] <= word[36:32];
                    op_port[5*bank +: 5] <= word[5:1];
                    op_ttype[bank] <= word[0];
                end else begin
                    op_kind[3*bank +: 3] <= bank_req_kind[3*bank +: 3] & {3{bank_req_valid[bank]}};
                    op_row[8*bank +: 8] <= bank_req_row[8*bank +: 8] & {8{bank_req_valid[bank]}};
                    op_seq[16*bank +: 16] <= 16'd0;
                    op_lane[4*bank +: 4] <= 4'd0;
                    op_tag[5*bank +: 5] <= 5'd0;
                    op_port[5*bank +: 5] <= 5'd0;
                    op_ttype[bank] <= 1'b0;
                end
            end
        end
    endgenerate

endmodule
