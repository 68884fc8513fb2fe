// Matcher patch selector and search centres

module sgc_match_select #(
    parameter N = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               frame_start,
    input  wire               run,
    input  wire               parameters_ready,
    input  wire [10:0]        vin_line,
    input  wire [6:0]         words,
    input  wire [9:0]         half_width,
    input  wire [9:0]         half_height,
    input  wire signed [15:0] param_t,
    input  wire signed [15:0] param_r,
    input  wire signed [15:0] param_z,
    input  wire signed [15:0] param_k,

    // strip port
    output wire               request,
    output wire               request_write,
    output wire               request_bank,
    output wire [10:0]        request_address,
    output wire [63:0]        request_data,
    input  wire               grant,
    input  wire               deliver,
    input  wire [63:0]        read_data0,
    input  wire [63:0]        read_data1,

    // band prepared for the queue and the engines
    output reg                prepared,
    output reg  [2:0]         prepared_band,
    output reg  [9:0]         prepared_row,
    output reg  [9:0]         prepared_high,
    output reg  [9:0]         prepared_low,
    output reg                prepared_missed,
    input  wire               taken,
    output reg  [N-1:0]       job_has,
    output reg  [N*10-1:0]    job_row,
    output reg  [N*7-1:0]     job_word,
    output reg  [N*7-1:0]     job_patch_word
);

    localparam [10:0] RIGHT_BASE = 11'd1088;
    localparam [10:0] PATCH_BASE = 11'd1600;
    localparam [10:0] BAND_BASE = 11'd1792;
    localparam [12:0] TEXTURE_FLOOR = 13'd192;
    localparam SW = (N > 8) ? 4 : 3;
    localparam integer LAST = N - 1;
    localparam [SW-1:0] LAST_STRIPE = LAST[SW-1:0];
    localparam [10:0] STRIPES = N[10:0];

    integer i;

    // ------------------------------------------------------------------
    // Selection of the patches of a band

    localparam [3:0] S_IDLE = 4'd0;
    localparam [3:0] S_BOUND = 4'd1;
    localparam [3:0] S_DIVIDE = 4'd2;
    localparam [3:0] S_SCORE = 4'd3;
    localparam [3:0] S_DRAIN = 4'd4;
    localparam [3:0] S_FINAL = 4'd5;
    localparam [3:0] S_READ = 4'd6;
    localparam [3:0] S_WAIT = 4'd7;
    localparam [3:0] S_WRITE = 4'd8;
    localparam [3:0] S_NEXT = 4'd9;
    localparam [3:0] S_BAND0 = 4'd10;
    localparam [3:0] S_BAND1 = 4'd11;
    localparam [3:0] S_DONE = 4'd12;
    localparam [3:0] S_MISS = 4'd13;

    reg [3:0]     state;
    reg [3:0]     selected;
    reg [2:0]     select_row;
    reg [SW-1:0]  stripe;
    reg [10:0]    remainder;
    reg [6:0]     stripe_start;
    reg [6:0]     stripe_end;
    reg [6:0]     score_word;
    reg [1:0]     score_j;
    reg [2:0]     outstanding;
    reg [1:0]     return_j;
    reg [6:0]     return_word;
    reg [63:0]    previous;
    reg [7:0]     difference [0:7];
    reg           diff_valid;
    reg           diff_first;
    reg           diff_last;
    reg [6:0]     diff_word;
    reg [10:0]    sum;
    reg           sum_valid;
    reg           sum_first;
    reg           sum_last;
    reg [6:0]     sum_word;
    reg [12:0]    energy;
    reg           have_best;
    reg [12:0]    best_energy;
    reg [6:0]     best_word;
    reg [1:0]     copy_j;
    reg [8*N-1:0] band_bytes;
    reg           missing;
    reg [7:0]     missed_bands;

    // ------------------------------------------------------------------
    // Centres of the next band to start

    localparam [3:0] C_IDLE = 4'd0;
    localparam [3:0] C_BAND = 4'd1;
    localparam [3:0] C_READ = 4'd2;
    localparam [3:0] C_WAIT = 4'd3;
    localparam [3:0] C_MUL = 4'd4;
    localparam [3:0] C_ROUND = 4'd5;
    localparam [3:0] C_STORE = 4'd6;
    localparam [3:0] C_NEXT = 4'd7;
    localparam [3:0] C_DONE = 4'd8;

    reg [3:0]            centre_state;
    reg [3:0]            centre_band;
    reg [9:0]            centre_row;
    reg [SW-1:0]         centre_stripe;
    reg [3:0]            step;
    reg signed [11:0]    centre_x;
    reg signed [11:0]    centre_y;
    reg                  centre_has;
    reg [6:0]            centre_word;
    reg signed [17:0]    band_dy;
    reg signed [17:0]    band_dx;
    reg signed [17:0]    kx;
    reg signed [17:0]    predicted_dy;
    reg signed [17:0]    predicted_dx;
    reg signed [5:0]     shift_rows;
    reg signed [5:0]     shift_words;
    reg                  any_patch;
    reg [9:0]            highest;
    reg [9:0]            lowest;
    reg signed [17:0]    multiplicand;
    reg signed [11:0]    multiplier;
    reg                  product_start;
    wire                 product_done;
    wire signed [29:0]   product;

    // Find the candidate rows of the bands being selected and centred
    wire [9:0]  usable = half_height - 10'd11;
    wire [13:0] select_scaled = {10'd0, selected[2:0], 1'b1} * {4'd0, usable};
    wire [13:0] centre_scaled = {10'd0, centre_band[2:0], 1'b1} * {4'd0, usable};
    wire [9:0]  select_band_row = 10'd4 + select_scaled[13:4];
    wire [9:0]  centre_band_row = 10'd4 + centre_scaled[13:4];

    // Stop the selection once row r + 8 starts to replace row r in the right rows
    wire [10:0] bound_line = {select_band_row, 1'b0} + 11'd17;
    wire        has_bound = (select_band_row + 10'd8) <= (half_height - 10'd1);
    wire        in_stripes = (state != S_IDLE) && (state != S_MISS) && (state != S_BAND0) && (state != S_BAND1) && (state != S_DONE);
    wire        select_missed = in_stripes && !missing && has_bound && (vin_line >= bound_line);

    // ------------------------------------------------------------------
    // Shared strip port, selection first

    wire select_reading = ((state == S_SCORE) || (state == S_READ)) && !select_missed;
    wire select_writing = (state == S_WRITE) || (state == S_BAND0) || (state == S_BAND1);
    wire centre_reading = (centre_state == C_READ);
    wire [2:0] row_j = select_row + {1'b0, (state == S_SCORE) ? score_j : copy_j};
    wire [6:0] read_word = (state == S_SCORE) ? score_word : best_word;
    wire [10:0] patch_slot = {4'd0, selected[2:0], 4'd0} + {5'd0, selected[2:0], 3'd0} + {{(10 - SW){1'b0}}, stripe, 1'b0};
    wire [127:0] band_padded = {{(128 - 8 * N){1'b0}}, band_bytes};
    reg  [10:0] select_address;
    reg  [63:0] select_data;
    reg         select_bank;

    always @* begin
        select_bank = read_word[0];
        select_address = RIGHT_BASE + {2'd0, row_j, read_word[6:1]};
        select_data = previous;
        if (state == S_WRITE) begin
            select_bank = copy_j[0];
            select_address = PATCH_BASE + patch_slot + {10'd0, copy_j[1]};
        end else if (state == S_BAND0) begin
            select_bank = 1'b0;
            select_address = BAND_BASE + {8'd0, selected[2:0]};
            select_data = band_padded[63:0];
        end else if (state == S_BAND1) begin
            select_bank = 1'b1;
            select_address = BAND_BASE + {8'd0, selected[2:0]};
            select_data = band_padded[127:64];
        end
    end

    wire select_active = select_reading || select_writing;
    assign request = select_active || centre_reading;
    assign request_write = select_active && select_writing;
    assign request_bank = select_active ? select_bank : (centre_stripe > 7);
    assign request_address = select_active ? select_address : BAND_BASE + {8'd0, centre_band[2:0]};
    assign request_data = select_data;
    wire select_grant = grant && select_active;
    wire centre_grant = grant && !select_active && centre_reading;

    // Track reads in flight by bank and owner, three clocks from grant to data
    reg [2:0] flight_bank;
    reg [2:0] flight_centre;
    reg [2:0] flight_select;
    wire [63:0] return_data = flight_bank[2] ? read_data1 : read_data0;
    wire score_return = deliver && !flight_centre[2] && ((state == S_SCORE) || (state == S_DRAIN));
    wire copy_return = deliver && !flight_centre[2] && (state == S_WAIT);
    wire centre_return = deliver && flight_centre[2];

    always @(posedge clk) begin
        flight_bank <= {flight_bank[1:0], request_bank};
        flight_centre <= {flight_centre[1:0], centre_grant};
        flight_select <= {flight_select[1:0], select_grant && select_reading};
    end

    // ------------------------------------------------------------------
    // Vertical-gradient energy of each window

    always @(posedge clk) begin
        if (score_return || copy_return)
            previous <= return_data;
        if (score_return) begin
            for (i = 0; i < 8; i = i + 1) begin
                if (return_data[8*i +: 8] >= previous[8*i +: 8])
                    difference[i] <= return_data[8*i +: 8] - previous[8*i +: 8];
                else
                    difference[i] <= previous[8*i +: 8] - return_data[8*i +: 8];
            end
            diff_first <= (return_j == 2'd1);
            diff_last <= (return_j == 2'd3);
            diff_word <= return_word;
        end
        sum <= ({3'd0, difference[0]} + {3'd0, difference[1]}) + ({3'd0, difference[2]} + {3'd0, difference[3]})
             + ({3'd0, difference[4]} + {3'd0, difference[5]}) + ({3'd0, difference[6]} + {3'd0, difference[7]});
        sum_first <= diff_first;
        sum_last <= diff_last;
        sum_word <= diff_word;
    end

    wire [12:0] energy_total = (sum_first ? 13'd0 : energy) + {2'd0, sum};

    // Sequence the selection
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            selected <= 4'd0;
            outstanding <= 3'd0;
            diff_valid <= 1'b0;
            sum_valid <= 1'b0;
            missing <= 1'b0;
            missed_bands <= 8'd0;
        end else if (frame_start) begin
            state <= S_IDLE;
            selected <= 4'd0;
            outstanding <= 3'd0;
            diff_valid <= 1'b0;
            sum_valid <= 1'b0;
            missing <= 1'b0;
            missed_bands <= 8'd0;
        end else begin
            diff_valid <= score_return && (return_j != 2'd0);
            sum_valid <= diff_valid;
            if (select_grant && (state == S_SCORE) && !score_return)
                outstanding <= outstanding + 3'd1;
            else if (score_return && !(select_grant && (state == S_SCORE)))
                outstanding <= outstanding - 3'd1;
            if (score_return) begin
                return_j <= return_j + 2'd1;
                if (return_j == 2'd3)
                    return_word <= return_word + 7'd1;
            end
            if (sum_valid)
                energy <= energy_total;
            if (sum_valid && sum_last && (!have_best || (energy_total > best_energy))) begin
                have_best <= 1'b1;
                best_energy <= energy_total;
                best_word <= sum_word;
            end

            case (state)
                S_IDLE: begin
                    if (run && !selected[3] && (vin_line >= {select_band_row, 1'b0} + 11'd8)) begin
                        select_row <= select_band_row[2:0];
                        stripe <= {SW{1'b0}};
                        remainder <= 11'd0;
                        stripe_end <= 7'd0;
                        missing <= 1'b0;
                        state <= S_BOUND;
                    end
                end

                // drain the reads in flight, then give every stripe its first word without a patch
                S_MISS: begin
                    if ((flight_select == 3'd0) && !diff_valid && !sum_valid) begin
                        outstanding <= 3'd0;
                        stripe <= {SW{1'b0}};
                        remainder <= 11'd0;
                        stripe_end <= 7'd0;
                        state <= S_BOUND;
                    end
                end

                // stripe end = ((stripe + 1) * words) div N
                S_BOUND: begin
                    stripe_start <= stripe_end;
                    remainder <= remainder + {4'd0, words};
                    state <= S_DIVIDE;
                end
                S_DIVIDE: begin
                    if (remainder >= STRIPES) begin
                        remainder <= remainder - STRIPES;
                        stripe_end <= stripe_end + 7'd1;
                    end else begin
                        score_word <= stripe_start;
                        score_j <= 2'd0;
                        return_word <= stripe_start;
                        return_j <= 2'd0;
                        have_best <= 1'b0;
                        best_word <= stripe_start;
                        if ((stripe_start == stripe_end) || missing)
                            state <= S_FINAL;
                        else
                            state <= S_SCORE;
                    end
                end

                // read the four right rows of every word
                S_SCORE: begin
                    if (select_grant) begin
                        score_j <= score_j + 2'd1;
                        if (score_j == 2'd3) begin
                            score_word <= score_word + 7'd1;
                            if (score_word + 7'd1 == stripe_end)
                                state <= S_DRAIN;
                        end
                    end
                end
                S_DRAIN: begin
                    if ((outstanding == 3'd0) && !diff_valid && !sum_valid)
                        state <= S_FINAL;
                end

                // note the choice and copy the patch
                S_FINAL: begin
                    for (i = 0; i < N; i = i + 1) begin
                        if (stripe == i[SW-1:0])
                            band_bytes[8*i +: 8] <= {have_best && (best_energy >= TEXTURE_FLOOR), best_word};
                    end
                    copy_j <= 2'd0;
                    if (have_best && (best_energy >= TEXTURE_FLOOR))
                        state <= S_READ;
                    else
                        state <= S_NEXT;
                end
                S_READ: begin
                    if (select_grant)
                        state <= S_WAIT;
                end
                S_WAIT: begin
                    if (copy_return)
                        state <= S_WRITE;
                end
                S_WRITE: begin
                    if (select_grant) begin
                        copy_j <= copy_j + 2'd1;
                        if (copy_j == 2'd3)
                            state <= S_NEXT;
                        else
                            state <= S_READ;
                    end
                end
                S_NEXT: begin
                    stripe <= stripe + 1'b1;
                    if (stripe == LAST_STRIPE)
                        state <= S_BAND0;
                    else
                        state <= S_BOUND;
                end

                // record the band's choices
                S_BAND0: begin
                    if (select_grant)
                        state <= (N > 8) ? S_BAND1 : S_DONE;
                end
                S_BAND1: begin
                    if (select_grant)
                        state <= S_DONE;
                end
                S_DONE: begin
                    for (i = 0; i < 8; i = i + 1) begin
                        if (selected[2:0] == i[2:0])
                            missed_bands[i] <= missing;
                    end
                    selected <= selected + 4'd1;
                    state <= S_IDLE;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase

            if (select_missed) begin
                missing <= 1'b1;
                state <= S_MISS;
            end
        end
    end

    // ------------------------------------------------------------------
    // Predicted disparity of each patch

    // Operands of the products in their order: Z*y and R*y once a band, then
    // R*x, Z*x, K*x, kx*y and kx*x for each stripe
    always @* begin
        multiplicand = {{2{param_r[15]}}, param_r};
        multiplier = centre_x;
        case (step)
            4'd0: begin
                multiplicand = {{2{param_z[15]}}, param_z};
                multiplier = centre_y;
            end
            4'd1: multiplier = centre_y;
            4'd3: multiplicand = {{2{param_z[15]}}, param_z};
            4'd4: multiplicand = {{2{param_k[15]}}, param_k};
            4'd5: begin
                multiplicand = kx;
                multiplier = centre_y;
            end
            4'd6: multiplicand = kx;
            default: begin
            end
        endcase
    end

    sgc_match_product u_product (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (product_start),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .done         (product_done),
        .product      (product)
    );

    wire signed [17:0] product_12 = product[29:12];
    wire signed [17:0] product_11 = product[28:11];
    wire unused_product = &{1'b0, select_scaled[3:0], centre_scaled[3:0], product[10:0], product[29]};
    wire [63:0] centre_bytes = return_data;
    wire [7:0]  centre_byte = centre_bytes[8*centre_stripe[2:0] +: 8];

    // Round and clamp the centre
    wire signed [17:0] rounded_dy = (predicted_dy + 18'sd256) >>> 9;
    wire signed [17:0] rounded_dx = (predicted_dx + 18'sd2048) >>> 12;
    wire signed [5:0]  shift_rows_next = (rounded_dy > 18'sd4) ? 6'sd4 : (rounded_dy < -18'sd10) ? -6'sd10 : rounded_dy[5:0];
    wire signed [11:0] centre_raw = $signed({2'd0, centre_row}) - {{6{shift_rows[5]}}, shift_rows};
    wire signed [11:0] centre_top = $signed({2'd0, half_height}) - 12'sd8;
    wire [9:0] centre_clamped = (centre_raw < 12'sd4) ? 10'd4 : (centre_raw > centre_top) ? centre_top[9:0] : centre_raw[9:0];
    wire signed [17:0] word_raw = $signed({11'd0, centre_word}) - {{12{shift_words[5]}}, shift_words};
    wire [6:0] word_clamped = (word_raw < 0) ? 7'd0 : (word_raw > $signed({11'd0, words} - 18'sd1)) ? words - 7'd1 : word_raw[6:0];
    wire unused_shift = &{1'b0, rounded_dx[17:6]};
    wire [9:0] floor_row = (highest > 10'd3) ? highest - 10'd3 : 10'd0;

    // Sequence the centres
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            centre_state <= C_IDLE;
            centre_band <= 4'd0;
            prepared <= 1'b0;
            product_start <= 1'b0;
        end else if (frame_start) begin
            product_start <= 1'b0;
            centre_state <= C_IDLE;
            centre_band <= 4'd0;
            prepared <= 1'b0;
        end else begin
            product_start <= 1'b0;
            if (taken)
                prepared <= 1'b0;
            case (centre_state)
                C_IDLE: begin
                    if (run && parameters_ready && !prepared && !centre_band[3] && (centre_band < selected)) begin
                        centre_row <= centre_band_row;
                        centre_y <= $signed({1'b0, centre_band_row, 1'b0}) + 12'sd4 - $signed({2'd0, half_height});
                        centre_stripe <= {SW{1'b0}};
                        any_patch <= 1'b0;
                        step <= 4'd0;
                        product_start <= 1'b1;
                        centre_state <= C_BAND;
                    end
                end
                C_BAND: begin
                    if (product_done) begin
                        step <= step + 4'd1;
                        if (step == 4'd0) begin
                            band_dy <= {{2{param_t[15]}}, param_t} + product_12;
                            product_start <= 1'b1;
                        end else begin
                            band_dx <= -product_12;
                            centre_state <= C_READ;
                        end
                    end
                end
                C_READ: begin
                    if (centre_grant)
                        centre_state <= C_WAIT;
                end
                C_WAIT: begin
                    if (centre_return) begin
                        centre_has <= centre_byte[7];
                        centre_word <= centre_byte[6:0];
                        centre_x <= $signed({1'b0, centre_byte[6:0], 4'd8}) - $signed({2'd0, half_width});
                        predicted_dy <= band_dy;
                        predicted_dx <= band_dx;
                        step <= 4'd2;
                        product_start <= 1'b1;
                        centre_state <= C_MUL;
                    end
                end
                C_MUL: begin
                    if (product_done) begin
                        step <= step + 4'd1;
                        product_start <= (step != 4'd6);
                        case (step)
                            4'd2: predicted_dy <= predicted_dy + product_12;
                            4'd3: predicted_dx <= predicted_dx + product_12;
                            4'd4: kx <= product_11;
                            4'd5: predicted_dy <= predicted_dy + product_11;
                            default: predicted_dx <= predicted_dx + product_11;
                        endcase
                        if (step == 4'd6)
                            centre_state <= C_ROUND;
                    end
                end
                C_ROUND: begin
                    shift_rows <= shift_rows_next;
                    shift_words <= rounded_dx[5:0];
                    centre_state <= C_STORE;
                end
                C_STORE: begin
                    for (i = 0; i < N; i = i + 1) begin
                        if (centre_stripe == i[SW-1:0]) begin
                            job_has[i] <= centre_has;
                            job_row[10*i +: 10] <= centre_clamped;
                            job_word[7*i +: 7] <= word_clamped;
                            job_patch_word[7*i +: 7] <= centre_word;
                        end
                    end
                    if (centre_has) begin
                        any_patch <= 1'b1;
                        if (!any_patch || (centre_clamped > highest))
                            highest <= centre_clamped;
                        if (!any_patch || (centre_clamped < lowest))
                            lowest <= centre_clamped;
                    end
                    centre_state <= C_NEXT;
                end
                C_NEXT: begin
                    centre_stripe <= centre_stripe + 1'b1;
                    if (centre_stripe == LAST_STRIPE)
                        centre_state <= C_DONE;
                    else
                        centre_state <= C_READ;
                end

                // raise every centre to the band's floor and hand the band over
                C_DONE: begin
                    for (i = 0; i < N; i = i + 1) begin
                        if (job_row[10*i +: 10] < floor_row)
                            job_row[10*i +: 10] <= floor_row;
                    end
                    prepared <= 1'b1;
                    prepared_band <= centre_band[2:0];
                    prepared_row <= centre_row;
                    prepared_missed <= missed_bands[centre_band[2:0]];
                    if (any_patch) begin
                        prepared_high <= highest;
                        prepared_low <= (lowest < floor_row) ? floor_row : lowest;
                    end else begin
                        prepared_high <= centre_row;
                        prepared_low <= centre_row;
                    end
                    centre_band <= centre_band + 4'd1;
                    centre_state <= C_IDLE;
                end
                default: begin
                    centre_state <= C_IDLE;
                end
            endcase
        end
    end

endmodule
