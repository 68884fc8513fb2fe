// Estimator fit engine

module sgc_est_fit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        keystone_lock,
    input  wire        abort,
    input  wire [15:0] param_t,
    input  wire [15:0] param_r,
    input  wire [15:0] param_z,
    input  wire [15:0] param_k,
    input  wire [10:0] width,
    input  wire [10:0] height,
    output reg         read_request,
    output reg  [5:0]  read_address,
    input  wire        read_grant,
    input  wire        read_valid,
    input  wire [63:20] read_data,
    output reg         busy,
    output reg         accepted,
    output reg         rejected,
    output reg         keystone_held,
    output reg         count_valid,
    output wire [6:0]  valid_count,
    output wire [15:0] fit_t,
    output wire [15:0] fit_r,
    output wire [15:0] fit_z,
    output wire [15:0] fit_k
);

    // States
    localparam [3:0] IDLE    = 4'd0;
    localparam [3:0] FETCH   = 4'd1;
    localparam [3:0] WINDOW  = 4'd2;
    localparam [3:0] DRAIN   = 4'd3;
    localparam [3:0] CHECK   = 4'd4;
    localparam [3:0] SCALE   = 4'd5;
    localparam [3:0] COPY    = 4'd6;
    localparam [3:0] PIVOT   = 4'd7;
    localparam [3:0] UPDATE  = 4'd8;
    localparam [3:0] BACK    = 4'd9;
    localparam [3:0] CONVERT = 4'd10;

    // Product destinations
    localparam [3:0] TO_NONE     = 4'd0;
    localparam [3:0] TO_XY       = 4'd1;
    localparam [3:0] TO_B3       = 4'd2;
    localparam [3:0] TO_PSUM     = 4'd3;
    localparam [3:0] TO_PSUM_K   = 4'd4;
    localparam [3:0] TO_FSUM     = 4'd5;
    localparam [3:0] TO_FSUM_SET = 4'd6;
    localparam [3:0] TO_WB       = 4'd7;
    localparam [3:0] TO_SUM      = 4'd8;
    localparam [3:0] TO_DIVIDER  = 4'd9;

    // Sum indices
    localparam [3:0] A00 = 4'd0;
    localparam [3:0] A01 = 4'd1;
    localparam [3:0] A02 = 4'd2;
    localparam [3:0] A03 = 4'd3;
    localparam [3:0] A11 = 4'd4;
    localparam [3:0] A12 = 4'd5;
    localparam [3:0] A13 = 4'd6;
    localparam [3:0] A22 = 4'd7;
    localparam [3:0] A23 = 4'd8;
    localparam [3:0] A33 = 4'd9;
    localparam [3:0] C0  = 4'd10;
    localparam [3:0] C1  = 4'd11;
    localparam [3:0] C2  = 4'd12;
    localparam [3:0] C3  = 4'd13;

    localparam [4:0] LAST_SLOT = 5'd25;
    localparam [4:0] WAIT_SLOT = 5'd26;

    reg  [3:0] state;
    reg  [1:0] iteration;
    reg  [6:0] window;
    reg  [4:0] step;
    reg  [1:0] pivot_row;
    reg  [1:0] update_row;
    reg  [2:0] update_column;
    reg  [4:0] scale;

    // Frame size shifts, latched because the frame size may change during a fit
    reg         [3:0] shift_x;
    reg         [3:0] shift_y;

    // Entry read ahead
    reg               fetched_ready;
    reg               fetched_used;
    reg signed [11:0] fetched_x;
    reg signed [11:0] fetched_y;
    reg signed [11:0] fetched_d;

    // Entry of the first half of a window
    reg               current_used;
    reg signed [11:0] current_x;
    reg signed [11:0] current_y;
    reg signed [11:0] current_d;
    reg signed [10:0] current_b1;
    reg signed [10:0] current_b2;
    reg signed [10:0] current_b3;
    reg signed [17:0] current_xy;
    reg signed [11:0] current_r;

    // Entry of the second half of a window
    reg signed [10:0] previous_b1;
    reg signed [10:0] previous_b2;
    reg signed [10:0] previous_b3;
    reg signed [11:0] previous_r;
    reg         [6:0] weight;
    reg signed [17:0] weighted_b [0:3];

    // Sums and solution
    reg signed [26:0] sums [0:13];
    reg signed [31:0] prediction_sum;
    reg signed [36:0] fitted_sum;
    reg signed [17:0] solution [0:3];
    reg         [7:0] band_seen;
    reg        [15:0] stripe_seen;
    reg         [6:0] used_count;
    reg        [16:0] pivot;
    reg signed [17:0] held_operand;
    reg               keystone_locked;

    // Multiplier issue and destination pipeline
    reg               issue;
    reg signed [17:0] operand_a;
    reg signed [17:0] operand_b;
    reg         [3:0] issue_destination;
    reg         [3:0] issue_index;
    reg               issue_clear;
    reg         [3:0] destination_1;
    reg         [3:0] destination_2;
    reg         [3:0] destination_3;
    reg         [3:0] index_1;
    reg         [3:0] index_2;
    reg         [3:0] index_3;
    reg               clear_1;
    reg               clear_2;
    reg               clear_3;
    wire signed [35:0] product;

    // Divider
    reg               divider_start;
    reg        [35:0] divider_dividend;
    reg        [16:0] divider_divisor;
    reg               divider_negative;
    wire              divider_done;
    wire signed [17:0] divider_quotient;

    integer n;

    // Index of an upper-triangle sum, column 4 is the right-hand side
    function [3:0] sum_index;
        input [1:0] row;
        input [2:0] column;
        begin
            if (column == 3'd4) begin
                sum_index = 4'd10 + {2'b00, row};
            end else begin
                case ({row, column[1:0]})
                    4'b0000: sum_index = A00;
                    4'b0001: sum_index = A01;
                    4'b0010: sum_index = A02;
                    4'b0011: sum_index = A03;
                    4'b0101: sum_index = A11;
                    4'b0110: sum_index = A12;
                    4'b0111: sum_index = A13;
                    4'b1010: sum_index = A22;
                    4'b1011: sum_index = A23;
                    default: sum_index = A33;
                endcase
            end
        end
    endfunction

    // Clamp to the basis range
    function signed [10:0] basis_clamp;
        input signed [23:0] value;
        begin
            if (value > 24'sd1023) begin
                basis_clamp = 11'sd1023;
            end else if (value < -24'sd1024) begin
                basis_clamp = -11'sd1024;
            end else begin
                basis_clamp = value[10:0];
            end
        end
    endfunction

    // Clamp to 18 bits, symmetric
    function signed [26:0] clamp18;
        input signed [29:0] value;
        begin
            if (value > 30'sd131071) begin
                clamp18 = 27'sd131071;
            end else if (value < -30'sd131071) begin
                clamp18 = -27'sd131071;
            end else begin
                clamp18 = value[26:0];
            end
        end
    endfunction

    // Scale a solution to parameter units and clamp to 16 bits
    function signed [17:0] to_parameter;
        input signed [17:0] value;
        input signed [5:0]  exponent;
        reg signed [39:0] wide;
        reg         [4:0] right;
        begin
            if (exponent >= 0) begin
                wide = $signed({{22{value[17]}}, value}) <<< exponent[4:0];
            end else begin
                right = -exponent[4:0];
                wide = ($signed({{22{value[17]}}, value}) + (40'sd1 <<< (right - 5'd1))) >>> right;
            end
            if (wide > 40'sd32767) begin
                to_parameter = 18'sd32767;
            end else if (wide < -40'sd32768) begin
                to_parameter = -18'sd32768;
            end else begin
                to_parameter = wide[17:0];
            end
        end
    endfunction

    // Largest shift that keeps a frame size below 2048
    function [3:0] size_shift;
        input [10:0] size;
        integer shift_index;
        begin
            size_shift = 4'd0;
            for (shift_index = 1; shift_index <= 10; shift_index = shift_index + 1) begin
                if (({11'd0, size} << shift_index) <= 22'd2047) begin
                    size_shift = shift_index[3:0];
                end
            end
        end
    endfunction

    // Number of set flags
    function [4:0] count_ones;
        input [15:0] flags;
        integer bit_index;
        begin
            count_ones = 5'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                count_ones = count_ones + {4'd0, flags[bit_index]};
            end
        end
    endfunction

    // Normalizing shift of the first diagonal sum
    function [4:0] leading_shift;
        input [26:0] value;
        integer bit_index;
        begin
            leading_shift = 5'd0;
            for (bit_index = 16; bit_index < 27; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    leading_shift = bit_index[4:0] - 5'd15;
                end
            end
        end
    endfunction

    // Operands widened to the multiplier
    wire signed [17:0] wide_x           = {{6{current_x[11]}}, current_x};
    wire signed [17:0] wide_y           = {{6{current_y[11]}}, current_y};
    wire signed [17:0] wide_b1          = {{7{current_b1[10]}}, current_b1};
    wire signed [17:0] wide_b2          = {{7{current_b2[10]}}, current_b2};
    wire signed [17:0] wide_b3          = {{7{current_b3[10]}}, current_b3};
    wire signed [17:0] wide_previous_b1 = {{7{previous_b1[10]}}, previous_b1};
    wire signed [17:0] wide_previous_b2 = {{7{previous_b2[10]}}, previous_b2};
    wire signed [17:0] wide_previous_b3 = {{7{previous_b3[10]}}, previous_b3};
    wire signed [17:0] wide_previous_r  = {{6{previous_r[11]}}, previous_r};
    wire signed [17:0] wide_r           = {{2{param_r[15]}}, param_r};
    wire signed [17:0] wide_z           = {{2{param_z[15]}}, param_z};
    wire signed [17:0] wide_k           = {{2{param_k[15]}}, param_k};

    // Basis of the entry in the read-ahead register
    wire signed [21:0] shifted_x = $signed({{10{fetched_x[11]}}, fetched_x}) <<< shift_x;
    wire signed [21:0] shifted_y = $signed({{10{fetched_y[11]}}, fetched_y}) <<< shift_y;
    wire signed [10:0] next_b1   = basis_clamp({{2{shifted_x[21]}}, shifted_x});
    wire signed [10:0] next_b2   = basis_clamp({{2{shifted_y[21]}}, shifted_y});

    // Residual of the current entry against the current parameters
    wire signed [31:0] rounded_prediction = (prediction_sum + 32'sd8192) >>> 14;
    wire signed [31:0] raw_residual       = $signed({{18{current_d[11]}}, current_d, 2'b00}) - rounded_prediction;
    wire signed [11:0] residual           = raw_residual > 32'sd2047 ? 12'sd2047 : raw_residual < -32'sd2048 ? -12'sd2048 : raw_residual[11:0];

    // Error of the current entry against the previous solution
    wire signed [17:0] rounded_fit     = fitted_sum[33:16] + {17'd0, fitted_sum[15]};
    wire signed [17:0] fit_error       = $signed({{6{current_r[11]}}, current_r}) - rounded_fit;
    wire        [16:0] error_divisor   = fit_error[17] ? -fit_error[16:0] : fit_error[16:0];
    wire               inlier          = error_divisor <= 17'd32;

    // Spread of the used entries
    wire [4:0] band_total   = count_ones({8'd0, band_seen});
    wire [4:0] stripe_total = count_ones(stripe_seen);
    wire       spread_ok    = used_count >= 7'd8 && band_total >= 5'd3 && stripe_total >= 5'd3;

    // Solve addressing
    wire [3:0] pivot_index  = sum_index(pivot_row, {1'b0, pivot_row});
    wire [3:0] factor_index = sum_index(pivot_row, {1'b0, update_row});
    wire [3:0] other_index  = sum_index(pivot_row, update_column);
    wire [3:0] target_index = sum_index(update_row, update_column);
    wire [2:0] back_column  = {1'b0, pivot_row} + step[2:0] - 3'd1;
    wire [1:0] issue_column = pivot_row + step[1:0] - 2'd2;
    wire [3:0] back_index   = sum_index(pivot_row, back_column);
    wire [2:0] back_last    = 3'd4 - {1'b0, pivot_row};

    // Conversion of one coefficient a clock
    reg signed [5:0] exponent;

    always @(*) begin
        case (step[1:0])
            2'd0:    exponent = -6'sd4;
            2'd1:    exponent = $signed({2'b00, shift_x}) - 6'sd2;
            2'd2:    exponent = $signed({2'b00, shift_y}) - 6'sd2;
            default: exponent = $signed({2'b00, shift_x}) + $signed({2'b00, shift_y}) - 6'sd2;
        endcase
    end

    wire signed [17:0] converted = to_parameter(solution[step[1:0]], exponent);

    // One read port of the sums, registered, so a value is used the clock after its read
    reg         [3:0]  read_index;
    reg  signed [26:0] read_sum;
    wire signed [17:0] read_operand = read_sum[17:0];

    always @(*) begin
        case (state)
            COPY:    read_index = step[3:0];
            PIVOT:   read_index = pivot_index;
            UPDATE:  read_index = step == 5'd0 ? factor_index : step == 5'd1 ? other_index : target_index;
            BACK:    read_index = step == 5'd0 ? pivot_index : step == 5'd1 ? sum_index(pivot_row, 3'd4) : back_index;
            default: read_index = index_2;
        endcase
    end

    wire reading_sums = destination_2 == TO_SUM || state == COPY || state == PIVOT || state == UPDATE || state == BACK;

    always @(posedge clk) begin
        if (reading_sums) begin
            read_sum <= sums[read_index > C3 ? C3 : read_index];
        end
    end

    // Find the keystone floor, max(64, 2^(2q+1)) with q = sx + sy
    // From q = 8 on the floor is 2^17, above every pivot, so the keystone is always held.
    wire [4:0]  shift_sum      = {1'b0, shift_x} + {1'b0, shift_y};
    wire [17:0] keystone_floor = shift_sum >= 5'd8 ? 18'h20000 : shift_sum <= 5'd2 ? 18'd64 : 18'd2 << {shift_sum[2:0], 1'b0};
    wire        keystone_low   = read_sum < $signed({9'd0, keystone_floor});

    // Choose the product of each clock
    always @(*) begin
        issue             = 1'b0;
        operand_a         = 18'sd0;
        operand_b         = 18'sd0;
        issue_destination = TO_NONE;
        issue_index       = A00;
        issue_clear       = window == 7'd0;
        if (state == WINDOW) begin
            issue = step != WAIT_SLOT;
            case (step)
                5'd0: begin
                    operand_a         = wide_x;
                    operand_b         = wide_y;
                    issue_destination = TO_XY;
                end
                5'd1: begin
                    operand_a         = wide_b1;
                    operand_b         = wide_b2;
                    issue_destination = TO_B3;
                end
                5'd2: begin
                    operand_a         = wide_r;
                    operand_b         = wide_x;
                    issue_destination = TO_PSUM;
                end
                5'd3: begin
                    operand_a         = wide_z;
                    operand_b         = wide_y;
                    issue_destination = TO_PSUM;
                end
                5'd4: begin
                    operand_a         = wide_k;
                    operand_b         = current_xy;
                    issue_destination = TO_PSUM_K;
                end
                5'd5: begin
                    operand_a         = solution[1];
                    operand_b         = wide_b1;
                    issue_destination = TO_FSUM;
                end
                5'd6: begin
                    operand_a         = solution[2];
                    operand_b         = wide_b2;
                    issue_destination = TO_FSUM;
                end
                5'd7: begin
                    operand_a         = solution[3];
                    operand_b         = wide_b3;
                    issue_destination = TO_FSUM;
                end
                5'd8: begin
                    operand_a         = {11'd0, weight};
                    operand_b         = 18'sd1024;
                    issue_destination = TO_WB;
                    issue_index       = 4'd0;
                end
                5'd9: begin
                    operand_a         = {11'd0, weight};
                    operand_b         = wide_previous_b1;
                    issue_destination = TO_WB;
                    issue_index       = 4'd1;
                end
                5'd10: begin
                    operand_a         = {11'd0, weight};
                    operand_b         = wide_previous_b2;
                    issue_destination = TO_WB;
                    issue_index       = 4'd2;
                end
                5'd11: begin
                    operand_a         = {11'd0, weight};
                    operand_b         = wide_previous_b3;
                    issue_destination = TO_WB;
                    issue_index       = 4'd3;
                end
                5'd12: begin
                    operand_a         = weighted_b[0];
                    operand_b         = 18'sd1024;
                    issue_destination = TO_SUM;
                    issue_index       = A00;
                end
                5'd13: begin
                    operand_a         = weighted_b[0];
                    operand_b         = wide_previous_b1;
                    issue_destination = TO_SUM;
                    issue_index       = A01;
                end
                5'd14: begin
                    operand_a         = weighted_b[0];
                    operand_b         = wide_previous_b2;
                    issue_destination = TO_SUM;
                    issue_index       = A02;
                end
                5'd15: begin
                    operand_a         = weighted_b[0];
                    operand_b         = wide_previous_b3;
                    issue_destination = TO_SUM;
                    issue_index       = A03;
                end
                5'd16: begin
                    operand_a         = weighted_b[0];
                    operand_b         = wide_previous_r;
                    issue_destination = TO_SUM;
                    issue_index       = C0;
                end
                5'd17: begin
                    operand_a         = weighted_b[1];
                    operand_b         = wide_previous_b1;
                    issue_destination = TO_SUM;
                    issue_index       = A11;
                end
                5'd18: begin
                    operand_a         = weighted_b[1];
                    operand_b         = wide_previous_b2;
                    issue_destination = TO_SUM;
                    issue_index       = A12;
                end
                5'd19: begin
                    operand_a         = weighted_b[1];
                    operand_b         = wide_previous_b3;
                    issue_destination = TO_SUM;
                    issue_index       = A13;
                end
                5'd20: begin
                    operand_a         = weighted_b[1];
                    operand_b         = wide_previous_r;
                    issue_destination = TO_SUM;
                    issue_index       = C1;
                end
                5'd21: begin
                    operand_a         = weighted_b[2];
                    operand_b         = wide_previous_b2;
                    issue_destination = TO_SUM;
                    issue_index       = A22;
                end
                5'd22: begin
                    operand_a         = weighted_b[2];
                    operand_b         = wide_previous_b3;
                    issue_destination = TO_SUM;
                    issue_index       = A23;
                end
                5'd23: begin
                    operand_a         = weighted_b[2];
                    operand_b         = wide_previous_r;
                    issue_destination = TO_SUM;
                    issue_index       = C2;
                end
                5'd24: begin
                    operand_a         = weighted_b[3];
                    operand_b         = wide_previous_b3;
                    issue_destination = TO_SUM;
                    issue_index       = A33;
                end
                5'd25: begin
                    operand_a         = weighted_b[3];
                    operand_b         = wide_previous_r;
                    issue_destination = TO_SUM;
                    issue_index       = C3;
                end
                default: begin
                    issue = 1'b0;
                end
            endcase
        end else if (state == UPDATE && step == 5'd2) begin
            issue             = 1'b1;
            operand_a         = held_operand;
            operand_b         = read_operand;
            issue_destination = TO_DIVIDER;
        end else if (state == BACK && step == 5'd2) begin
            issue             = 1'b1;
            operand_a         = read_operand;
            operand_b         = 18'sd65536;
            issue_destination = TO_FSUM_SET;
        end else if (state == BACK && step >= 5'd3 && step <= {2'b00, back_last} + 5'd1) begin
            issue             = 1'b1;
            operand_a         = read_operand;
            operand_b         = -solution[issue_column];
            issue_destination = TO_FSUM;
        end
    end

    sgc_est_multiplier u_multiplier (
        .clk       (clk),
        .rst_n     (rst_n),
        .issue     (issue),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .product   (product)
    );

    sgc_est_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divider_start),
        .cancel   (start || abort),
        .dividend (divider_dividend),
        .divisor  (divider_divisor),
        .negative (divider_negative),
        .done     (divider_done),
        .quotient (divider_quotient)
    );

    // Follow each product to its destination
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            destination_1 <= TO_NONE;
            destination_2 <= TO_NONE;
            destination_3 <= TO_NONE;
        end else if (start || abort) begin
            destination_1 <= TO_NONE;
            destination_2 <= TO_NONE;
            destination_3 <= TO_NONE;
        end else begin
            destination_1 <= issue ? issue_destination : TO_NONE;
            destination_2 <= destination_1;
            destination_3 <= destination_2;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            index_1 <= issue_index;
            clear_1 <= issue_clear;
        end
        index_2 <= index_1;
        clear_2 <= clear_1;
        index_3 <= index_2;
        clear_3 <= clear_2;
    end

    // Start divisions
    wire        weight_division = state == WINDOW && step == 5'd11 && iteration != 2'd1 && current_used && !inlier;
    wire        back_division   = state == BACK && step == {2'b00, back_last} + 5'd5;
    wire signed [36:0] signed_dividend = back_division ? fitted_sum : {product[35], product};
    wire        [36:0] dividend_magnitude = signed_dividend[36] ? -signed_dividend : signed_dividend;

    always @(*) begin
        divider_start    = 1'b0;
        divider_dividend = 36'd2048;
        divider_divisor  = error_divisor;
        divider_negative = 1'b0;
        if (weight_division) begin
            divider_start = 1'b1;
        end else if (destination_3 == TO_DIVIDER || back_division) begin
            divider_start    = 1'b1;
            divider_dividend = dividend_magnitude[36] ? 36'hFFFFFFFFF : dividend_magnitude[35:0];
            divider_divisor  = pivot;
            divider_negative = back_division ? signed_dividend[36] : !signed_dividend[36] && signed_dividend != 37'sd0;
        end
    end

    // Capture products of the window
    always @(posedge clk) begin
        if (destination_3 == TO_XY) begin
            current_xy <= product[23:6];
        end
        if (destination_3 == TO_B3) begin
            current_b3 <= basis_clamp(product[33:10]);
        end
        if (destination_3 == TO_WB) begin
            weighted_b[index_3[1:0]] <= product[17:0];
        end
    end

    // One adder for the sums, the prediction and the fitted value
    wire               accumulating = destination_3 == TO_SUM;
    reg  signed [36:0] adder_base;
    reg  signed [36:0] adder_addend;
    wire signed [36:0] adder_result = adder_base + adder_addend;
    wire signed [26:0] normalized   = read_sum >>> scale;

    always @(*) begin
        case (destination_3)
            TO_PSUM:     adder_base = {{5{prediction_sum[31]}}, prediction_sum};
            TO_PSUM_K:   adder_base = {{5{prediction_sum[31]}}, prediction_sum};
            TO_FSUM:     adder_base = fitted_sum;
            TO_FSUM_SET: adder_base = 37'sd0;
            TO_SUM:      adder_base = clear_3 ? 37'sd0 : {{10{read_sum[26]}}, read_sum};
            default:     adder_base = {{10{read_sum[26]}}, read_sum};
        endcase
        case (destination_3)
            TO_PSUM_K:   adder_addend = {{5{product[35]}}, product[35:4]};
            TO_PSUM:     adder_addend = {product[35], product};
            TO_FSUM:     adder_addend = {product[35], product};
            TO_FSUM_SET: adder_addend = {product[35], product};
            TO_SUM:      adder_addend = {{9{product[35]}}, product[35:8]};
            default:     adder_addend = {{19{divider_quotient[17]}}, divider_quotient};
        endcase
    end

    // Window boundaries
    wire window_end = step == LAST_SLOT || step == WAIT_SLOT;
    wire last_entry = window == 7'd63;
    wire advance    = state == FETCH && fetched_ready || state == WINDOW && window_end && window != 7'd64 && (last_entry || fetched_ready);

    // Main sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            iteration     <= 2'd1;
            window        <= 7'd0;
            step          <= 5'd0;
            pivot_row     <= 2'd0;
            update_row    <= 2'd1;
            update_column <= 3'd1;
            scale         <= 5'd0;
            busy          <= 1'b0;
            accepted      <= 1'b0;
            rejected      <= 1'b0;
            keystone_held <= 1'b0;
            keystone_locked <= 1'b0;
            count_valid   <= 1'b0;
            read_request  <= 1'b0;
            read_address  <= 6'd0;
            fetched_ready <= 1'b0;
            weight        <= 7'd0;
            used_count    <= 7'd0;
            band_seen     <= 8'd0;
            stripe_seen   <= 16'd0;
            shift_x       <= 4'd0;
            shift_y       <= 4'd0;
            pivot         <= 17'd0;
            held_operand  <= 18'sd0;
            current_used  <= 1'b0;
            current_x     <= 12'sd0;
            current_y     <= 12'sd0;
            current_d     <= 12'sd0;
            current_b1    <= 11'sd0;
            current_b2    <= 11'sd0;
            current_r     <= 12'sd0;
            previous_b1   <= 11'sd0;
            previous_b2   <= 11'sd0;
            previous_b3   <= 11'sd0;
            previous_r    <= 12'sd0;
            prediction_sum <= 32'sd0;
            fitted_sum    <= 37'sd0;
            for (n = 0; n < 4; n = n + 1) begin
                solution[n] <= 18'sd0;
            end
        end else begin

            // Release a granted read
            if (read_grant) begin
                read_request <= 1'b0;
            end

            // Capture the entry read ahead
            if (read_valid && state != IDLE) begin
                fetched_ready  <= 1'b1;
                fetched_used   <= read_data[63];
                fetched_x      <= read_data[63] ? read_data[55:44] : 12'd0;
                fetched_y      <= read_data[63] ? read_data[43:32] : 12'd0;
                fetched_d      <= read_data[63] ? read_data[31:20] : 12'd0;
                if (read_data[63] && iteration == 2'd1) begin
                    used_count                    <= used_count + 7'd1;
                    band_seen[read_data[62:60]]   <= 1'b1;
                    stripe_seen[read_data[59:56]] <= 1'b1;
                end
            end

            // Sum the prediction and the fitted value
            if (destination_3 == TO_PSUM || destination_3 == TO_PSUM_K) begin
                prediction_sum <= adder_result[31:0];
            end
            if (destination_3 == TO_FSUM || destination_3 == TO_FSUM_SET) begin
                fitted_sum <= adder_result;
            end

            // Take weights from the divider
            if (divider_done && state == WINDOW) begin
                weight <= divider_quotient == 18'sd0 ? 7'd1 : divider_quotient[6:0];
            end

            if (start) begin
                state         <= FETCH;
                iteration     <= 2'd1;
                busy          <= 1'b1;
                accepted      <= 1'b0;
                rejected      <= 1'b0;
                keystone_held <= 1'b0;
                // The lock is taken once a fit, since each iteration decides the hold again
                keystone_locked <= keystone_lock;
                count_valid   <= 1'b0;
                shift_x       <= size_shift(width);
                shift_y       <= size_shift(height);
                read_request  <= 1'b1;
                read_address  <= 6'd0;
                fetched_ready <= 1'b0;
                weight        <= 7'd0;
                used_count    <= 7'd0;
                band_seen     <= 8'd0;
                stripe_seen   <= 16'd0;
                for (n = 0; n < 4; n = n + 1) begin
                    solution[n] <= 18'sd0;
                end
            end else if (abort) begin
                state        <= IDLE;
                busy         <= 1'b0;
                read_request <= 1'b0;
            end else begin
                case (state)

                    // Read the first entry of an iteration
                    FETCH: begin
                        if (fetched_ready) begin
                            state  <= WINDOW;
                            window <= 7'd0;
                            step   <= 5'd0;
                        end
                    end

                    // Stream the list, one entry a window
                    WINDOW: begin
                        if (step == 5'd8) begin
                            current_r <= residual;
                        end
                        if (step == 5'd11 && !weight_division) begin
                            weight <= !current_used ? 7'd0 : 7'd64;
                        end
                        if (window_end) begin
                            if (window == 7'd64) begin
                                state <= DRAIN;
                                step  <= 5'd0;
                            end else if (advance) begin
                                window <= window + 7'd1;
                                step   <= 5'd0;
                            end else begin
                                step <= WAIT_SLOT;
                            end
                        end else begin
                            step <= step + 5'd1;
                        end
                    end

                    // Let the last products reach their sums
                    DRAIN: begin
                        step <= step + 5'd1;
                        if (step == 5'd2) begin
                            state <= iteration == 2'd1 ? CHECK : SCALE;
                        end
                    end

                    // Check the spread after iteration 1
                    CHECK: begin
                        count_valid <= 1'b1;
                        if (spread_ok) begin
                            state <= SCALE;
                        end else begin
                            state    <= IDLE;
                            busy     <= 1'b0;
                            rejected <= 1'b1;
                        end
                    end

                    // Find the normalizing shift
                    SCALE: begin
                        scale <= leading_shift(sums[A00]);
                        state <= COPY;
                        step  <= 5'd0;
                    end

                    // Bring every sum to 18 bits
                    COPY: begin
                        step <= step + 5'd1;
                        if (step == 5'd14) begin
                            state     <= PIVOT;
                            pivot_row <= 2'd0;
                            step      <= 5'd0;
                        end
                    end

                    // Check a pivot against its floor, the clock after its read
                    PIVOT: begin
                        step <= 5'd1;
                        if (step != 5'd0) begin
                            step <= 5'd0;
                            if (pivot_row == 2'd3) begin
                                state         <= BACK;
                                keystone_held <= keystone_low | keystone_locked;
                            end else if (read_sum < 27'sd64) begin
                                state    <= IDLE;
                                busy     <= 1'b0;
                                rejected <= 1'b1;
                            end else begin
                                state         <= UPDATE;
                                pivot         <= read_sum[16:0];
                                update_row    <= pivot_row + 2'd1;
                                update_column <= {1'b0, pivot_row} + 3'd1;
                            end
                        end
                    end

                    // Eliminate one entry below the pivot
                    UPDATE: begin
                        if (step == 5'd1) begin
                            held_operand <= read_operand;
                        end
                        if (step != 5'd31) begin
                            step <= step + 5'd1;
                        end
                        if (divider_done) begin
                            step <= 5'd0;
                            if (update_column != 3'd4) begin
                                update_column <= update_column + 3'd1;
                            end else if (update_row != 2'd3) begin
                                update_row    <= update_row + 2'd1;
                                update_column <= {1'b0, update_row} + 3'd1;
                            end else begin
                                state     <= PIVOT;
                                pivot_row <= pivot_row + 2'd1;
                            end
                        end
                    end

                    // Substitute back, one unknown at a time
                    BACK: begin
                        if (step == 5'd1) begin
                            pivot <= read_sum[16:0];
                        end
                        if (step != 5'd31) begin
                            step <= step + 5'd1;
                        end
                        // Keep a held keystone at zero. Its division still runs, so every fit takes the same time.
                        if (divider_done) begin
                            solution[pivot_row] <= pivot_row == 2'd3 && keystone_held ? 18'sd0 : divider_quotient;
                            step                <= 5'd0;
                            if (pivot_row != 2'd0) begin
                                pivot_row <= pivot_row - 2'd1;
                            end else if (iteration == 2'd3) begin
                                state <= CONVERT;
                            end else begin
                                state         <= FETCH;
                                iteration     <= iteration + 2'd1;
                                read_request  <= 1'b1;
                                read_address  <= 6'd0;
                                fetched_ready <= 1'b0;
                                weight        <= 7'd0;
                            end
                        end
                    end

                    // Turn the solution into parameter units
                    CONVERT: begin
                        step                <= step + 5'd1;
                        solution[step[1:0]] <= converted;
                        if (step[1:0] == 2'd3) begin
                            state    <= IDLE;
                            busy     <= 1'b0;
                            accepted <= 1'b1;
                        end
                    end

                    default: ;
                endcase

                // Move to the next window
                if (advance) begin
                    previous_b1    <= current_b1;
                    previous_b2    <= current_b2;
                    previous_b3    <= current_b3;
                    previous_r     <= current_r;
                    prediction_sum <= $signed({{4{param_t[15]}}, param_t, 12'd0});
                    fitted_sum     <= $signed({{9{solution[0][17]}}, solution[0], 10'd0});
                    fetched_ready  <= 1'b0;
                    if (state == FETCH) begin
                        previous_b1 <= 11'sd0;
                        previous_b2 <= 11'sd0;
                        previous_b3 <= 11'sd0;
                        previous_r  <= 12'sd0;
                    end
                    if (state == WINDOW && last_entry) begin
                        current_used <= 1'b0;
                        current_x    <= 12'sd0;
                        current_y    <= 12'sd0;
                        current_d    <= 12'sd0;
                        current_b1   <= 11'sd0;
                        current_b2   <= 11'sd0;
                    end else begin
                        current_used <= fetched_used;
                        current_x    <= fetched_x;
                        current_y    <= fetched_y;
                        current_d    <= fetched_d;
                        current_b1   <= next_b1;
                        current_b2   <= next_b2;
                    end
                    if (state == FETCH || window < 7'd62) begin
                        read_request <= 1'b1;
                        read_address <= state == FETCH ? 6'd1 : window[5:0] + 6'd2;
                    end
                end
            end
        end
    end

    // One write port of the sums
    wire               copying       = state == COPY && step != 5'd0;
    wire               eliminating   = state == UPDATE && divider_done && !abort && !start;
    wire               sum_write     = accumulating || copying || eliminating;
    wire         [3:0] copy_index    = step[3:0] - 4'd1;
    wire         [3:0] write_index   = accumulating ? index_3 : copying ? copy_index : target_index;
    wire signed [26:0] copied        = copy_index >= C0 ? clamp18({{3{normalized[26]}}, normalized}) : normalized;
    wire signed [26:0] write_value   = accumulating ? adder_result[26:0] : copying ? copied : clamp18(adder_result[29:0]);

    always @(posedge clk) begin
        if (sum_write) begin
            sums[write_index] <= write_value;
        end
    end

    assign valid_count = used_count;

    assign fit_t = solution[0][15:0];
    assign fit_r = solution[1][15:0];
    assign fit_z = solution[2][15:0];
    assign fit_k = solution[3][15:0];

endmodule
