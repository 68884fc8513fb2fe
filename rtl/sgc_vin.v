// Video input

module sgc_vin (
    input  wire        clk,
    input  wire        gclk,
    input  wire        rst_n,

    input  wire        vid_in_valid,
    input  wire        vid_in_sof,
    input  wire        vid_in_sol,
    input  wire [39:0] vid_in_pair,
    input  wire [19:0] vid_in_luma,

    input  wire        control_valid,
    input  wire [10:0] out_height,

    output reg         vin_valid,
    output reg         vin_sof,
    output reg         vin_sol,
    output reg  [39:0] vin_pair,
    output reg  [19:0] vin_luma,
    output reg  [10:0] vin_line,
    output reg  [9:0]  vin_pair_index,
    output reg         vin_locked,
    output reg         frame_start,
    output reg         gen_frame_start,
    output reg         out_line_start,
    output wire        clock_enable
);

    localparam [10:0] LINE_LAST = 11'd2047;
    localparam [10:0] GEN_LINE  = 11'd16;

    reg activity;
    reg activity_delayed;

    // Lock on the first frame start once the control set is known
    // Once locked, every frame start is taken, because an AHB reset alone clears
    // control_valid until its restore while the core keeps its control set.
    wire lock_now = vid_in_sof & (vin_locked | control_valid);
    wire accept   = vin_locked | lock_now;

    // Count line periods from the frame start, saturating
    wire [10:0] line_next = vid_in_sof ? 11'd0 :
                            (vin_line == LINE_LAST) ? LINE_LAST : vin_line + 11'd1;

    // Output line y starts at the start of input line y + 17
    wire [10:0] out_line_number = vin_line - GEN_LINE;
    wire        out_line_begin  = vid_in_sol & ~vid_in_sof & vin_locked &
                                  (vin_line >= GEN_LINE) & (vin_line != LINE_LAST) &
                                  (out_line_number < out_height);

    // Last valid pair of input line 16 in the previous clock
    wire gen_begin = vin_locked & vin_valid & (vin_line == GEN_LINE) &
                     (~vid_in_valid | vid_in_sol);

    // Hold the unit clock for two clocks after the last port event to end its pulses
    wire port_activity = vid_in_valid | vid_in_sol | vid_in_sof;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activity         <= 1'b0;
            activity_delayed <= 1'b0;
        end else begin
            activity         <= port_activity;
            activity_delayed <= activity;
        end
    end

    assign clock_enable = port_activity | activity | activity_delayed;

    // Register the strobes and track the raster
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            vin_valid       <= 1'b0;
            vin_sof         <= 1'b0;
            vin_sol         <= 1'b0;
            vin_line        <= 11'd0;
            vin_pair_index  <= 10'd0;
            vin_locked      <= 1'b0;
            frame_start     <= 1'b0;
            gen_frame_start <= 1'b0;
            out_line_start  <= 1'b0;
        end else begin
            vin_valid       <= vid_in_valid & accept;
            vin_sof         <= lock_now;
            vin_sol         <= vid_in_sol & accept;
            frame_start     <= lock_now;
            gen_frame_start <= gen_begin;
            out_line_start  <= out_line_begin;

            if (lock_now) begin
                vin_locked <= 1'b1;
            end

            if (vid_in_sol & accept) begin
                vin_line <= line_next;
            end

            if (vid_in_sol) begin
                vin_pair_index <= 10'd0;
            end else if (vin_valid) begin
                vin_pair_index <= vin_pair_index + 10'd1;
            end
        end
    end

    // Pixel registers load only with a valid pair
    always @(posedge gclk) begin
        if (vid_in_valid) begin
            vin_pair <= vid_in_pair;
            vin_luma <= vid_in_luma;
        end
    end

endmodule
