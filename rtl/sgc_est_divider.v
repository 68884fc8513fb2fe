// Estimator divider, one quotient bit a clock

module sgc_est_divider (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire               cancel,
    input  wire        [35:0] dividend,
    input  wire        [16:0] divisor,
    input  wire               negative,
    output reg                done,
    output wire signed [17:0] quotient
);

    reg        running;
    reg  [4:0] count;
    reg [16:0] remainder;
    reg [16:0] pending_bits;
    reg [16:0] held_divisor;
    reg        overflow;
    reg        held_negative;

    wire [17:0] trial      = {remainder, pending_bits[16]};
    wire        trial_fits = trial >= {1'b0, held_divisor};
    wire [16:0] reduced    = trial[16:0] - held_divisor;
    wire        too_large  = dividend[35:17] >= {2'b00, divisor};

    wire [16:0] magnitude = overflow ? 17'h1FFFF : pending_bits;
    assign quotient = held_negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

    // Sequence the iterations
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count   <= 5'd0;
            done    <= 1'b0;
        end else begin
            done <= running && count == 5'd1 && !cancel;
            if (cancel) begin
                running <= 1'b0;
                count   <= 5'd0;
            end else if (start) begin
                running <= 1'b1;
                count   <= 5'd17;
            end else if (running) begin
                count <= count - 5'd1;
                if (count == 5'd1) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // Load the operands and divide
    // Quotient bits enter the dividend register as its bits leave, so it ends holding the quotient.
    always @(posedge clk) begin
        if (start) begin
            remainder     <= dividend[33:17];
            pending_bits  <= dividend[16:0];
            held_divisor  <= divisor;
            overflow      <= too_large;
            held_negative <= negative;
        end else if (running) begin
            remainder     <= trial_fits ? reduced : trial[16:0];
            pending_bits  <= {pending_bits[15:0], trial_fits};
        end
    end

endmodule
