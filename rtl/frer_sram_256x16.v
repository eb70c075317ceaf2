module frer_sram_256x16 (
    input  wire        clk,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [15:0] rd_data,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [15:0] wr_data
);

    // port a reads, port b writes, bist tied off
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (rd_addr),
        .A_DIN       (16'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        (16'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

endmodule
