// Matcher sub-row fit and match-list writer

module sgc_match_writer #(
    parameter N = 8
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          frame_start,
    input  wire [9:0]    half_width,
    input  wire [9:0]    half_height,

    // band to write
    input  wire          request,
    input  wire [2:0]    band,
    input  wire [9:0]    band_row,
    input  wire          band_overrun,
    input  wire [N-1:0]  late,
    output reg           done,

    // engine results
    input  wire [N-1:0]    has_patch,
    input  wire [N*10-1:0] row,
    input  wire [N*7-1:0]  patch_word,
    input  wire [N*13-1:0] best,
    input  wire [N*13-1:0] left,
    input  wire [N*13-1:0] right,
    input  wire [N*17-1:0] total,
    input  wire [N*4-1:0]  best_offset,
    input  wire [N-1:0]    best_edge,
    input  wire [N*13-1:0] column_left,
    input  wire [N*13-1:0] column_right,

    // match list
    output reg           match_write,
    output reg  [5:0]    match_address,
    output reg  [63:0]   match_data
);

    localparam integer LAST = N - 1;
    localparam [3:0] LAST_STRIPE = LAST[3:0];
    localparam [5:0] STRIPES = N[5:0];
    localparam [14:0] FLAT_FLOOR = 15'd64;
    localparam RANKED = (N > 8) ? 1 : 0;

    localparam [2:0] W_IDLE = 3'd0;
    localparam [2:0] W_LOAD = 3'd1;
    localparam [2:0] W_PREPARE = 3'd2;
    localparam [2:0] W_KEY = 3'd3;
    localparam [2:0] W_DIVIDE = 3'd4;
    localparam [2:0] W_OUTPUT = 3'd5;

    integer i;

    reg [2:0]    state;
    reg          ranking;
    reg [3:0]    stripe;
    reg [7:0]    key [0:N-1];

    // one stripe's results
    reg          stripe_has;
    reg          stripe_late;
    reg [9:0]    stripe_row;
    reg [6:0]    stripe_word;
    reg [12:0]   stripe_best;
    reg [12:0]   stripe_left;
    reg [12:0]   stripe_right;
    reg [16:0]   stripe_total;
    reg [3:0]    stripe_offset;
    reg          stripe_edge;
    reg          stripe_column_negative;
    reg [12:0]   stripe_column_high;
    reg [12:0]   stripe_column_low;

    // fit
    reg          inner;
    reg          distinct;
    reg [14:0]   curvature;
    reg          negative;
    reg [20:0]   remainder;
    reg [15:0]   divisor;
    reg [4:0]    quotient;
    reg [2:0]    position;

    // Form the curvature of the row-offset curve
    wire         load_inner = (stripe_offset != 4'd0) && (stripe_offset != 4'd8);
    wire [14:0]  load_curvature = {2'd0, stripe_left} + {2'd0, stripe_right} - {1'b0, stripe_best, 1'b0};

    // Order the sums at the minimum's column as they are loaded
    reg [12:0] chosen_left;
    reg [12:0] chosen_right;
    always @* begin
        chosen_left = 13'd0;
        chosen_right = 13'd0;
        for (i = 0; i < N; i = i + 1) begin
            if (stripe == i[3:0]) begin
                chosen_left = column_left[13*i +: 13];
                chosen_right = column_right[13*i +: 13];
            end
        end
    end
    wire chosen_negative = chosen_left < chosen_right;

    // Form the slope and rise of the equiangular fit
    wire [12:0]  slope = stripe_column_high - stripe_column_low;
    wire [12:0]  rise = stripe_column_high - stripe_best;
    wire         fit_valid = stripe_has && !band_overrun && !stripe_late && inner && !stripe_edge && (curvature >= FLAT_FLOOR) && distinct;
    wire [6:0]   confidence = !inner ? 7'd0 : (curvature[14:11] != 4'd0) ? 7'd127 : curvature[10:4];
    wire [20:0]  trial = {5'd0, divisor} << position;

    // Rank the stripe among the band's keys when more than 8 engines
    reg [3:0] rank;
    wire       measured = stripe_has && !band_overrun && !stripe_late;
    wire [6:0] reported = measured ? confidence : 7'd0;
    wire [7:0] stripe_key = {fit_valid, reported};
    always @* begin
        rank = 4'd0;
        for (i = 0; i < N; i = i + 1) begin
            if ((key[i] > stripe_key) || ((key[i] == stripe_key) && (i < stripe)))
                rank = rank + 4'd1;
        end
    end

    // Pack the match word
    wire signed [5:0]  fraction = (curvature == 15'd0) ? 6'sd0 : negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
    wire signed [11:0] row_difference = $signed({2'd0, band_row}) - $signed({2'd0, stripe_row}) - $signed({8'd0, stripe_offset}) + 12'sd4;
    wire signed [11:0] disparity = (row_difference <<< 5) - {{6{fraction[5]}}, fraction};
    wire [11:0] centre_x = {1'b0, stripe_word, 4'd8} - {2'd0, half_width};
    wire [11:0] centre_y = {1'b0, band_row, 1'b0} + 12'd4 - {2'd0, half_height};
    wire [63:0] word = {fit_valid, band, stripe, centre_x, centre_y,
                        measured ? disparity : 12'd0, measured ? stripe_best : 13'd0, reported};
    wire [5:0]  direct_address = {3'd0, band} * STRIPES + {2'd0, stripe};
    wire [5:0]  ranked_address = {band, rank[2:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= W_IDLE;
            done <= 1'b0;
            match_write <= 1'b0;
            match_address <= 6'd0;
            match_data <= 64'd0;
        end else if (frame_start) begin
            state <= W_IDLE;
            done <= 1'b0;
            match_write <= 1'b0;
        end else begin
            done <= 1'b0;
            match_write <= 1'b0;
            case (state)
                W_IDLE: begin
                    if (request) begin
                        stripe <= 4'd0;
                        ranking <= RANKED;
                        state <= W_LOAD;
                    end
                end

                // take one engine's results
                W_LOAD: begin
                    for (i = 0; i < N; i = i + 1) begin
                        if (stripe == i[3:0]) begin
                            stripe_has <= has_patch[i];
                            stripe_late <= late[i];
                            stripe_row <= row[10*i +: 10];
                            stripe_word <= patch_word[7*i +: 7];
                            stripe_best <= best[13*i +: 13];
                            stripe_left <= left[13*i +: 13];
                            stripe_right <= right[13*i +: 13];
                            stripe_total <= total[17*i +: 17];
                            stripe_offset <= best_offset[4*i +: 4];
                            stripe_edge <= best_edge[i];
                        end
                    end
                    stripe_column_negative <= chosen_negative;
                    stripe_column_high <= chosen_negative ? chosen_right : chosen_left;
                    stripe_column_low <= chosen_negative ? chosen_left : chosen_right;
                    state <= W_PREPARE;
                end
                W_PREPARE: begin
                    inner <= load_inner;
                    distinct <= {stripe_best, 4'd0} < stripe_total;
                    curvature <= load_inner ? load_curvature : 15'd0;
                    negative <= stripe_column_negative;
                    remainder <= {3'd0, slope, 5'd0} + {8'd0, rise};
                    divisor <= {2'd0, rise, 1'b0};
                    quotient <= 5'd0;
                    position <= 3'd4;
                    state <= ranking ? W_KEY : W_DIVIDE;
                end

                // first pass of a ranked band: keys only
                W_KEY: begin
                    for (i = 0; i < N; i = i + 1) begin
                        if (stripe == i[3:0])
                            key[i] <= stripe_key;
                    end
                    stripe <= stripe + 4'd1;
                    state <= W_LOAD;
                    if (stripe == LAST_STRIPE) begin
                        stripe <= 4'd0;
                        ranking <= 1'b0;
                    end
                end

                // five quotient bits by restoring division
                W_DIVIDE: begin
                    if (remainder >= trial) begin
                        remainder <= remainder - trial;
                        quotient[position] <= 1'b1;
                    end
                    if (position == 3'd0)
                        state <= W_OUTPUT;
                    else
                        position <= position - 3'd1;
                end

                W_OUTPUT: begin
                    if (RANKED == 0) begin
                        match_write <= 1'b1;
                        match_address <= direct_address;
                    end else begin
                        match_write <= (rank < 4'd8);
                        match_address <= ranked_address;
                    end
                    match_data <= word;
                    stripe <= stripe + 4'd1;
                    if (stripe == LAST_STRIPE) begin
                        done <= 1'b1;
                        state <= W_IDLE;
                    end else begin
                        state <= W_LOAD;
                    end
                end
                default: begin
                    state <= W_IDLE;
                end
            endcase
        end
    end

endmodule
