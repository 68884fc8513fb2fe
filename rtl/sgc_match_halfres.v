// Matcher half-resolution luma and strip writer

module sgc_match_halfres (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [10:0] height,
    input  wire [6:0]  words,

    // registered video
    input  wire        vin_valid,
    input  wire [10:0] vin_line,
    input  wire [9:0]  vin_pair_index,
    input  wire [19:0] vin_luma,
    input  wire [19:0] vin_right,

    // line buffer access, served in the same clock
    output wire        buffer_valid,
    output wire        buffer_write,
    output wire        buffer_bank,
    output wire [10:0] buffer_address,
    output wire [63:0] buffer_data,
    input  wire [63:0] read_data0,
    input  wire [63:0] read_data1,

    // strip and right-row writes
    output wire        store_request,
    output wire        store_bank,
    output wire [10:0] store_address,
    output wire [63:0] store_data,
    input  wire        store_grant
);

    localparam [10:0] RIGHT_BASE = 11'd1088;
    localparam [10:0] BUFFER_BASE = 11'd1800;

    // Reduce a row number mod 17, using 256 = 15 * 17 + 1 and 16 = 17 - 1
    function [4:0] mod17;
        input [9:0] value;
        reg signed [6:0] sum;
        begin
            sum = $signed({5'd0, value[9:8]}) + $signed({3'd0, value[3:0]}) - $signed({3'd0, value[7:4]});
            if (sum < 0)
                sum = sum + 7'sd17;
            else if (sum >= 7'sd17)
                sum = sum - 7'sd17;
            mod17 = sum[4:0];
        end
    endfunction


    // pipeline of pair sums, stage 1 issues the line-buffer access
    reg        valid1;
    reg        odd1;
    reg [9:0]  row1;
    reg [9:0]  column1;
    reg [10:0] left1;
    reg [10:0] right1;
    reg        valid2;
    reg        odd2;
    reg [10:0] left2;
    reg [10:0] right2;
    reg [9:0]  row2;
    reg [9:0]  column2;
    reg        valid3;
    reg        odd3;
    reg [10:0] left3;
    reg [10:0] right3;
    reg [9:0]  row3;
    reg [9:0]  column3;
    reg        valid4;
    reg        odd4;
    reg [10:0] left4;
    reg [10:0] right4;
    reg [9:0]  row4;
    reg [9:0]  column4;

    // word assembly and pending writes
    reg [47:0] left_word;
    reg [47:0] right_word;
    reg        left_pending;
    reg        right_pending;
    reg        pending_bank;
    reg [10:0] left_address;
    reg [10:0] right_address;
    reg [63:0] left_data;
    reg [63:0] right_data;

    // Sum the pairs of both eyes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid1 <= enable && vin_valid && (vin_line < height);
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    always @(posedge clk) begin
        if (vin_valid) begin
            odd1 <= vin_line[0];
            row1 <= vin_line[10:1];
            column1 <= vin_pair_index;
            left1 <= {1'b0, vin_luma[9:0]} + {1'b0, vin_luma[19:10]};
            right1 <= {1'b0, vin_right[9:0]} + {1'b0, vin_right[19:10]};
        end
        odd2 <= odd1;
        row2 <= row1;
        column2 <= column1;
        left2 <= left1;
        right2 <= right1;
        odd3 <= odd2;
        row3 <= row2;
        column3 <= column2;
        left3 <= left2;
        right3 <= right2;
        odd4 <= odd3;
        row4 <= row3;
        column4 <= column3;
        left4 <= left3;
        right4 <= right3;
    end

    // Write even-line sums two columns a word, read them back on odd lines
    assign buffer_valid = valid1 && (odd1 ? !column1[0] : column1[0]);
    assign buffer_write = !odd1;
    assign buffer_bank = column1[1];
    assign buffer_address = BUFFER_BASE + {3'd0, column1[9:2]};
    assign buffer_data = {20'd0, right1, left1, right2, left2};

    // Form two samples of each eye when the buffer word returns
    wire        complete = valid4 && odd4 && !column4[0];
    wire [43:0] buffer_word = column4[1] ? read_data1[43:0] : read_data0[43:0];
    wire [12:0] left_even_sum = {2'd0, buffer_word[10:0]} + {2'd0, left4} + 13'd8;
    wire [12:0] right_even_sum = {2'd0, buffer_word[21:11]} + {2'd0, right4} + 13'd8;
    wire [12:0] left_odd_sum = {2'd0, buffer_word[32:22]} + {2'd0, left3} + 13'd8;
    wire [12:0] right_odd_sum = {2'd0, buffer_word[43:33]} + {2'd0, right3} + 13'd8;

    // Round and saturate
    wire [7:0]  left_even = left_even_sum[12] ? 8'd255 : left_even_sum[11:4];
    wire [7:0]  right_even = right_even_sum[12] ? 8'd255 : right_even_sum[11:4];
    wire [7:0]  left_odd = left_odd_sum[12] ? 8'd255 : left_odd_sum[11:4];
    wire [7:0]  right_odd = right_odd_sum[12] ? 8'd255 : right_odd_sum[11:4];
    wire unused = &{1'b0, left_even_sum[3:0], right_even_sum[3:0], left_odd_sum[3:0], right_odd_sum[3:0], read_data0[63:44], read_data1[63:44]};
    wire [6:0]  word = column4[9:3];
    wire        word_end = complete && (column4[2:1] == 2'd3) && (word < words);

    // Assemble strip words
    always @(posedge clk) begin
        if (complete) begin
            case (column4[2:1])
                2'd0: begin
                    left_word[15:0] <= {left_odd, left_even};
                    right_word[15:0] <= {right_odd, right_even};
                end
                2'd1: begin
                    left_word[31:16] <= {left_odd, left_even};
                    right_word[31:16] <= {right_odd, right_even};
                end
                2'd2: begin
                    left_word[47:32] <= {left_odd, left_even};
                    right_word[47:32] <= {right_odd, right_even};
                end
                default: begin
                end
            endcase
        end
        if (word_end) begin
            left_data <= {left_odd, left_even, left_word};
            right_data <= {right_odd, right_even, right_word};
            pending_bank <= word[0];
            left_address <= {mod17(row4), word[6:1]};
            right_address <= RIGHT_BASE + {2'd0, row4[2:0], word[6:1]};
        end
    end

    // Hand the words to the arbiter, left first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_pending <= 1'b0;
            right_pending <= 1'b0;
        end else if (word_end) begin
            left_pending <= 1'b1;
            right_pending <= 1'b1;
        end else if (store_grant) begin
            if (left_pending)
                left_pending <= 1'b0;
            else
                right_pending <= 1'b0;
        end
    end

    assign store_request = left_pending || right_pending;
    assign store_bank = pending_bank;
    assign store_address = left_pending ? left_address : right_address;
    assign store_data = left_pending ? left_data : right_data;

endmodule
