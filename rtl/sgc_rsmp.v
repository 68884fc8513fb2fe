// Resampler

module sgc_rsmp (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         read_request,
    input  wire [48:0]  pair_info,
    input  wire [719:0] read_data,
    output reg          vid_out_valid,
    output reg          vid_out_sof,
    output reg          vid_out_sol,
    output reg  [39:0]  vid_out_pair,
    output wire         clock_enable
);

    // Follow the pair while the line store reads it
    reg        d1_valid;
    reg        d2_valid;
    reg        d3_valid;
    reg [48:0] d1_info;
    reg [48:0] d2_info;
    reg [48:0] d3_info;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
            d1_info <= 49'd0;
            d2_info <= 49'd0;
            d3_info <= 49'd0;
        end else begin
            d1_valid <= read_request;
            d2_valid <= d1_valid;
            d3_valid <= d2_valid;
            if (read_request) begin
                d1_info <= pair_info;
            end
            if (d1_valid) begin
                d2_info <= d1_info;
            end
            if (d2_valid) begin
                d3_info <= d2_info;
            end
        end
    end

    // Unpack the pair once its words are captured
    wire        info_first       = d3_info[0];
    wire        info_frame_first = d3_info[1];
    wire        info_top_odd     = d3_info[2];
    wire        info_single_row  = d3_info[3];
    wire [2:0]  info_bank        = d3_info[6:4];
    wire [1:0]  info_offset_a    = d3_info[8:7];
    wire [2:0]  info_offset_b    = d3_info[12:10];
    wire [1:0]  info_phase       = d3_info[14:13];
    wire        info_edge_a      = d3_info[15];
    wire        info_edge_b      = d3_info[16];
    wire        info_edge_chroma = d3_info[17];
    wire [30:0] info_fractions   = d3_info[48:18];
    wire        info_bottom_odd  = info_single_row ? info_top_odd : ~info_top_odd;

    // Drop the top bit of pixel a's offset, which is at most 3 (phase 2 plus one pixel)
    wire        unused_offset_a  = d3_info[9];

    integer i;

    // Select each sample in the even and the odd bank group, then order the two rows (stage 1)
    function [9:0] pick_four;
        input [1:0] index;
        input [9:0] sample_0;
        input [9:0] sample_1;
        input [9:0] sample_2;
        input [9:0] sample_3;
        begin
            case (index)
                2'd0: pick_four = sample_0;
                2'd1: pick_four = sample_1;
                2'd2: pick_four = sample_2;
                default: pick_four = sample_3;
            endcase
        end
    endfunction

    function [9:0] pick_six;
        input [2:0] index;
        input [59:0] samples;
        begin
            case (index)
                3'd0: pick_six = samples[9:0];
                3'd1: pick_six = samples[19:10];
                3'd2: pick_six = samples[29:20];
                3'd3: pick_six = samples[39:30];
                3'd4: pick_six = samples[49:40];
                default: pick_six = samples[59:50];
            endcase
        end
    endfunction

    // Order the column samples as luma a left, right, luma b left, right, Cb left, Cr left, Cb right, Cr right
    wire [79:0] group_samples [0:1];

    genvar c;
    genvar g;
    genvar w;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_group
            wire [9:0] window_luma   [0:6];
            wire [9:0] window_chroma [0:5];
            wire [9:0] chroma        [0:3];

            // Rotate the group so that the window's first word comes first
            for (w = 0; w < 7; w = w + 1) begin : g_window
                wire [3:0]  bank_sum = {1'b0, info_bank} + w / 3;
                wire [2:0]  bank     = bank_sum >= 4'd6 ? bank_sum[2:0] - 3'd6 : bank_sum[2:0];
                wire [59:0] luma_candidates;

                for (c = 0; c < 6; c = c + 1) begin : g_luma
                    assign luma_candidates[c * 10 +: 10] = read_data[g * 360 + c * 60 + (w % 3) * 20 +: 10];
                end

                assign window_luma[w] = pick_six(bank, luma_candidates);

                if (w < 6) begin : g_chroma
                    wire [59:0] chroma_candidates;

                    for (c = 0; c < 6; c = c + 1) begin : g_chroma_bank
                        assign chroma_candidates[c * 10 +: 10] = read_data[g * 360 + c * 60 + (w % 3) * 20 + 10 +: 10];
                    end

                    assign window_chroma[w] = pick_six(bank, chroma_candidates);
                end
            end

            // Pick chroma columns by the phase. It never exceeds 2, so the last fourth choice is a placeholder
            for (c = 0; c < 4; c = c + 1) begin : g_chroma_column
                assign chroma[c] = pick_four(info_phase, window_chroma[c], window_chroma[c + 1], window_chroma[c + 2], window_chroma[c == 3 ? 5 : c + 3]);
            end

            wire [9:0] luma_a_left  = pick_four(info_offset_a, window_luma[0], window_luma[1], window_luma[2], window_luma[3]);
            wire [9:0] luma_a_next  = pick_four(info_offset_a, window_luma[1], window_luma[2], window_luma[3], window_luma[4]);
            wire [9:0] luma_b_left  = pick_six(info_offset_b, {window_luma[5], window_luma[4], window_luma[3], window_luma[2], window_luma[1], window_luma[0]});
            wire [9:0] luma_b_next  = pick_six(info_offset_b, {window_luma[6], window_luma[5], window_luma[4], window_luma[3], window_luma[2], window_luma[1]});

            assign group_samples[g] = {
                info_edge_chroma ? chroma[1] : chroma[3],
                info_edge_chroma ? chroma[0] : chroma[2],
                chroma[1],
                chroma[0],
                info_edge_b ? luma_b_left : luma_b_next,
                luma_b_left,
                info_edge_a ? luma_a_left : luma_a_next,
                luma_a_left
            };
        end
    endgenerate

    reg        s1_valid;
    reg        s1_first;
    reg        s1_frame_first;
    reg [30:0] s1_fractions;
    reg [9:0]  s1_top    [0:7];
    reg [9:0]  s1_bottom [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_sample
            wire [9:0] even_sample = group_samples[0][s * 10 +: 10];
            wire [9:0] odd_sample  = group_samples[1][s * 10 +: 10];

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    s1_top[s] <= 10'd0;
                    s1_bottom[s] <= 10'd0;
                end else if (d3_valid) begin
                    s1_top[s] <= info_top_odd ? odd_sample : even_sample;
                    s1_bottom[s] <= info_bottom_odd ? odd_sample : even_sample;
                end
            end
        end
    endgenerate

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_frame_first <= 1'b0;
            s1_fractions <= 31'd0;
        end else begin
            s1_valid <= d3_valid;
            if (d3_valid) begin
                s1_first <= info_first;
                s1_frame_first <= info_frame_first;
                s1_fractions <= info_fractions;
            end
        end
    end

    wire [5:0] fraction_a      = s1_fractions[5:0];
    wire [5:0] fraction_b      = s1_fractions[11:6];
    wire [5:0] fraction_chroma = s1_fractions[17:12];

    // Interpolate both rows horizontally (stage 2)
    function [15:0] interpolate_row;
        input [9:0] left;
        input [9:0] right;
        input [5:0] fraction;
        reg signed [10:0] difference;
        reg signed [15:0] product;
        begin
            difference = $signed({1'b0, right}) - $signed({1'b0, left});
            product = difference * $signed({1'b0, fraction});
            interpolate_row = {left, 6'd0} + product;
        end
    endfunction

    reg        s2_valid;
    reg        s2_first;
    reg        s2_frame_first;
    reg [12:0] s2_weights;
    reg [15:0] s2_top    [0:3];
    reg [15:0] s2_bottom [0:3];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_frame_first <= 1'b0;
            s2_weights <= 13'd0;
            for (i = 0; i < 4; i = i + 1) begin
                s2_top[i] <= 16'd0;
                s2_bottom[i] <= 16'd0;
            end
        end else begin
            s2_valid <= s1_valid;
            if (s1_valid) begin
                s2_first <= s1_first;
                s2_frame_first <= s1_frame_first;
                s2_weights <= s1_fractions[30:18];
                s2_top[0] <= interpolate_row(s1_top[0], s1_top[1], fraction_a);
                s2_bottom[0] <= interpolate_row(s1_bottom[0], s1_bottom[1], fraction_a);
                s2_top[1] <= interpolate_row(s1_top[2], s1_top[3], fraction_b);
                s2_bottom[1] <= interpolate_row(s1_bottom[2], s1_bottom[3], fraction_b);
                s2_top[2] <= interpolate_row(s1_top[4], s1_top[6], fraction_chroma);
                s2_bottom[2] <= interpolate_row(s1_bottom[4], s1_bottom[6], fraction_chroma);
                s2_top[3] <= interpolate_row(s1_top[5], s1_top[7], fraction_chroma);
                s2_bottom[3] <= interpolate_row(s1_bottom[5], s1_bottom[7], fraction_chroma);
            end
        end
    end

    wire [5:0] weight_a = s2_weights[5:0];
    wire [6:0] weight_b = s2_weights[12:6];

    // Weight the vertical difference, round to 10 bits and drive the output pins (stage 3)
    function [9:0] blend_rows;
        input [15:0] top;
        input [15:0] bottom;
        input [6:0]  weight;
        reg signed [16:0] difference;
        reg [1:0]         unused_high;
        reg [11:0]        unused_low;
        begin
            difference = $signed({1'b0, bottom}) - $signed({1'b0, top});
            {unused_high, blend_rows, unused_low} = $signed({2'd0, top, 6'd0}) + difference * $signed({1'b0, weight}) + 24'sd2048;
        end
    endfunction

    wire [9:0] luma_a    = blend_rows(s2_top[0], s2_bottom[0], {1'b0, weight_a});
    wire [9:0] luma_b    = blend_rows(s2_top[1], s2_bottom[1], weight_b);
    wire [9:0] chroma_cb = blend_rows(s2_top[2], s2_bottom[2], {1'b0, weight_a});
    wire [9:0] chroma_cr = blend_rows(s2_top[3], s2_bottom[3], {1'b0, weight_a});

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            vid_out_valid <= 1'b0;
            vid_out_sof <= 1'b0;
            vid_out_sol <= 1'b0;
            vid_out_pair <= 40'd0;
        end else begin
            vid_out_valid <= s2_valid;
            vid_out_sof <= s2_valid & s2_first & s2_frame_first;
            vid_out_sol <= s2_valid & s2_first;
            vid_out_pair <= s2_valid ? {chroma_cr, chroma_cb, luma_b, luma_a} : 40'd0;
        end
    end

    // Keep the unit clock on while pairs are in flight
    reg active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= read_request | d1_valid | d2_valid | d3_valid | s1_valid | s2_valid | vid_out_valid;
        end
    end

    assign clock_enable = read_request | active;

endmodule
