// Matcher SAD engine

module sgc_match_engine #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    // band control
    input  wire        start,
    input  wire        abort,
    input  wire [2:0]  band,
    input  wire        job_has,
    input  wire [9:0]  job_row,
    input  wire [6:0]  job_word,
    input  wire [6:0]  job_patch_word,
    input  wire [6:0]  words,
    input  wire [1:0]  passes,

    // strip feed
    output reg         request,
    output reg         request_bank,
    output reg  [10:0] request_address,
    input  wire        grant,
    input  wire        deliver,
    input  wire [63:0] read_data0,
    input  wire [63:0] read_data1,

    // results
    output reg         busy,
    output reg         has_patch,
    output reg  [9:0]  row,
    output reg  [6:0]  patch_word,
    output reg  [12:0] best,
    output reg  [12:0] left,
    output reg  [12:0] right,
    output reg  [16:0] total,
    output reg  [3:0]  best_offset,
    output reg         best_edge,
    output reg  [12:0] column_left,
    output reg  [12:0] column_right
);

    localparam [10:0] PATCH_BASE = 11'd1600;

    integer i;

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

    // job held for the search and the writer
    reg        [4:0]  slot_base;
    reg signed [8:0]  word_start;
    reg signed [11:0] column_base;
    reg        [6:0]  word_count;
    reg        [1:0]  last_pass;
    reg        [10:0] patch_address;

    reg aborting;
    reg rescan;
    reg request_patch;
    reg [1:0] request_row;
    reg pending;
    reg pending_bank;
    reg pending_patch;
    reg [1:0] pending_row;

    // fetch position
    reg       fetch_patch;
    reg       fetch_done;
    reg [1:0] fetch_k;
    reg [1:0] fetch_j;
    reg [1:0] fetch_q;
    reg [3:0] fetch_d;

    // words in hand
    reg [63:0] patch [0:3];
    reg        patch_ready;
    reg [63:0] next_word;
    reg        next_valid;
    reg [63:0] current;
    reg [3:0]  current_count;

    // stream position
    reg [4:0] stream_t;
    reg [1:0] stream_j;
    reg [1:0] stream_q;
    reg [3:0] stream_d;
    reg       stream_done;

    // difference lanes
    reg [7:0]  lane0;
    reg [8:0]  lane1;
    reg [9:0]  lane2;
    reg [9:0]  lane3;
    reg [10:0] lane4;
    reg [10:0] lane5;
    reg [10:0] lane6;
    reg [10:0] lane7;
    reg        out_valid;
    reg [4:0]  out_candidate;
    reg [1:0]  out_j;
    reg [1:0]  out_q;
    reg [3:0]  out_d;

    // column sums
    reg [12:0] column_sum [0:16];
    reg        final_valid;
    reg [12:0] final_sad;
    reg        final_first;
    reg        final_last;
    reg [3:0]  final_d;
    reg [6:0]  final_index;

    reg [12:0] column_min;
    reg        column_edge;
    reg [6:0]  column_index;
    reg        offset_valid;
    reg [12:0] offset_min;
    reg        offset_edge;
    reg [3:0]  offset_d;

    reg [12:0] previous;
    reg        need_right;
    reg [6:0]  best_index;

    // Address the next word
    wire signed [8:0] fetch_word = word_start + $signed({6'd0, fetch_q, 1'b0}) + $signed({7'd0, fetch_k});
    wire fetch_inside = (fetch_word >= 0) && (fetch_word < $signed({2'd0, word_count}));
    wire [5:0] slot_sum = {1'b0, slot_base} + {2'd0, fetch_d} + {4'd0, fetch_j};
    wire [5:0] slot_wrapped = (slot_sum >= 6'd17) ? slot_sum - 6'd17 : slot_sum;
    wire [10:0] strip_address = {slot_wrapped[4:0], fetch_word[6:1]};
    wire unused = &{1'b0, slot_wrapped[5], fetch_word[8:7]};

    // Ask for a word while the last four samples of the word in hand drain.
    // Its data cannot arrive before five clocks, when the next word has moved on.
    wire draining = next_valid && patch_ready && !stream_done && (current_count != 4'd0) && (current_count <= 4'd4);
    wire fetch_free = busy && !abort && !aborting && !fetch_done && !request && !pending;
    wire fetch_phantom = fetch_free && !next_valid && !fetch_patch && !fetch_inside;
    wire fetch_read = fetch_free && (!next_valid || draining) && (fetch_patch || fetch_inside);
    wire fetch_step = fetch_read || fetch_phantom;
    wire [1:0] rescan_first_k = best_index[4:3];
    wire [1:0] rescan_last_k = best_index[4:3] + 2'd1;
    wire fetch_row_end = rescan ? (fetch_k == rescan_last_k) : (fetch_k == 2'd2);
    wire fetch_last = fetch_row_end && (fetch_j == 2'd3) && (rescan || ((fetch_q == last_pass) && (fetch_d == 4'd8)));

    // Advance the stream
    wire advance = busy && !aborting && patch_ready && !stream_done && (current_count != 4'd0);
    wire load_current = next_valid && ((current_count == 4'd0) || ((current_count == 4'd1) && advance));
    wire [63:0] read_data = pending_bank ? read_data1 : read_data0;
    wire [63:0] patch_row = patch[0];
    wire stream_row_end = (stream_t == (rescan ? 5'd15 : 5'd23));
    wire rotate = advance && stream_row_end;
    wire [7:0] sample = current[7:0];

    // Differences of the sample against the patch row. A negative one is
    // inverted here and its +1 rides in as the carry of the lane's adder.
    reg [8:0] delta [0:7];
    reg [7:0] magnitude [0:7];
    reg [7:0] negative;
    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            delta[i] = {1'b0, patch_row[8*i +: 8]} - {1'b0, sample};
            negative[i] = delta[i][8];
            magnitude[i] = delta[i][7:0] ^ {8{delta[i][8]}};
        end
    end

    // Place the candidate leaving the lanes
    wire signed [11:0] out_column = column_base + $signed({5'd0, out_q, 4'd0}) + $signed({7'd0, out_candidate});
    wire signed [11:0] column_limit = $signed({2'd0, word_count, 3'd0}) - 12'sd8;
    wire out_outside = !rescan && ((out_column < 0) || (out_column > column_limit));
    wire [12:0] carried = rescan ? column_sum[16] : column_sum[0];
    wire [12:0] accumulated = ((out_j == 2'd0) ? 13'd0 : carried) + {2'd0, lane7};
    wire offset_better = final_sad < column_min;

    // The re-read keeps only the window of the minimum's column
    wire rescan_hit = out_candidate == {2'd0, best_index[2:0]};
    wire out_kept = !rescan || rescan_hit;

    // Re-read row offset d* - 1 after the last offset unless d* lies on the row edge
    wire last_better = offset_min < best;
    wire rescan_begin = offset_valid && (offset_d == 4'd8) && !last_better && (best_offset != 4'd0);

    // Sequence the search
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            aborting <= 1'b0;
            rescan <= 1'b0;
            request <= 1'b0;
            request_bank <= 1'b0;
            request_address <= 11'd0;
            request_patch <= 1'b0;
            request_row <= 2'd0;
            pending <= 1'b0;
            pending_bank <= 1'b0;
            pending_patch <= 1'b0;
            pending_row <= 2'd0;
            fetch_patch <= 1'b0;
            fetch_done <= 1'b0;
            fetch_k <= 2'd0;
            fetch_j <= 2'd0;
            fetch_q <= 2'd0;
            fetch_d <= 4'd0;
            patch_ready <= 1'b0;
            next_valid <= 1'b0;
            current_count <= 4'd0;
            stream_t <= 5'd0;
            stream_j <= 2'd0;
            stream_q <= 2'd0;
            stream_d <= 4'd0;
            stream_done <= 1'b0;
            out_valid <= 1'b0;
            final_valid <= 1'b0;
            offset_valid <= 1'b0;
            need_right <= 1'b0;
            has_patch <= 1'b0;
        end else if (start && !busy) begin
            busy <= job_has;
            has_patch <= job_has;
            aborting <= 1'b0;
            rescan <= 1'b0;
            request <= 1'b0;
            fetch_patch <= 1'b1;
            fetch_done <= 1'b0;
            fetch_k <= 2'd0;
            fetch_j <= 2'd0;
            fetch_q <= 2'd0;
            fetch_d <= 4'd0;
            patch_ready <= 1'b0;
            next_valid <= 1'b0;
            current_count <= 4'd0;
            stream_t <= 5'd0;
            stream_j <= 2'd0;
            stream_q <= 2'd0;
            stream_d <= 4'd0;
            stream_done <= 1'b0;
            out_valid <= 1'b0;
            final_valid <= 1'b0;
            offset_valid <= 1'b0;
            need_right <= 1'b0;
        end else begin
            // stop on abort once no read is in flight
            if (abort && busy)
                aborting <= 1'b1;
            if ((abort || aborting) && !pending && !(request && grant)) begin
                busy <= 1'b0;
                aborting <= 1'b0;
                rescan <= 1'b0;
            end

            // issue and return of reads
            if (fetch_read) begin
                request <= 1'b1;
                request_bank <= fetch_patch ? fetch_j[0] : fetch_word[0];
                request_address <= fetch_patch ? patch_address + {10'd0, fetch_j[1]} : strip_address;
                request_patch <= fetch_patch;
                request_row <= fetch_j;
            end else if (grant || abort || aborting) begin
                request <= 1'b0;
            end
            if (request && grant) begin
                pending <= 1'b1;
                pending_bank <= request_bank;
                pending_patch <= request_patch;
                pending_row <= request_row;
            end else if (deliver) begin
                pending <= 1'b0;
            end
            if (deliver && pending_patch && (pending_row == 2'd3))
                patch_ready <= 1'b1;

            // step the fetch position
            if (fetch_step) begin
                if (fetch_patch) begin
                    fetch_j <= fetch_j + 2'd1;
                    if (fetch_j == 2'd3)
                        fetch_patch <= 1'b0;
                end else begin
                    if (fetch_last)
                        fetch_done <= 1'b1;
                    if (!fetch_row_end) begin
                        fetch_k <= fetch_k + 2'd1;
                    end else begin
                        fetch_k <= rescan ? rescan_first_k : 2'd0;
                        fetch_j <= fetch_j + 2'd1;
                        if ((fetch_j == 2'd3) && !rescan) begin
                            if (fetch_q != last_pass) begin
                                fetch_q <= fetch_q + 2'd1;
                            end else begin
                                fetch_q <= 2'd0;
                                fetch_d <= fetch_d + 4'd1;
                            end
                        end
                    end
                end
            end

            // refill the word in hand
            if (deliver && !pending_patch)
                next_valid <= 1'b1;
            else if (fetch_phantom)
                next_valid <= 1'b1;
            else if (load_current)
                next_valid <= 1'b0;
            if (load_current)
                current_count <= 4'd8;
            else if (advance)
                current_count <= current_count - 4'd1;

            // step the stream position
            if (advance) begin
                if (!stream_row_end) begin
                    stream_t <= stream_t + 5'd1;
                end else begin
                    stream_t <= 5'd0;
                    stream_j <= stream_j + 2'd1;
                    if ((stream_j == 2'd3) && rescan) begin
                        stream_done <= 1'b1;
                    end else if (stream_j == 2'd3) begin
                        if (stream_q != last_pass) begin
                            stream_q <= stream_q + 2'd1;
                        end else begin
                            stream_q <= 2'd0;
                            stream_d <= stream_d + 4'd1;
                            if (stream_d == 4'd8)
                                stream_done <= 1'b1;
                        end
                    end
                end
            end
            out_valid <= advance && (stream_t >= 5'd7);
            final_valid <= out_valid && (out_j == 2'd3) && out_kept;
            offset_valid <= final_valid && final_last && !rescan;

            // finish after the last row offset, or start the re-read
            if (offset_valid) begin
                if ((offset_d == 4'd0) || last_better)
                    need_right <= 1'b1;
                else if (need_right)
                    need_right <= 1'b0;
                if ((offset_d == 4'd8) && !rescan_begin)
                    busy <= 1'b0;
            end
            if (rescan_begin) begin
                rescan <= 1'b1;
                fetch_done <= 1'b0;
                fetch_k <= rescan_first_k;
                fetch_j <= 2'd0;
                fetch_q <= best_index[6:5];
                fetch_d <= best_offset - 4'd1;
                stream_t <= 5'd0;
                stream_j <= 2'd0;
                stream_done <= 1'b0;
            end
            // End the re-read when its last word has streamed, not at its
            // hit, so that no read is left in flight behind the clock gate
            if (rescan && stream_done) begin
                busy <= 1'b0;
                rescan <= 1'b0;
            end
        end
    end

    // Latch the job at the start
    always @(posedge clk) begin
        if (start && !busy) begin
            row <= job_row;
            patch_word <= job_patch_word;
            slot_base <= mod17(job_row - 10'd4);
            word_start <= $signed({2'd0, job_word}) - $signed({6'd0, passes} + 9'sd1);
            column_base <= $signed({2'd0, job_word, 3'd0}) - $signed({6'd0, passes, 3'd0} + 12'sd8);
            word_count <= words;
            last_pass <= passes;
            patch_address <= PATCH_BASE + {3'd0, band, 4'd0} + {4'd0, band, 3'd0} + INDEX * 2;
        end
    end

    // Load the words in hand
    always @(posedge clk) begin
        // Shift the patch rows in, then turn them at each segment end so that
        // the lanes always read row 0
        if ((deliver && pending_patch) || rotate) begin
            patch[0] <= patch[1];
            patch[1] <= patch[2];
            patch[2] <= patch[3];
            patch[3] <= rotate ? patch[0] : read_data;
        end
        // A word outside the frame keeps stale data: its candidates are excluded
        if (deliver && !pending_patch)
            next_word <= read_data;
        if (load_current)
            current <= next_word;
        else if (advance)
            current <= {8'd0, current[63:8]};
    end

    // Run the lanes and tag their candidates
    always @(posedge clk) begin
        if (advance) begin
            lane0 <= magnitude[0] + {7'd0, negative[0]};
            lane1 <= {1'b0, lane0} + {1'b0, magnitude[1]} + {8'd0, negative[1]};
            lane2 <= {1'b0, lane1} + {2'd0, magnitude[2]} + {9'd0, negative[2]};
            lane3 <= lane2 + {2'd0, magnitude[3]} + {9'd0, negative[3]};
            lane4 <= {1'b0, lane3} + {3'd0, magnitude[4]} + {10'd0, negative[4]};
            lane5 <= lane4 + {3'd0, magnitude[5]} + {10'd0, negative[5]};
            lane6 <= lane5 + {3'd0, magnitude[6]} + {10'd0, negative[6]};
            lane7 <= lane6 + {3'd0, magnitude[7]} + {10'd0, negative[7]};
            out_candidate <= stream_t - 5'd7;
            out_j <= stream_j;
            out_q <= stream_q;
            out_d <= stream_d;
        end
    end

    // Add the patch rows into the column sums
    always @(posedge clk) begin
        if (out_valid && !rescan) begin
            for (i = 0; i < 16; i = i + 1)
                column_sum[i] <= column_sum[i + 1];
        end
        if (out_valid && out_kept)
            column_sum[16] <= accumulated;
        if (out_valid && (out_j == 2'd3)) begin
            final_sad <= out_outside ? 13'd8191 : accumulated;
            final_first <= (out_q == 2'd0) && (out_candidate == 5'd0);
            final_last <= (out_q == last_pass) && (out_candidate == 5'd16);
            final_d <= out_d;
            final_index <= {out_q, out_candidate};
        end
    end

    // Keep the smallest sum of each row offset
    always @(posedge clk) begin
        if (final_valid && !rescan) begin
            if (final_first) begin
                column_min <= final_sad;
                column_edge <= 1'b1;
                column_index <= final_index;
            end else if (offset_better) begin
                column_min <= final_sad;
                column_edge <= final_last;
                column_index <= final_index;
            end
        end
        if (final_valid && final_last) begin
            offset_min <= offset_better ? final_sad : column_min;
            offset_edge <= offset_better ? 1'b1 : column_edge;
            offset_d <= final_d;
        end
    end

    // Track the best row offset and its neighbours
    always @(posedge clk) begin
        if (offset_valid) begin
            previous <= offset_min;
            total <= ((offset_d == 4'd0) ? 17'd0 : total) + {4'd0, offset_min};
            if ((offset_d == 4'd0) || last_better) begin
                best <= offset_min;
                best_offset <= offset_d;
                best_edge <= offset_edge;
                best_index <= column_index;
                left <= previous;
            end else if (need_right) begin
                right <= offset_min;
            end
        end
    end

    // Take the sums at the minimum's column on both sides
    always @(posedge clk) begin
        if (final_valid && !rescan && need_right && (final_index == best_index))
            column_right <= final_sad;
        if (final_valid && rescan)
            column_left <= final_sad;
    end

endmodule
