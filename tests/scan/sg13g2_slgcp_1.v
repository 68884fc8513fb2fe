// Clock gate model for simulation

// The kit's Liberty gives the integrated clock gate no function, so the cell models that are made from
// the Liberty leave it out. The enable latch is open while the clock is low.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
