module frer_sweep (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       tick,
    input  wire       visit_grant,
    output wire       visit_valid,
    output wire       visit_urgent,
    output wire [7:0] visit_row,
    output wire       init_write,
    output wire [7:0] init_row,
    output reg        init_done,
    output wire       sweep_busy,
    output reg        tick_overrun
);

    reg       tick_sample;
    reg       tick_last;
    reg       busy;
    reg [8:0] wait_count;
    reg [7:0] row;

    wire tick_rise   = tick_sample & ~tick_last;
    wire start       = tick_rise & init_done & ~busy;
    wire last_row    = &row;
    wire visit_taken = busy & visit_grant;

    // tick
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_sample  <= 1'b0;
            tick_last    <= 1'b0;
            tick_overrun <= 1'b0;
        end else begin
            tick_sample  <= tick;
            tick_last    <= tick_sample;
            tick_overrun <= tick_rise & (busy | ~init_done);
        end
    end

    // row pointer, shared by initialization and sweep
    // it wraps to 0 at the end of both, so a sweep starts at row 0 without a load
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            row <= 8'd0;
        else if (~init_done | visit_taken)
            row <= row + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            init_done <= 1'b0;
        else if (last_row)
            init_done <= 1'b1;
    end

    // sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (start)
            busy <= 1'b1;
        else if (visit_taken & last_row)
            busy <= 1'b0;
    end

    // visit urgency after 256 cycles of waiting
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wait_count <= 9'd0;
        else if (~busy | visit_grant)
            wait_count <= 9'd0;
        else if (~wait_count[8])
            wait_count <= wait_count + 9'd1;
    end

    assign visit_valid  = busy;
    assign visit_urgent = wait_count[8];
    assign visit_row    = row;
    assign init_write   = ~init_done;
    assign init_row     = row;
    assign sweep_busy   = busy;

endmodule
