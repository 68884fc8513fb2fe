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
    assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
