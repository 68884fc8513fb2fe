// Frame-store relay

module sgc_fsbus (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         fs_in_valid,
    input  wire [143:0] fs_in_data,
    output reg          fs_out_valid,
    output reg  [143:0] fs_out_data,
    output wire         clock_enable
);

    reg         stage_valid;
    reg [143:0] stage_data;
    wire        stage_clk;
    wire        output_clk;

    // Valid bits on the free clock
    // The reset asserts as well as releases just after an fs_clk edge, so stage_valid, the enable of the
    // output stage's gate, changes only then. The output valid bit clears on the edge after the reset,
    // so a word that the first stage took before the reset still leaves with its data.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= fs_in_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fs_out_valid <= 1'b0;
        end else begin
            fs_out_valid <= stage_valid;
        end
    end

    // Gate each data stage by the valid bit it loads with
    sgc_clock_gate u_stage_gate (
        .clk         (gclk),
        .enable      (fs_in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    sgc_clock_gate u_output_gate (
        .clk         (gclk),
        .enable      (stage_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // First stage at the west edge
    always @(posedge stage_clk) begin
        stage_data <= fs_in_data;
    end

    // Second stage at the east edge, kept through a reset
    always @(posedge output_clk) begin
        fs_out_data <= stage_data;
    end

    assign clock_enable = fs_in_valid | stage_valid;

endmodule
