// Coordinate generator with its unit clock running free

module mutant_cgen_free (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         gen_frame_start,
    input  wire         out_line_start,
    input  wire [10:0]  out_width,
    input  wire [10:0]  out_height,
    input  wire [15:0]  param_t,
    input  wire [15:0]  param_r,
    input  wire [15:0]  param_z,
    input  wire [15:0]  param_k,
    output wire         read_request,
    output wire [11:0]  read_bank_enable,
    output wire [131:0] read_address,
    output wire [48:0]  pair_info,
    output wire         clock_enable
);

    // Tick the unit on every clock and keep W and H even
    // The unit's own flip-flops see their inputs only at their clock, so the states that they reach with the
    // gate are a subset of those reached here.
    sgc_cgen u_cgen (
        .clk              (clk),
        .gclk             (clk),
        .rst_n            (rst_n),
        .gen_frame_start  (gen_frame_start),
        .out_line_start   (out_line_start),
        .out_width        ({out_width[10:1], 1'b0}),
        .out_height       ({out_height[10:1], 1'b0}),
        .param_t          (param_t),
        .param_r          (param_r),
        .param_z          (param_z),
        .param_k          (param_k),
        .read_request     (read_request),
        .read_bank_enable (read_bank_enable),
        .read_address     (read_address),
        .pair_info        (pair_info),
        .clock_enable     (clock_enable)
    );

endmodule
