// Clocked reset synchronizer

module sgc_reset_sync_clocked (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_sync
);

    reg stage1;
    reg stage2;

    // Assert and release on the second clock edge
    // The port reaches only the first stage's D, so the output changes just after a clock edge both ways.
    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Take the reset from the port in test mode
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_sync)
    );

endmodule
