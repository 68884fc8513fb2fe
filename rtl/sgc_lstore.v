// Line store

module sgc_lstore (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         vin_valid,
    input  wire         vin_sof,
    input  wire         vin_sol,
    input  wire [39:0]  vin_pair,
    input  wire         vin_locked,
    input  wire         read_request,
    input  wire [11:0]  read_bank_enable,
    input  wire [131:0] read_address,
    output wire [719:0] read_data,
    output wire         clock_enable
);

    localparam WRITE_DEPTH = 4;

    // Register the input pair
    wire locked = vin_locked | vin_sof;

    reg        input_valid;
    reg        input_first;
    reg [39:0] input_pair;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
            input_pair <= 40'd0;
        end else begin
            input_valid <= vin_valid & locked;
            input_first <= vin_sol & locked;
            if (vin_valid) begin
                input_pair <= vin_pair;
            end
        end
    end

    // Track the slot of the line being written
    reg        line_odd;
    reg [4:0]  line_half;
    reg [10:0] line_base;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            line_odd <= 1'b0;
            line_half <= 5'd0;
            line_base <= 11'd0;
        end else if (vin_sol && locked) begin
            if (vin_sof) begin
                line_odd <= 1'b0;
                line_half <= 5'd0;
                line_base <= 11'd0;
            end else if (!line_odd) begin
                line_odd <= 1'b1;
            end else if (line_half == 5'd18) begin
                line_odd <= 1'b0;
                line_half <= 5'd0;
                line_base <= 11'd0;
            end else begin
                line_odd <= 1'b0;
                line_half <= line_half + 5'd1;
                line_base <= line_base + 11'd107;
            end
        end
    end

    // Pack three pixels a word
    wire [19:0] pixel_even = {input_pair[29:20], input_pair[9:0]};
    wire [19:0] pixel_odd  = {input_pair[39:30], input_pair[19:10]};

    reg  [1:0]  pack_phase;
    reg  [19:0] hold_first;
    reg  [19:0] hold_second;
    reg  [2:0]  word_bank;
    reg  [6:0]  word_row;
    reg         word_valid;
    reg  [59:0] word_data;
    reg  [3:0]  word_bank_full;
    reg  [10:0] word_address;

    wire [1:0]  phase_now = input_first ? 2'd0 : pack_phase;
    wire        flush     = !input_valid && pack_phase != 2'd0;
    wire        word_done = (input_valid && phase_now != 2'd0) || flush;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pack_phase <= 2'd0;
            hold_first <= 20'd0;
            hold_second <= 20'd0;
            word_bank <= 3'd0;
            word_row <= 7'd0;
            word_valid <= 1'b0;
            word_data <= 60'd0;
            word_bank_full <= 4'd0;
            word_address <= 11'd0;
        end else begin
            word_valid <= word_done;
            word_bank_full <= {1'b0, word_bank} + (line_odd ? 4'd6 : 4'd0);
            word_address <= line_base + {4'd0, word_row};
            if (input_first) begin
                word_bank <= 3'd0;
                word_row <= 7'd0;
            end else if (word_done && word_bank == 3'd5) begin
                word_bank <= 3'd0;
                word_row <= word_row + 7'd1;
            end else if (word_done) begin
                word_bank <= word_bank + 3'd1;
            end
            if (flush) begin
                pack_phase <= 2'd0;
                if (pack_phase == 2'd1) begin
                    word_data <= {20'd0, hold_second, hold_first};
                end else begin
                    word_data <= {40'd0, hold_first};
                end
            end else if (input_valid) begin
                case (phase_now)
                    2'd0: begin
                        pack_phase <= 2'd1;
                        hold_first <= pixel_even;
                        hold_second <= pixel_odd;
                    end
                    2'd1: begin
                        pack_phase <= 2'd2;
                        word_data <= {pixel_even, hold_second, hold_first};
                        hold_first <= pixel_odd;
                    end
                    default: begin
                        pack_phase <= 2'd0;
                        word_data <= {pixel_odd, pixel_even, hold_first};
                    end
                endcase
            end
        end
    end

    // Buffer the words until their bank is free
    wire [11:0] bank_read = read_request ? read_bank_enable : 12'd0;
    wire        pop;
    wire [3:0]  pop_bank;
    wire [10:0] pop_address;
    wire [59:0] pop_data;
    wire        write_pending;

    sgc_lstore_write_buffer #(
        .DEPTH (WRITE_DEPTH)
    ) u_write_buffer (
        .gclk         (gclk),
        .rst_n        (rst_n),
        .push         (word_valid),
        .push_bank    (word_bank_full),
        .push_address (word_address),
        .push_data    (word_data),
        .bank_busy    (bank_read),
        .pop          (pop),
        .pop_bank     (pop_bank),
        .pop_address  (pop_address),
        .pop_data     (pop_data),
        .pending      (write_pending)
    );

    // Register the bank accesses
    reg [11:0] bank_enable;
    reg [11:0] bank_write;
    reg [10:0] bank_address [0:11];
    reg [59:0] write_data;
    reg [11:0] read_pending;

    // Load the write data and write addresses whenever a word waits, which keeps their gate enables shallow
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= 60'd0;
        end else if (write_pending) begin
            write_data <= pop_data;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : g_bank
            wire        write_here = pop && pop_bank == b;
            wire [59:0] bank_dout;
            wire [3:0]  unused_bank_dout;
            reg  [59:0] capture;

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_enable[b] <= 1'b0;
                    bank_write[b] <= 1'b0;
                    bank_address[b] <= 11'd0;
                end else begin
                    bank_enable[b] <= bank_read[b] | write_here;
                    bank_write[b] <= ~bank_read[b] & write_here;
                    if (bank_read[b]) begin
                        bank_address[b] <= read_address[b*11 +: 11];
                    end else if (write_pending) begin
                        bank_address[b] <= pop_address;
                    end
                end
            end

            sgc_sram_2048x64 u_bank (
                .clk          (gclk),
                .enable       (bank_enable[b]),
                .write_enable (bank_write[b]),
                .address      (bank_address[b]),
                .write_data   ({4'd0, write_data}),
                .write_mask   ({64{1'b1}}),
                .read_data    ({unused_bank_dout, bank_dout})
            );

            // Capture the word at the macro pins
            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    capture <= 60'd0;
                end else if (read_pending[b]) begin
                    capture <= bank_dout;
                end
            end

            assign read_data[b*60 +: 60] = capture;
        end
    endgenerate

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 12'd0;
        end else begin
            read_pending <= bank_enable & ~bank_write;
        end
    end

    // Keep the unit clock on while work remains
    reg active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= vin_valid | vin_sol | read_request | input_valid | (pack_phase != 2'd0) | word_valid | write_pending | (|bank_enable) | (|read_pending);
        end
    end

    assign clock_enable = vin_valid | vin_sol | read_request | active;

endmodule
