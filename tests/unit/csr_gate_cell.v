// behavioural stand-in for the kit's clock gate cell, for unit benches only
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg open_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            open_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & open_latched;

endmodule
