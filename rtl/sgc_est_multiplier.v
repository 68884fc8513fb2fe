// Estimator multiplier, 18 x 18 signed

module sgc_est_multiplier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               issue,
    input  wire signed [17:0] operand_a,
    input  wire signed [17:0] operand_b,
    output reg  signed [35:0] product
);

    reg               valid_operands;
    reg               valid_partial;
    reg signed [17:0] held_a;
    reg signed [17:0] held_b;
    reg signed [17:0] staged_a;
    reg signed [8:0]  staged_b_high;
    reg signed [26:0] partial_low;

    wire signed [26:0] low_product  = held_a * $signed({1'b0, held_b[8:0]});
    wire signed [35:0] high_product = staged_a * staged_b_high;

    // Track stage occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_operands <= 1'b0;
            valid_partial  <= 1'b0;
        end else begin
            valid_operands <= issue;
            valid_partial  <= valid_operands;
        end
    end

    // Register operands
    always @(posedge clk) begin
        if (issue) begin
            held_a <= operand_a;
            held_b <= operand_b;
        end
    end

    // Form the low half product and keep the high operands
    always @(posedge clk) begin
        if (valid_operands) begin
            partial_low   <= low_product;
            staged_a      <= held_a;
            staged_b_high <= held_b[17:9];
        end
    end

    // Add the high half product to the low one
    always @(posedge clk) begin
        if (valid_partial) begin
            product <= (high_product <<< 9) + $signed({{9{partial_low[26]}}, partial_low});
        end
    end

endmodule
