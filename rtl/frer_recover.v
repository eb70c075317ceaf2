module frer_recover (
    input  wire        valid,
    input  wire [2:0]  kind,
    input  wire        initialized,
    input  wire [15:0] seq,
    input  wire [31:0] word0_in,
    input  wire [31:0] word1_in,
    input  wire [31:0] word2_in,
    input  wire [3:0]  cfg_timeout,
    input  wire [27:0] cfg_latent_threshold,
    output reg  [31:0] word0_out,
    output reg  [31:0] word1_out,
    output reg  [31:0] word2_out,
    output wire        discard,
    output wire [2:0]  reason,
    output wire        latent_event,
    output wire        write
);

    localparam [2:0] KIND_DESCRIPTOR = 3'd0;
    localparam [2:0] KIND_SWEEP      = 3'd1;
    localparam [2:0] KIND_CLEAR      = 3'd3;
    localparam [2:0] KIND_RESET      = 3'd4;

    // row fields
    wire [15:0] expected  = word0_in[31:16];
    wire        take_any  = word0_in[15];
    wire [14:0] history   = word0_in[14:0];
    wire [3:0]  age       = word1_in[31:28];
    wire [27:0] passed    = word1_in[27:0];
    wire        latent    = word2_in[28];
    wire [27:0] discarded = word2_in[27:0];

    // window position, the distance D - 1 = S - E taken as a 4-bit difference and three
    // compares of the upper 12 bits, so no carry runs through all 16 bits inside the loop
    wire [4:0]  low_difference = {1'b0, seq[3:0]} - {1'b0, expected[3:0]};
    wire [3:0]  distance       = low_difference[3:0];
    wire        borrow         = low_difference[4];
    wire [11:0] seq_upper_less = seq[15:4] - 12'd1;
    wire [11:0] seq_upper_more = seq[15:4] + 12'd1;
    wire        upper_same     = expected[15:4] == seq[15:4];
    wire        upper_less     = expected[15:4] == seq_upper_less;
    wire        upper_more     = expected[15:4] == seq_upper_more;
    wire        upper_zero     = borrow ? upper_less : upper_same;
    wire        upper_ones     = borrow ? upper_same : upper_more;
    wire        lower_zero     = ~|distance;
    wire        lower_ones     = &distance;
    wire        in_order       = upper_zero & lower_zero;
    wire        advance        = upper_zero & ~lower_ones;
    wire        newest         = upper_ones & lower_ones;
    wire        behind         = upper_ones & ~lower_ones;

    // history positions
    wire [14:0] shifted   = {history[13:0], 1'b1} << distance;
    wire [14:0] late_mask = 15'h4000 >> distance;
    wire        seen      = |(history & late_mask);

    // descriptor outcome
    wire        duplicate     = ~take_any & (newest | (behind & seen));
    wire        keep_expected = ~take_any & (newest | behind);
    wire [15:0] next_expected = seq + 16'd1;
    wire [15:0] desc_expected = keep_expected ? expected : next_expected;
    wire [14:0] desc_history  = ({15{~take_any & advance}} & shifted)
                              | ({15{~take_any & behind}} & (history | late_mask))
                              | ({15{~take_any & newest}} & history);
    wire [27:0] passed_inc    = passed + 28'd1;
    wire [27:0] discarded_inc = discarded + 28'd1;

    reg  [2:0]  desc_reason;

    always @* begin
        if (take_any)
            desc_reason = 3'd4;
        else if (in_order)
            desc_reason = 3'd0;
        else if (advance)
            desc_reason = 3'd1;
        else if (newest)
            desc_reason = 3'd6;
        else if (behind & seen)
            desc_reason = 3'd7;
        else if (behind)
            desc_reason = 3'd2;
        else
            desc_reason = 3'd3;
    end

    // sweep visit
    wire        age_live = |age;
    wire        expire   = age == 4'd1;
    wire [3:0]  age_next = age - {3'd0, age_live};

    // latent test from the signs of p - d - t - 1 and d - p - t - 1,
    // each a carry-save sum of three terms and a single carry chain
    wire [29:0] passed_wide    = {2'b00, passed};
    wire [29:0] discarded_wide = {2'b00, discarded};
    wire [29:0] limit_wide     = ~{2'b00, cfg_latent_threshold};
    wire [29:0] lead_sum       = passed_wide ^ ~discarded_wide ^ limit_wide;
    wire [28:0] lead_carry     = (passed_wide[28:0] & ~discarded_wide[28:0])
                               | (passed_wide[28:0] & limit_wide[28:0])
                               | (~discarded_wide[28:0] & limit_wide[28:0]);
    wire [29:0] lag_sum        = discarded_wide ^ ~passed_wide ^ limit_wide;
    wire [28:0] lag_carry      = (discarded_wide[28:0] & ~passed_wide[28:0])
                               | (discarded_wide[28:0] & limit_wide[28:0])
                               | (~passed_wide[28:0] & limit_wide[28:0]);
    wire [29:0] lead_total     = lead_sum + {lead_carry, 1'b1};
    wire [29:0] lag_total      = lag_sum + {lag_carry, 1'b1};
    wire        apart          = ~lead_total[29] | ~lag_total[29];
    wire        flag_set       = ~latent & apart;

    // new row, a read keeps it
    always @* begin
        word0_out = word0_in;
        word1_out = word1_in;
        word2_out = {3'd0, word2_in[28:0]};
        case (kind)
            KIND_DESCRIPTOR: begin
                word0_out = {desc_expected, 1'b0, desc_history};
                if (duplicate)
                    word2_out = {3'd0, latent, discarded_inc};
                else
                    word1_out = {cfg_timeout, passed_inc};
            end
            KIND_SWEEP: begin
                word1_out = {age_next, passed};
                word2_out = {3'd0, latent | apart, discarded};
                if (expire)
                    word0_out = {expected, 1'b1, 15'd0};
            end
            KIND_CLEAR: begin
                word1_out = {age, 28'd0};
                word2_out = 32'd0;
            end
            KIND_RESET: begin
                word0_out = {expected, 1'b1, 15'd0};
            end
            default: begin
            end
        endcase
    end

    // verdict
    assign discard      = initialized & duplicate;
    assign reason       = initialized ? desc_reason : 3'd5;
    assign latent_event = valid & initialized & (kind == KIND_SWEEP) & flag_set;
    assign write        = valid & initialized;

endmodule
