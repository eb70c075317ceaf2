module frer_clkgen (
    input  clk,
    input  csr_phase,
    input  test_mode,
    output csr_clk
);

    reg phase_seen;

    always @(posedge clk) begin
        phase_seen <= csr_phase;
    end

    // the gate opens in the cycle after a registered high phase, which is
    // the cycle in which csr_phase is high again, so csr_clk rises with the
    // chip's CSR clock
    frer_icg u_gate (
        .clk(clk),
        .enable(~phase_seen),
        .test_enable(test_mode),
        .gated_clk(csr_clk)
    );

endmodule
