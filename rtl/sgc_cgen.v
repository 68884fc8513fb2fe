// Coordinate generator

module sgc_cgen (
    input  wire         clk,
    input  wire         gclk,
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
    output reg  [11:0]  read_bank_enable,
    output reg  [131:0] read_address,
    output reg  [48:0]  pair_info,
    output wire         clock_enable
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_INIT = 2'd1;
    localparam STATE_RUN  = 2'd2;

    // Load the frame registers two clocks after the generator frame start
    reg [1:0]         frame_delay;
    reg [10:0]        width;
    reg [10:0]        height;
    reg signed [15:0] roll;
    reg signed [15:0] zoom;
    reg signed [15:0] keystone;

    wire frame_load = frame_delay[1];

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            frame_delay <= 2'd0;
            width <= 11'd0;
            height <= 11'd0;
            roll <= 16'sd0;
            zoom <= 16'sd0;
            keystone <= 16'sd0;
        end else begin
            frame_delay <= {frame_delay[0], gen_frame_start};
            if (frame_load) begin
                width <= out_width;
                height <= out_height;
                roll <= param_r;
                zoom <= param_z;
                keystone <= param_k;
            end
        end
    end

    wire signed [21:0] scale         = 22'sd1048576 + {{6{zoom[15]}}, zoom};
    wire [9:0]         half_width    = width[10:1];
    wire [9:0]         last_pair     = half_width - 10'd1;
    wire [10:0]        last_line     = height - 11'd1;
    wire [16:0]        column_limit  = {width - 11'd1, 6'd0};
    wire [16:0]        row_limit     = {last_line, 6'd0};
    wire signed [20:0] column_centre = $signed({3'd0, width, 7'd0}) + 21'sd2;
    wire signed [20:0] row_centre    = $signed({3'd0, height, 7'd0}) + 21'sd2;

    // Hold the next pair at the head until the line start releases it
    reg  head_valid;
    reg  head_last;
    reg  running;
    reg  [7:0] start_delay;
    wire consume = running & head_valid;
    wire advance = ~head_valid | consume;

    assign read_request = consume;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 8'd0;
            running <= 1'b0;
        end else begin
            start_delay <= {start_delay[6:0], out_line_start};
            if (frame_load) begin
                running <= 1'b0;
            end else if (start_delay[7]) begin
                running <= 1'b1;
            end else if (consume && head_last) begin
                running <= 1'b0;
            end
        end
    end

    // Compute the start values of the frame by shift and add, from the top bit of W/2 and H/2 down
    reg [1:0]          state;
    reg [3:0]          init_count;
    reg signed [31:0]  line_x;
    reg signed [31:0]  line_y;
    reg signed [25:0]  line_e;

    wire signed [31:0] scale_wide    = {{10{scale[21]}}, scale};
    wire signed [31:0] roll_wide     = {{16{roll[15]}}, roll};
    wire signed [25:0] keystone_wide = {{10{keystone[15]}}, keystone};
    wire [3:0]         init_bit      = 4'd9 - init_count;
    wire               width_bit;
    wire               height_bit;
    wire [8:0]         unused_width_bits;
    wire [9:0]         unused_height_bits;
    wire signed [31:0] init_x_width  = width_bit ? -scale_wide : 32'sd0;
    wire signed [31:0] init_x_height = height_bit ? roll_wide : 32'sd0;
    wire signed [31:0] init_y_width  = width_bit ? -roll_wide : 32'sd0;
    wire signed [31:0] init_y_height = height_bit ? -scale_wide : 32'sd0;
    wire signed [25:0] init_e_width  = width_bit ? -keystone_wide : 26'sd0;

    assign {unused_width_bits, width_bit} = half_width >> init_bit;
    assign {unused_height_bits, height_bit} = height >> (init_bit + 4'd1);

    // Step the keystone term of pixel a, two stages ahead of X and Y
    reg signed [25:0] pair_e;
    reg [9:0]         pair_index;
    reg [10:0]        line_index;
    reg [5:0]         line_slot;
    wire              generate_valid = state == STATE_RUN;
    wire              pair_last      = pair_index == last_pair;
    wire              frame_last     = line_index == last_line;
    wire              line_advance;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            init_count <= 4'd0;
            line_x <= 32'sd0;
            line_y <= 32'sd0;
            line_e <= 26'sd0;
            pair_e <= 26'sd0;
            pair_index <= 10'd0;
            line_index <= 11'd0;
            line_slot <= 6'd0;
        end else if (frame_load) begin
            state <= STATE_INIT;
            init_count <= 4'd0;
            line_x <= 32'sd0;
            line_y <= {{14{param_t[15]}}, param_t, 2'd0};
            line_e <= 26'sd0;
        end else if (state == STATE_INIT && init_count == 4'd10) begin
            state <= STATE_RUN;
            pair_e <= line_e;
            pair_index <= 10'd0;
            line_index <= 11'd0;
            line_slot <= 6'd0;
        end else if (state == STATE_INIT) begin
            line_x <= (line_x <<< 1) + init_x_width + init_x_height;
            line_y <= (line_y <<< 1) + init_y_width + init_y_height;
            line_e <= (line_e <<< 1) + init_e_width;
            init_count <= init_count + 4'd1;
        end else begin
            if (line_advance) begin
                line_x <= line_x - roll_wide;
                line_y <= line_y + scale_wide;
            end
            if (generate_valid && advance) begin
                if (!pair_last) begin
                    pair_e <= pair_e + (keystone_wide <<< 1);
                    pair_index <= pair_index + 10'd1;
                end else if (frame_last) begin
                    state <= STATE_IDLE;
                end else begin
                    pair_e <= line_e;
                    pair_index <= 10'd0;
                    line_index <= line_index + 11'd1;
                    line_slot <= line_slot == 6'd37 ? 6'd0 : line_slot + 6'd1;
                end
            end
        end
    end

    // Scale the keystone terms of both pixels (stage 1)
    reg               s1_valid;
    reg               s1_first;
    reg               s1_frame_first;
    reg               s1_last;
    reg [10:0]        s1_line;
    reg [5:0]         s1_slot;
    reg signed [13:0] s1_e_a;
    reg signed [13:0] s1_e_b;

    wire signed [13:0] pixel_b_e;
    wire [11:0]        unused_pixel_b_e;

    assign {pixel_b_e, unused_pixel_b_e} = pair_e + keystone_wide;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_frame_first <= 1'b0;
            s1_last <= 1'b0;
            s1_line <= 11'd0;
            s1_slot <= 6'd0;
            s1_e_a <= 14'sd0;
            s1_e_b <= 14'sd0;
        end else if (frame_load) begin
            s1_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= generate_valid;
            s1_first <= pair_index == 10'd0;
            s1_frame_first <= pair_index == 10'd0 && line_index == 11'd0;
            s1_last <= pair_last;
            s1_line <= line_index;
            s1_slot <= line_slot;
            s1_e_a <= pair_e[25:12];
            s1_e_b <= pixel_b_e;
        end
    end

    // Square the keystone terms and step X, Y of pixel a (stage 2)
    reg               s2_valid;
    reg               s2_first;
    reg               s2_frame_first;
    reg               s2_last;
    reg [10:0]        s2_line;
    reg [5:0]         s2_slot;
    reg signed [13:0] s2_e_a;
    reg signed [13:0] s2_e_b;
    reg [7:0]         s2_square_a;
    reg [7:0]         s2_square_b;
    reg signed [31:0] s2_x;
    reg signed [31:0] s2_y;

    wire [12:0] magnitude_a = s1_e_a[13] ? -s1_e_a[12:0] : s1_e_a[12:0];
    wire [12:0] magnitude_b = s1_e_b[13] ? -s1_e_b[12:0] : s1_e_b[12:0];
    wire [7:0]  square_a;
    wire [7:0]  square_b;
    wire [17:0] unused_square_a;
    wire [17:0] unused_square_b;

    assign {square_a, unused_square_a} = magnitude_a * magnitude_a;
    assign {square_b, unused_square_b} = magnitude_b * magnitude_b;

    assign line_advance = advance && s1_valid && s1_first;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_frame_first <= 1'b0;
            s2_last <= 1'b0;
            s2_line <= 11'd0;
            s2_slot <= 6'd0;
            s2_e_a <= 14'sd0;
            s2_e_b <= 14'sd0;
            s2_square_a <= 8'd0;
            s2_square_b <= 8'd0;
            s2_x <= 32'sd0;
            s2_y <= 32'sd0;
        end else if (frame_load) begin
            s2_valid <= 1'b0;
        end else if (advance) begin
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_frame_first <= s1_frame_first;
            s2_last <= s1_last;
            s2_line <= s1_line;
            s2_slot <= s1_slot;
            s2_e_a <= s1_e_a;
            s2_e_b <= s1_e_b;
            s2_square_a <= square_a;
            s2_square_b <= square_b;
            if (s1_valid && s1_first) begin
                s2_x <= line_x;
                s2_y <= line_y;
            end else if (s1_valid) begin
                s2_x <= s2_x + (scale_wide <<< 1);
                s2_y <= s2_y + (roll_wide <<< 1);
            end
        end
    end

    // Form m = e + s + s*e/2^18 and scale X, Y of both pixels to 1/256 (stage 3)
    reg               s3_valid;
    reg               s3_first;
    reg               s3_frame_first;
    reg               s3_last;
    reg [10:0]        s3_line;
    reg [5:0]         s3_slot;
    reg signed [13:0] s3_m_a;
    reg signed [13:0] s3_m_b;
    reg signed [19:0] s3_x_a;
    reg signed [19:0] s3_x_b;
    reg signed [19:0] s3_y_a;
    reg signed [19:0] s3_y_b;

    // Read the third-order term (s*e) >>> 18 off thresholds of e. Because s depends on e alone, the term is a
    // step function of e, and these steps equal the product for every e in -8191 .. 8191.
    function signed [3:0] cube_term;
        input signed [13:0] e;
        begin
            cube_term = 4'sd0;
            if (e >= 14'sd4096) begin
                cube_term = 4'sd1;
            end
            if (e >= 14'sd5171) begin
                cube_term = 4'sd2;
            end
            if (e >= 14'sd5914) begin
                cube_term = 4'sd3;
            end
            if (e >= 14'sd6513) begin
                cube_term = 4'sd4;
            end
            if (e >= 14'sd7010) begin
                cube_term = 4'sd5;
            end
            if (e >= 14'sd7455) begin
                cube_term = 4'sd6;
            end
            if (e >= 14'sd7842) begin
                cube_term = 4'sd7;
            end
            if (e <= -14'sd512) begin
                cube_term = -4'sd1;
            end
            if (e <= -14'sd4097) begin
                cube_term = -4'sd2;
            end
            if (e <= -14'sd5171) begin
                cube_term = -4'sd3;
            end
            if (e <= -14'sd5914) begin
                cube_term = -4'sd4;
            end
            if (e <= -14'sd6513) begin
                cube_term = -4'sd5;
            end
            if (e <= -14'sd7010) begin
                cube_term = -4'sd6;
            end
            if (e <= -14'sd7455) begin
                cube_term = -4'sd7;
            end
            if (e <= -14'sd7842) begin
                cube_term = -4'sd8;
            end
        end
    endfunction

    function signed [13:0] reciprocal_term;
        input signed [13:0] e;
        input [7:0]         square;
        reg signed [3:0]    cube;
        begin
            cube = cube_term(e);
            reciprocal_term = e + $signed({6'd0, square}) + {{10{cube[3]}}, cube};
        end
    endfunction

    wire signed [19:0] scaled_x_b;
    wire signed [19:0] scaled_y_b;
    wire [11:0]        unused_x_b;
    wire [11:0]        unused_y_b;

    assign {scaled_x_b, unused_x_b} = s2_x + scale_wide;
    assign {scaled_y_b, unused_y_b} = s2_y + roll_wide;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_frame_first <= 1'b0;
            s3_last <= 1'b0;
            s3_line <= 11'd0;
            s3_slot <= 6'd0;
            s3_m_a <= 14'sd0;
            s3_m_b <= 14'sd0;
            s3_x_a <= 20'sd0;
            s3_x_b <= 20'sd0;
            s3_y_a <= 20'sd0;
            s3_y_b <= 20'sd0;
        end else if (frame_load) begin
            s3_valid <= 1'b0;
        end else if (advance) begin
            s3_valid <= s2_valid;
            s3_first <= s2_first;
            s3_frame_first <= s2_frame_first;
            s3_last <= s2_last;
            s3_line <= s2_line;
            s3_slot <= s2_slot;
            s3_m_a <= reciprocal_term(s2_e_a, s2_square_a);
            s3_m_b <= reciprocal_term(s2_e_b, s2_square_b);
            s3_x_a <= s2_x[31:12];
            s3_x_b <= scaled_x_b;
            s3_y_a <= s2_y[31:12];
            s3_y_b <= scaled_y_b;
        end
    end

    // Multiply by m into source positions in 1/64 pixel (stage 4)
    reg               s4_valid;
    reg               s4_first;
    reg               s4_frame_first;
    reg               s4_last;
    reg [10:0]        s4_line;
    reg [5:0]         s4_slot;
    reg signed [18:0] s4_column_a;
    reg signed [18:0] s4_column_b;
    reg signed [18:0] s4_row_a;
    reg signed [18:0] s4_row_b;

    // Add the coordinate and the centre at 2^18 so that one floor gives X8 + floor(X8*m/2^18) + centre
    function signed [18:0] source_position;
        input signed [19:0] scaled;
        input signed [13:0] m;
        input signed [20:0] centre;
        reg signed [39:0]   total;
        reg                 unused_top;
        reg [19:0]          unused_low;
        begin
            total = scaled * m + $signed({{2{scaled[19]}}, scaled, 18'd0}) + $signed({centre[20], centre, 18'd0});
            {unused_top, source_position, unused_low} = total;
        end
    endfunction

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_first <= 1'b0;
            s4_frame_first <= 1'b0;
            s4_last <= 1'b0;
            s4_line <= 11'd0;
            s4_slot <= 6'd0;
            s4_column_a <= 19'sd0;
            s4_column_b <= 19'sd0;
            s4_row_a <= 19'sd0;
            s4_row_b <= 19'sd0;
        end else if (frame_load) begin
            s4_valid <= 1'b0;
        end else if (advance) begin
            s4_valid <= s3_valid;
            s4_first <= s3_first;
            s4_frame_first <= s3_frame_first;
            s4_last <= s3_last;
            s4_line <= s3_line;
            s4_slot <= s3_slot;
            s4_column_a <= source_position(s3_x_a, s3_m_a, column_centre);
            s4_column_b <= source_position(s3_x_b, s3_m_b, column_centre);
            s4_row_a <= source_position(s3_y_a, s3_m_a, row_centre);
            s4_row_b <= source_position(s3_y_b, s3_m_b, row_centre);
        end
    end

    // Clamp rows to the read window and the frame, columns to the frame (stage 5)
    reg        s5_valid;
    reg        s5_first;
    reg        s5_frame_first;
    reg        s5_last;
    reg [6:0]  s5_line;
    reg [5:0]  s5_slot;
    reg [16:0] s5_column_a;
    reg [16:0] s5_column_b;
    reg [16:0] s5_row_a;
    reg [16:0] s5_row_b;

    wire [11:0]        window_top_line    = {1'b0, s4_line} - 12'd20;
    wire [11:0]        window_bottom_line = {1'b0, s4_line} + 12'd15;
    wire signed [18:0] window_top    = window_top_line[11] ? 19'sd0 : $signed({2'd0, window_top_line[10:0], 6'd0});
    wire signed [18:0] window_bottom_full = $signed({1'b0, window_bottom_line, 6'd63});
    wire signed [18:0] frame_bottom  = $signed({2'd0, row_limit});
    wire signed [18:0] window_bottom = window_bottom_full < frame_bottom ? window_bottom_full : frame_bottom;
    wire signed [18:0] column_right  = $signed({2'd0, column_limit});

    function [16:0] clamp_position;
        input signed [18:0] position;
        input signed [18:0] low;
        input signed [18:0] high;
        begin
            if (position < low) begin
                clamp_position = low[16:0];
            end else if (position > high) begin
                clamp_position = high[16:0];
            end else begin
                clamp_position = position[16:0];
            end
        end
    endfunction

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_first <= 1'b0;
            s5_frame_first <= 1'b0;
            s5_last <= 1'b0;
            s5_line <= 7'd0;
            s5_slot <= 6'd0;
            s5_column_a <= 17'd0;
            s5_column_b <= 17'd0;
            s5_row_a <= 17'd0;
            s5_row_b <= 17'd0;
        end else if (frame_load) begin
            s5_valid <= 1'b0;
        end else if (advance) begin
            s5_valid <= s4_valid;
            s5_first <= s4_first;
            s5_frame_first <= s4_frame_first;
            s5_last <= s4_last;
            s5_line <= s4_line[6:0];
            s5_slot <= s4_slot;
            s5_column_a <= clamp_position(s4_column_a, 19'sd0, column_right);
            s5_column_b <= clamp_position(s4_column_b, 19'sd0, column_right);
            s5_row_a <= clamp_position(s4_row_a, window_top, window_bottom);
            s5_row_b <= clamp_position(s4_row_b, window_top, window_bottom);
        end
    end

    // Find rows, fractions, the window's first word and the slots (stage 6)
    reg        s6_valid;
    reg        s6_first;
    reg        s6_frame_first;
    reg        s6_last;
    reg [10:0] s6_row;
    reg        s6_single_row;
    reg [5:0]  s6_slot_top;
    reg [4:0]  s6_slot_bottom;
    reg [6:0]  s6_column_a;
    reg [5:0]  s6_fraction_b;
    reg [1:0]  s6_step_b;
    reg        s6_edge_a;
    reg        s6_edge_b;
    reg        s6_edge_chroma;
    reg [5:0]  s6_weight_a;
    reg [6:0]  s6_weight_b;
    reg [6:0]  s6_word_row;
    reg [3:0]  s6_remainder;

    wire [10:0]        row_top      = s5_row_a[16:6];
    wire [9:0]         chroma_pair  = s5_column_a[16:7];
    wire signed [17:0] weight_b_raw = $signed({1'b0, s5_row_b}) - $signed({1'b0, row_top, 6'd0});
    wire [6:0]         weight_b     = weight_b_raw < 18'sd0 ? 7'd0 : (weight_b_raw > 18'sd64 ? 7'd64 : weight_b_raw[6:0]);
    wire [1:0]         step_b       = s5_column_b[7:6] - {s5_column_a[7], 1'b0};
    wire [6:0]         row_offset   = row_top[6:0] - s5_line;
    wire signed [6:0]  slot_sum     = $signed({1'b0, s5_slot}) + $signed(row_offset);
    wire [5:0]         slot_top     = slot_sum < 7'sd0 ? slot_sum[5:0] + 6'd38 : (slot_sum > 7'sd37 ? slot_sum[5:0] - 6'd38 : slot_sum[5:0]);
    wire [4:0]         half_next;
    wire               unused_slot_next;

    // Divide the chroma pair index by nine with a reciprocal exact below 1024
    wire [6:0]         word_row;
    wire [14:0]        unused_reciprocal;
    wire [3:0]         nine_rows    = {word_row[0], 3'd0} + word_row[3:0];
    wire [3:0]         remainder    = chroma_pair[3:0] - nine_rows;

    assign {word_row, unused_reciprocal} = chroma_pair * 12'd3641;
    assign {half_next, unused_slot_next} = slot_top == 6'd37 ? 6'd0 : slot_top + 6'd1;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
            s6_first <= 1'b0;
            s6_frame_first <= 1'b0;
            s6_last <= 1'b0;
            s6_row <= 11'd0;
            s6_single_row <= 1'b0;
            s6_slot_top <= 6'd0;
            s6_slot_bottom <= 5'd0;
            s6_column_a <= 7'd0;
            s6_fraction_b <= 6'd0;
            s6_step_b <= 2'd0;
            s6_edge_a <= 1'b0;
            s6_edge_b <= 1'b0;
            s6_edge_chroma <= 1'b0;
            s6_weight_a <= 6'd0;
            s6_weight_b <= 7'd0;
            s6_word_row <= 7'd0;
            s6_remainder <= 4'd0;
        end else if (frame_load) begin
            s6_valid <= 1'b0;
        end else if (advance) begin
            s6_valid <= s5_valid;
            s6_first <= s5_first;
            s6_frame_first <= s5_frame_first;
            s6_last <= s5_last;
            s6_row <= row_top;
            s6_single_row <= row_top == last_line;
            s6_slot_top <= slot_top;
            s6_slot_bottom <= half_next;
            s6_column_a <= s5_column_a[6:0];
            s6_fraction_b <= s5_column_b[5:0];
            s6_step_b <= step_b;
            s6_edge_a <= s5_column_a == column_limit;
            s6_edge_b <= s5_column_b == column_limit;
            s6_edge_chroma <= chroma_pair == last_pair;
            s6_weight_a <= s5_row_a[5:0];
            s6_weight_b <= weight_b;
            s6_word_row <= word_row;
            s6_remainder <= remainder;
        end
    end

    // Look up the window's first bank and the slot bases (stage 7)
    reg        s7_valid;
    reg        s7_first;
    reg        s7_frame_first;
    reg        s7_last;
    reg [10:0] s7_row;
    reg        s7_single_row;
    reg        s7_top_odd;
    reg [10:0] s7_base_top;
    reg [10:0] s7_base_bottom;
    reg [6:0]  s7_word_row;
    reg [2:0]  s7_window_bank;
    reg [1:0]  s7_phase;
    reg [6:0]  s7_column_a;
    reg [5:0]  s7_fraction_b;
    reg [1:0]  s7_step_b;
    reg        s7_edge_a;
    reg        s7_edge_b;
    reg        s7_edge_chroma;
    reg [5:0]  s7_weight_a;
    reg [6:0]  s7_weight_b;

    function [10:0] slot_base;
        input [4:0] half;
        begin
            slot_base = {6'd0, half} * 11'd107;
        end
    endfunction

    reg [2:0] window_bank;
    reg [1:0] window_phase;

    // Map the remainder of 2*m0/18 to the bank and the pixel phase of the first word
    always @(*) begin
        case (s6_remainder)
            4'd0: begin
                window_bank = 3'd0;
                window_phase = 2'd0;
            end
            4'd1: begin
                window_bank = 3'd0;
                window_phase = 2'd2;
            end
            4'd2: begin
                window_bank = 3'd1;
                window_phase = 2'd1;
            end
            4'd3: begin
                window_bank = 3'd2;
                window_phase = 2'd0;
            end
            4'd4: begin
                window_bank = 3'd2;
                window_phase = 2'd2;
            end
            4'd5: begin
                window_bank = 3'd3;
                window_phase = 2'd1;
            end
            4'd6: begin
                window_bank = 3'd4;
                window_phase = 2'd0;
            end
            4'd7: begin
                window_bank = 3'd4;
                window_phase = 2'd2;
            end
            default: begin
                window_bank = 3'd5;
                window_phase = 2'd1;
            end
        endcase
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s7_valid <= 1'b0;
            s7_first <= 1'b0;
            s7_frame_first <= 1'b0;
            s7_last <= 1'b0;
            s7_row <= 11'd0;
            s7_single_row <= 1'b0;
            s7_top_odd <= 1'b0;
            s7_base_top <= 11'd0;
            s7_base_bottom <= 11'd0;
            s7_word_row <= 7'd0;
            s7_window_bank <= 3'd0;
            s7_phase <= 2'd0;
            s7_column_a <= 7'd0;
            s7_fraction_b <= 6'd0;
            s7_step_b <= 2'd0;
            s7_edge_a <= 1'b0;
            s7_edge_b <= 1'b0;
            s7_edge_chroma <= 1'b0;
            s7_weight_a <= 6'd0;
            s7_weight_b <= 7'd0;
        end else if (frame_load) begin
            s7_valid <= 1'b0;
        end else if (advance) begin
            s7_valid <= s6_valid;
            s7_first <= s6_first;
            s7_frame_first <= s6_frame_first;
            s7_last <= s6_last;
            s7_row <= s6_row;
            s7_single_row <= s6_single_row;
            s7_top_odd <= s6_slot_top[0];
            s7_base_top <= slot_base(s6_slot_top[5:1]);
            s7_base_bottom <= slot_base(s6_slot_bottom);
            s7_word_row <= s6_word_row;
            s7_window_bank <= window_bank;
            s7_phase <= window_phase;
            s7_column_a <= s6_column_a;
            s7_fraction_b <= s6_fraction_b;
            s7_step_b <= s6_step_b;
            s7_edge_a <= s6_edge_a;
            s7_edge_b <= s6_edge_b;
            s7_edge_chroma <= s6_edge_chroma;
            s7_weight_a <= s6_weight_a;
            s7_weight_b <= s6_weight_b;
        end
    end

    // Choose the new words to fetch and their addresses (stage 8, the head)
    reg [9:0]  head_word;
    reg [10:0] head_row;

    wire [9:0]  window_word = {s7_word_row, 2'd0} + {1'b0, s7_word_row, 1'b0} + {7'd0, s7_window_bank};
    wire [10:0] word_delta  = {1'b0, window_word} - {1'b0, head_word};
    wire        refetch     = s7_first | ~head_valid | (s7_row != head_row) | word_delta[10];
    wire [3:0]  fetch_word;
    assign fetch_word[3] = 1'b0;
    assign fetch_word[0] = refetch | (word_delta >= 11'd3);
    assign fetch_word[1] = refetch | (word_delta >= 11'd2);
    assign fetch_word[2] = refetch | (word_delta >= 11'd1);

    wire [10:0] address_low_top     = s7_base_top + {4'd0, s7_word_row};
    wire [10:0] address_low_bottom  = s7_base_bottom + {4'd0, s7_word_row};
    wire [10:0] address_high_top    = address_low_top + 11'd1;
    wire [10:0] address_high_bottom = address_low_bottom + 11'd1;

    reg [11:0]  bank_fetch;
    reg [131:0] bank_address;
    reg [2:0]   bank_word;
    reg [2:0]   bank_column;
    reg         group_top;
    integer     bank;

    always @(*) begin
        bank_fetch = 12'd0;
        bank_address = 132'd0;
        for (bank = 0; bank < 12; bank = bank + 1) begin
            group_top = (bank >= 6) == s7_top_odd;
            bank_column = (bank >= 6) ? bank[2:0] - 3'd6 : bank[2:0];
            bank_word = (bank_column >= s7_window_bank) ? bank_column - s7_window_bank : bank_column + 3'd6 - s7_window_bank;
            if (bank_word < 3'd3 && (group_top || !s7_single_row)) begin
                bank_fetch[bank] = fetch_word[bank_word[1:0]];
            end
            if (group_top) begin
                bank_address[bank*11 +: 11] = (bank_column >= s7_window_bank) ? address_low_top : address_high_top;
            end else begin
                bank_address[bank*11 +: 11] = (bank_column >= s7_window_bank) ? address_low_bottom : address_high_bottom;
            end
        end
    end

    wire [2:0] offset_a = {1'b0, s7_phase} + {2'd0, s7_column_a[6]};
    wire [2:0] offset_b = {1'b0, s7_phase} + {1'b0, s7_step_b};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_last <= 1'b0;
            head_word <= 10'd0;
            head_row <= 11'd0;
            read_bank_enable <= 12'd0;
            read_address <= 132'd0;
            pair_info <= 49'd0;
        end else if (frame_load) begin
            head_valid <= 1'b0;
        end else if (advance) begin
            head_valid <= s7_valid;
            head_last <= s7_last;
            head_word <= window_word;
            head_row <= s7_row;
            read_bank_enable <= bank_fetch;
            read_address <= bank_address;
            pair_info <= {s7_weight_b, s7_weight_a, s7_column_a[6:1], s7_fraction_b, s7_column_a[5:0], s7_edge_chroma, s7_edge_b, s7_edge_a, s7_phase, offset_b, offset_a, s7_window_bank, s7_single_row, s7_top_odd, s7_frame_first, s7_first};
        end
    end

    // Keep the unit clock on while a frame is in progress
    reg active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= gen_frame_start | out_line_start | (|frame_delay) | (state != STATE_IDLE) | (|start_delay) | running | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid | head_valid;
        end
    end

    assign clock_enable = gen_frame_start | out_line_start | active;

endmodule
