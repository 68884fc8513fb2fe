// Estimator parameter bank

module sgc_est_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load_software,
    input  wire        load_fit,
    input  wire        apply_fit,
    input  wire [2:0]  alpha_shift,
    input  wire [15:0] sw_param_t,
    input  wire [15:0] sw_param_r,
    input  wire [15:0] sw_param_z,
    input  wire [15:0] sw_param_k,
    input  wire [15:0] result_t,
    input  wire [15:0] result_r,
    input  wire [15:0] result_z,
    input  wire [15:0] result_k,
    output reg  [15:0] param_t,
    output reg  [15:0] param_r,
    output reg  [15:0] param_z,
    output reg  [15:0] param_k,
    output reg  [15:0] fit_t,
    output reg  [15:0] fit_r,
    output reg  [15:0] fit_z,
    output reg  [15:0] fit_k
);

    // Smoothing shift, 0 acts as 1 and 5 to 7 as 4
    wire [2:0] alpha = alpha_shift == 3'd0 ? 3'd1 : alpha_shift > 3'd4 ? 3'd4 : alpha_shift;

    // Add a smoothed step and saturate to the limits
    function [15:0] smoothed;
        input signed [15:0] value;
        input signed [15:0] step;
        input        [2:0]  shift;
        input signed [16:0] low;
        input signed [16:0] high;
        reg   signed [16:0] sum;
        begin
            sum = $signed({value[15], value}) + ($signed({step[15], step}) >>> shift);
            if (sum > high) begin
                smoothed = high[15:0];
            end else if (sum < low) begin
                smoothed = low[15:0];
            end else begin
                smoothed = sum[15:0];
            end
        end
    endfunction

    wire [15:0] next_t = smoothed(param_t, result_t, alpha, -17'sd5120, 17'sd4095);
    wire [15:0] next_r = smoothed(param_r, result_r, alpha, -17'sd32768, 17'sd32767);
    wire [15:0] next_z = smoothed(param_z, result_z, alpha, -17'sd32768, 17'sd32767);
    wire [15:0] next_k = smoothed(param_k, result_k, alpha, -17'sd32768, 17'sd32767);

    // Current set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            param_t <= 16'd0;
            param_r <= 16'd0;
            param_z <= 16'd0;
            param_k <= 16'd0;
        end else if (load_software) begin
            param_t <= sw_param_t;
            param_r <= sw_param_r;
            param_z <= sw_param_z;
            param_k <= sw_param_k;
        end else if (apply_fit) begin
            param_t <= next_t;
            param_r <= next_r;
            param_z <= next_z;
            param_k <= next_k;
        end
    end

    // Fitted residual
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_t <= 16'd0;
            fit_r <= 16'd0;
            fit_z <= 16'd0;
            fit_k <= 16'd0;
        end else if (load_fit) begin
            fit_t <= result_t;
            fit_r <= result_r;
            fit_z <= result_z;
            fit_k <= result_k;
        end
    end

endmodule
