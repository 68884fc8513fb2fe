// Sequential 18 x 12 signed product

module sgc_match_product (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire signed [17:0] multiplicand,
    input  wire signed [11:0] multiplier,
    output reg                done,
    output wire signed [29:0] product
);

    reg signed [17:0] held;
    reg [30:0]        partial;
    reg [3:0]         count;

    // Add the multiplicand for each set bit, least first; the sign bit weighs -2^11
    wire signed [18:0] addend = partial[0] ? ((count == 4'd1) ? -{held[17], held} : {held[17], held}) : 19'sd0;
    wire signed [18:0] upper = $signed(partial[30:12]) + addend;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= (count == 4'd1);
            if (start)
                count <= 4'd12;
            else if (count != 4'd0)
                count <= count - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            held <= multiplicand;
            partial <= {19'd0, multiplier};
        end else if (count != 4'd0) begin
            partial <= {upper[18], upper, partial[11:1]};
        end
    end

    assign product = partial[29:0];

endmodule
