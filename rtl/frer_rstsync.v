module frer_rstsync (
    input  clk,
    input  rst_pin_n,
    input  test_mode,
    output rst_async_n,
    output rst_sync_n
);

    reg [1:0] async_stage;
    reg [1:0] sync_stage;

    // asserted at once, released on the second edge
    always @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
            async_stage <= 2'b00;
        end else begin
            async_stage <= {async_stage[0], 1'b1};
        end
    end

    // plain flops, so assertion and release both land on clock edges
    always @(posedge clk) begin
        sync_stage <= {sync_stage[0], rst_pin_n};
    end

    // bypass in scan test
    assign rst_async_n = test_mode ? rst_pin_n : async_stage[1];
    assign rst_sync_n = test_mode ? rst_pin_n : sync_stage[1];

endmodule
