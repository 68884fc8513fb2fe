// Matcher search queue

module sgc_match_queue #(
    parameter N = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_start,
    input  wire         run,
    input  wire [10:0]  vin_line,
    input  wire [9:0]   half_height,
    input  wire [1:0]   passes,

    // band prepared by the selector
    input  wire         prepared,
    input  wire [2:0]   prepared_band,
    input  wire [9:0]   prepared_row,
    input  wire [9:0]   prepared_high,
    input  wire [9:0]   prepared_low,
    input  wire         prepared_missed,

    // engines and writer
    input  wire [N-1:0] engine_busy,
    output reg          start,
    output reg          skip,
    output reg          abort,
    output reg          write_request,
    output reg  [2:0]   write_band,
    output reg  [9:0]   write_row,
    output reg          write_overrun,
    output reg  [N-1:0] write_late,
    input  wire         write_done,

    output reg          search_done,
    output reg          overrun
);

    localparam [2:0] Q_WAIT = 3'd0;
    localparam [2:0] Q_READY = 3'd1;
    localparam [2:0] Q_LAUNCH = 3'd2;
    localparam [2:0] Q_RUN = 3'd3;
    localparam [2:0] Q_WRITE = 3'd4;
    localparam [2:0] Q_DONE = 3'd5;

    reg [2:0]  state;
    reg [3:0]  head;
    reg [10:0] ready_line;
    reg [10:0] deadline;
    reg        has_deadline;
    reg        missed;
    reg        band_late;
    reg [12:0] allowance;
    reg [12:0] elapsed;

    // Give every band the same length, so that its end never depends on
    // arbiter waits. An engine still busy at the end is stopped, its match is
    // written as late and the band reports an overrun.
    localparam integer PASS_CLOCKS = 864 + 32 * (N - 2);
    localparam [12:0] PASS_LENGTH = PASS_CLOCKS[12:0];
    localparam [12:0] FIXED_CLOCKS = 13'd128;
    wire [12:0] pass_multiple = PASS_LENGTH + (passes[0] ? PASS_LENGTH : 13'd0) + (passes[1] ? {PASS_LENGTH[11:0], 1'b0} : 13'd0);

    wire late = has_deadline && (vin_line >= deadline);
    wire any_busy = |engine_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= Q_WAIT;
            head <= 4'd0;
            start <= 1'b0;
            skip <= 1'b0;
            abort <= 1'b0;
            write_request <= 1'b0;
            write_overrun <= 1'b0;
            write_late <= {N{1'b0}};
            search_done <= 1'b0;
            overrun <= 1'b0;
        end else if (frame_start) begin
            state <= Q_WAIT;
            head <= 4'd0;
            start <= 1'b0;
            skip <= 1'b0;
            abort <= 1'b0;
            write_request <= 1'b0;
            search_done <= 1'b0;
            overrun <= 1'b0;
        end else begin
            start <= 1'b0;
            abort <= 1'b0;
            write_request <= 1'b0;
            search_done <= 1'b0;
            overrun <= 1'b0;
            case (state)
                // take the next band once the selector has prepared it
                Q_WAIT: begin
                    if (run && prepared && ({1'b0, prepared_band} == head)) begin
                        ready_line <= {prepared_high, 1'b0} + 11'd16;
                        deadline <= {prepared_low, 1'b0} + 11'd27;
                        has_deadline <= (prepared_low + 10'd13) <= (half_height - 10'd1);
                        write_band <= prepared_band;
                        write_row <= prepared_row;
                        missed <= prepared_missed;
                        band_late <= 1'b0;
                        write_overrun <= 1'b0;
                        write_late <= {N{1'b0}};
                        allowance <= pass_multiple + FIXED_CLOCKS;
                        state <= Q_READY;
                    end
                end

                // start when the left rows are in, or skip once they are gone or the selection missed its rows
                Q_READY: begin
                    if (late || missed) begin
                        start <= 1'b1;
                        skip <= 1'b1;
                        write_overrun <= 1'b1;
                        state <= Q_LAUNCH;
                    end else if (vin_line >= ready_line) begin
                        start <= 1'b1;
                        skip <= 1'b0;
                        state <= Q_LAUNCH;
                    end
                end
                Q_LAUNCH: begin
                    elapsed <= 13'd1;
                    state <= Q_RUN;
                end
                Q_RUN: begin
                    elapsed <= elapsed + 13'd1;
                    if (skip) begin
                        write_request <= 1'b1;
                        state <= Q_WRITE;
                    end else if (late) begin
                        abort <= any_busy;
                        write_overrun <= 1'b1;
                        write_request <= 1'b1;
                        state <= Q_WRITE;
                    end else if (elapsed == allowance) begin
                        abort <= any_busy;
                        write_late <= engine_busy;
                        band_late <= any_busy;
                        write_request <= 1'b1;
                        state <= Q_WRITE;
                    end
                end

                // next band after the writes
                Q_WRITE: begin
                    if (write_done) begin
                        overrun <= write_overrun || band_late;
                        head <= head + 4'd1;
                        if (head == 4'd7) begin
                            search_done <= 1'b1;
                            state <= Q_DONE;
                        end else begin
                            state <= Q_WAIT;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

endmodule
