module frer_lane (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          desc_valid,
    output reg     desc_ready,
    input  [31:0]  desc_data,
    output [3:0]   offer_valid,
    output [147:0] offer_data,
    input  [3:0]   grant,
    input          slot_release
);

    // write and read counts, one bit wider than the tag
    reg  [5:0] write_count;
    reg  [5:0] read_count;
    reg  [5:0] outstanding;

    wire       accept = desc_valid & desc_ready;
    wire [4:0] arrival_tag = write_count[4:0];
    wire [4:0] read_tag = read_count[4:0];
    wire       queue_empty = (write_count == read_count);

    // queue entries
    wire [1023:0] queue_flat;

    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : queue
            wire       entry_clk;
            reg [31:0] word;

            frer_icg u_icg (
                .clk(clk),
                .enable(accept & (arrival_tag == entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= desc_data;
            end

            assign queue_flat[32*entry +: 32] = word;
        end
    endgenerate

    wire [31:0] queue_head = queue_flat[32*read_tag +: 32];

    // window fill, lowest free slot, one descriptor per cycle
    reg  [15:0] candidate;
    reg  [5:0]  order;

    wire [3:0] window_valid = candidate[3:0] | candidate[7:4] | candidate[11:8] | candidate[15:12];
    wire [3:0] free = ~window_valid;
    wire [3:0] fill_slot;

    assign fill_slot[0] = free[0];
    assign fill_slot[1] = free[1] & ~free[0];
    assign fill_slot[2] = free[2] & ~free[1] & ~free[0];
    assign fill_slot[3] = free[3] & ~free[2] & ~free[1] & ~free[0];

    wire        window_room = |free;
    wire        refill = window_room & ~queue_empty;
    wire        direct = window_room & queue_empty & accept;
    wire        load = refill | direct;
    wire [3:0]  load_slot = fill_slot & {4{load}};
    wire [36:0] load_word = refill ? {read_tag, queue_head} : {arrival_tag, desc_data};

    // window slots
    wire [147:0] window_flat;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : window
            wire       slot_clk;
            reg [36:0] word;

            frer_icg u_icg (
                .clk(clk),
                .enable(load_slot[slot]),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= load_word;
            end

            assign window_flat[37*slot +: 37] = word;
        end
    endgenerate

    // oldest entry per bank, older[4*i+j] set when slot i holds the older one
    wire [15:0] older;

    assign older[0] = 1'b0;
    assign older[1] = order[0];
    assign older[2] = order[1];
    assign older[3] = order[2];
    assign older[4] = ~order[0];
    assign older[5] = 1'b0;
    assign older[6] = order[3];
    assign older[7] = order[4];
    assign older[8] = ~order[1];
    assign older[9] = ~order[3];
    assign older[10] = 1'b0;
    assign older[11] = order[5];
    assign older[12] = ~order[2];
    assign older[13] = ~order[4];
    assign older[14] = ~order[5];
    assign older[15] = 1'b0;

    wire [15:0] select;

    genvar bank;
    genvar i;
    genvar j;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : offer
            for (i = 0; i < 4; i = i + 1) begin : pick
                wire [3:0] beaten;

                for (j = 0; j < 4; j = j + 1) begin : rival
                    assign beaten[j] = candidate[4*bank+j] & older[4*j+i];
                end

                assign select[4*bank+i] = candidate[4*bank+i] & ~|beaten;
            end

            assign offer_data[37*bank +: 37] = (window_flat[36:0] & {37{select[4*bank]}})
                                             | (window_flat[73:37] & {37{select[4*bank+1]}})
                                             | (window_flat[110:74] & {37{select[4*bank+2]}})
                                             | (window_flat[147:111] & {37{select[4*bank+3]}});
            assign offer_valid[bank] = |candidate[4*bank +: 4];
        end
    endgenerate

    // granted entries leave at the end of the cycle
    wire [3:0] leave;

    generate
        for (i = 0; i < 4; i = i + 1) begin : exit
            assign leave[i] = |(grant & {select[12+i], select[8+i], select[4+i], select[i]});
        end
    endgenerate

    // window state
    wire [5:0] order_next;

    assign order_next[0] = load_slot[1] | (order[0] & ~load_slot[0]);
    assign order_next[1] = load_slot[2] | (order[1] & ~load_slot[0]);
    assign order_next[2] = load_slot[3] | (order[2] & ~load_slot[0]);
    assign order_next[3] = load_slot[2] | (order[3] & ~load_slot[1]);
    assign order_next[4] = load_slot[3] | (order[4] & ~load_slot[1]);
    assign order_next[5] = load_slot[3] | (order[5] & ~load_slot[2]);

    // candidate[4*bank+i] holds slot i valid for that bank as a register,
    // which keeps the bank decode out of the grant loop
    wire [3:0]  load_bank = 4'd1 << load_word[23:22];
    wire [15:0] candidate_next;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : target
            assign candidate_next[4*bank +: 4] = (candidate[4*bank +: 4] & ~leave) | (load_slot & {4{load_bank[bank]}});
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= 16'd0;
            order <= 6'd0;
        end else begin
            candidate <= candidate_next;
            order <= order_next;
        end
    end

    // counts and ready
    wire [5:0] count_idle = outstanding - {5'd0, slot_release};
    wire [5:0] count_accept = count_idle + 6'd1;
    wire [5:0] count_next = accept ? count_accept : count_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 6'd0;
            read_count <= 6'd0;
            outstanding <= 6'd0;
            desc_ready <= 1'b0;
        end else begin
            write_count <= write_count + {5'd0, accept};
            read_count <= read_count + {5'd0, load};
            outstanding <= count_next;
            desc_ready <= ~count_next[5];
        end
    end

endmodule
