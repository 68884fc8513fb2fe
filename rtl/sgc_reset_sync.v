// Reset synchronizer

module sgc_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_sync
);

    reg stage1;
    reg stage2;

    // Assert at once, release on the second clock edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Take the reset from the port in test mode
    // A kit multiplexer keeps the bypass a plain choice, because synthesis
    // otherwise joins the port to the synchronizer's output with a consensus term.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_sync)
    );

endmodule
