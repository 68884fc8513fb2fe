// Matcher

module sgc_match #(
    parameter N_ENGINES = 8
) (
    input  wire        clk,
    input  wire        gclk,
    input  wire        rst_n,
    input  wire        scan_en,
    output wire        clock_enable,

    // registered video input and frame events
    input  wire        vin_valid,
    input  wire [10:0] vin_line,
    input  wire [9:0]  vin_pair_index,
    input  wire [39:0] vin_pair,
    input  wire [19:0] vin_luma,
    input  wire        frame_start,
    input  wire        gen_frame_start,

    // control
    input  wire [10:0] in_width,
    input  wire [10:0] in_height,
    input  wire        ctrl_run,
    input  wire [1:0]  ctrl_passes,
    input  wire [15:0] param_t,
    input  wire [15:0] param_r,
    input  wire [15:0] param_z,
    input  wire [15:0] param_k,

    // match list
    output wire        match_write,
    output wire [5:0]  match_address,
    output wire [63:0] match_data,
    output wire        search_done,
    output wire        overrun
);

    localparam N = N_ENGINES;

    genvar bank;
    genvar engine;

    // ------------------------------------------------------------------
    // Frame control

    reg        active;
    reg        run;
    reg        size_pending;
    reg        parameters_ready;
    reg [1:0]  passes;
    reg [6:0]  words;
    reg [9:0]  half_width;
    reg [9:0]  half_height;
    reg [10:0] height;

    wire size_fits = (in_width[10:4] >= 7'd2) && (in_width <= 11'd1920) && (in_height >= 11'd24) && (in_height <= 11'd1080);

    // Keep the unit clock running from the frame start to the last band
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            active <= 1'b0;
        else if (frame_start)
            active <= ctrl_run;
        else if (search_done || (size_pending && !size_fits))
            active <= 1'b0;
    end

    assign clock_enable = active || (frame_start && ctrl_run);

    // Take the frame size one clock after the frame start, when it has been applied
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            size_pending <= 1'b0;
            parameters_ready <= 1'b0;
            passes <= 2'd0;
            words <= 7'd0;
            half_width <= 10'd0;
            half_height <= 10'd0;
            height <= 11'd0;
        end else if (frame_start) begin
            run <= ctrl_run;
            size_pending <= ctrl_run;
            parameters_ready <= 1'b0;
            passes <= ctrl_passes;
        end else begin
            if (size_pending) begin
                size_pending <= 1'b0;
                run <= size_fits;
                words <= in_width[10:4];
                half_width <= in_width[10:1];
                half_height <= in_height[10:1];
                height <= in_height;
            end
            if (gen_frame_start)
                parameters_ready <= 1'b1;
        end
    end

    wire halfres_enable = frame_start ? ctrl_run : run;
    wire unused = &{1'b0, vin_pair[39:20]};

    // ------------------------------------------------------------------
    // Half resolution and strip writes

    wire        buffer_valid;
    wire        buffer_write;
    wire        buffer_bank;
    wire [10:0] buffer_address;
    wire [63:0] buffer_data;
    wire        store_request;
    wire        store_bank;
    wire [10:0] store_address;
    wire [63:0] store_data;
    wire        store_grant;
    reg  [63:0] read_data0;
    reg  [63:0] read_data1;

    sgc_match_halfres u_halfres (
        .clk            (gclk),
        .rst_n          (rst_n),
        .enable         (halfres_enable),
        .height         (size_pending ? in_height : height),
        .words          (words),
        .vin_valid      (vin_valid),
        .vin_line       (vin_line),
        .vin_pair_index (vin_pair_index),
        .vin_luma       (vin_luma),
        .vin_right      (vin_pair[19:0]),
        .buffer_valid   (buffer_valid),
        .buffer_write   (buffer_write),
        .buffer_bank    (buffer_bank),
        .buffer_address (buffer_address),
        .buffer_data    (buffer_data),
        .read_data0     (read_data0),
        .read_data1     (read_data1),
        .store_request  (store_request),
        .store_bank     (store_bank),
        .store_address  (store_address),
        .store_data     (store_data),
        .store_grant    (store_grant)
    );

    // ------------------------------------------------------------------
    // Patch selection and centres

    wire             select_request;
    wire             select_write;
    wire             select_bank;
    wire [10:0]      select_address;
    wire [63:0]      select_data;
    wire             select_grant;
    wire             select_deliver;
    wire             prepared;
    wire [2:0]       prepared_band;
    wire [9:0]       prepared_row;
    wire [9:0]       prepared_high;
    wire [9:0]       prepared_low;
    wire             prepared_missed;
    wire [N-1:0]     job_has;
    wire [N*10-1:0]  job_row;
    wire [N*7-1:0]   job_word;
    wire [N*7-1:0]   job_patch_word;
    wire             start;
    wire             skip;
    wire             abort;

    sgc_match_select #(
        .N (N)
    ) u_select (
        .clk              (gclk),
        .rst_n            (rst_n),
        .frame_start      (frame_start),
        .run              (run),
        .parameters_ready (parameters_ready),
        .vin_line         (vin_line),
        .words            (words),
        .half_width       (half_width),
        .half_height      (half_height),
        .param_t          (param_t),
        .param_r          (param_r),
        .param_z          (param_z),
        .param_k          (param_k),
        .request          (select_request),
        .request_write    (select_write),
        .request_bank     (select_bank),
        .request_address  (select_address),
        .request_data     (select_data),
        .grant            (select_grant),
        .deliver          (select_deliver),
        .read_data0       (read_data0),
        .read_data1       (read_data1),
        .prepared         (prepared),
        .prepared_band    (prepared_band),
        .prepared_row     (prepared_row),
        .prepared_high    (prepared_high),
        .prepared_low     (prepared_low),
        .prepared_missed  (prepared_missed),
        .taken            (start),
        .job_has          (job_has),
        .job_row          (job_row),
        .job_word         (job_word),
        .job_patch_word   (job_patch_word)
    );

    // ------------------------------------------------------------------
    // Search queue and match-list writer

    wire [N-1:0]    engine_busy;
    wire [N-1:0]    engine_has;
    wire [N*10-1:0] engine_row;
    wire [N*7-1:0]  engine_patch_word;
    wire [N*13-1:0] engine_best;
    wire [N*13-1:0] engine_left;
    wire [N*13-1:0] engine_right;
    wire [N*17-1:0] engine_total;
    wire [N*4-1:0]  engine_offset;
    wire [N-1:0]    engine_edge;
    wire [N*13-1:0] engine_column_left;
    wire [N*13-1:0] engine_column_right;
    wire            write_request;
    wire [2:0]      write_band;
    wire [9:0]      write_row;
    wire            write_overrun;
    wire [N-1:0]    write_late;
    wire            write_done;

    sgc_match_queue #(
        .N (N)
    ) u_queue (
        .clk             (gclk),
        .rst_n           (rst_n),
        .frame_start     (frame_start),
        .run             (run),
        .vin_line        (vin_line),
        .half_height     (half_height),
        .passes          (passes),
        .prepared        (prepared),
        .prepared_band   (prepared_band),
        .prepared_row    (prepared_row),
        .prepared_high   (prepared_high),
        .prepared_low    (prepared_low),
        .prepared_missed (prepared_missed),
        .engine_busy     (engine_busy),
        .start           (start),
        .skip            (skip),
        .abort           (abort),
        .write_request   (write_request),
        .write_band      (write_band),
        .write_row       (write_row),
        .write_overrun   (write_overrun),
        .write_late      (write_late),
        .write_done      (write_done),
        .search_done     (search_done),
        .overrun         (overrun)
    );

    sgc_match_writer #(
        .N (N)
    ) u_writer (
        .clk           (gclk),
        .rst_n         (rst_n),
        .frame_start   (frame_start),
        .half_width    (half_width),
        .half_height   (half_height),
        .request       (write_request),
        .band          (write_band),
        .band_row      (write_row),
        .band_overrun  (write_overrun),
        .late          (write_late),
        .done          (write_done),
        .has_patch     (engine_has),
        .row           (engine_row),
        .patch_word    (engine_patch_word),
        .best          (engine_best),
        .left          (engine_left),
        .right         (engine_right),
        .total         (engine_total),
        .best_offset   (engine_offset),
        .best_edge     (engine_edge),
        .column_left   (engine_column_left),
        .column_right  (engine_column_right),
        .match_write   (match_write),
        .match_address (match_address),
        .match_data    (match_data)
    );

    // ------------------------------------------------------------------
    // Strip banks and their arbiter

    wire [N-1:0]    engine_request;
    wire [N-1:0]    engine_bank;
    wire [N*11-1:0] engine_address;
    wire [N-1:0]    engine_grant;
    wire [N-1:0]    engine_deliver;
    wire [1:0]      bank_enable;
    wire [1:0]      bank_write;
    wire [21:0]     bank_address;
    wire [127:0]    bank_data;
    wire [1:0]      bank_capture;
    wire [127:0]    macro_data;

    sgc_match_arbiter #(
        .N (N)
    ) u_arbiter (
        .clk            (gclk),
        .rst_n          (rst_n),
        .flush          (frame_start),
        .buffer_valid   (buffer_valid),
        .buffer_write   (buffer_write),
        .buffer_bank    (buffer_bank),
        .buffer_address (buffer_address),
        .buffer_data    (buffer_data),
        .store_request  (store_request),
        .store_bank     (store_bank),
        .store_address  (store_address),
        .store_data     (store_data),
        .store_grant    (store_grant),
        .select_request (select_request),
        .select_write   (select_write),
        .select_bank    (select_bank),
        .select_address (select_address),
        .select_data    (select_data),
        .select_grant   (select_grant),
        .select_deliver (select_deliver),
        .engine_request (engine_request),
        .engine_bank    (engine_bank),
        .engine_address (engine_address),
        .engine_grant   (engine_grant),
        .engine_deliver (engine_deliver),
        .bank_enable    (bank_enable),
        .bank_write     (bank_write),
        .bank_address   (bank_address),
        .bank_data      (bank_data),
        .bank_capture   (bank_capture)
    );

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : u_strip
            sgc_sram_2048x64 u_sram (
                .clk          (gclk),
                .enable       (bank_enable[bank]),
                .write_enable (bank_write[bank]),
                .address      (bank_address[11*bank +: 11]),
                .write_data   (bank_data[64*bank +: 64]),
                .write_mask   ({64{1'b1}}),
                .read_data    (macro_data[64*bank +: 64])
            );
        end
    endgenerate

    // Capture the read words at the macro pins
    always @(posedge gclk) begin
        if (bank_capture[0])
            read_data0 <= macro_data[63:0];
        if (bank_capture[1])
            read_data1 <= macro_data[127:64];
    end

    // ------------------------------------------------------------------
    // SAD engines, each behind its own clock gate

    wire start_engines = start;
    wire abort_engines = abort || frame_start;

    generate
        for (engine = 0; engine < N; engine = engine + 1) begin : u_engine
            wire engine_clk;

            sgc_clock_gate u_gate (
                .clk         (gclk),
                .enable      (engine_busy[engine] || start_engines),
                .test_enable (scan_en),
                .gated_clk   (engine_clk)
            );

            sgc_match_engine #(
                .INDEX (engine)
            ) u_core (
                .clk             (engine_clk),
                .rst_n           (rst_n),
                .start           (start_engines),
                .abort           (abort_engines),
                .band            (prepared_band),
                .job_has         (job_has[engine] && !skip),
                .job_row         (job_row[10*engine +: 10]),
                .job_word        (job_word[7*engine +: 7]),
                .job_patch_word  (job_patch_word[7*engine +: 7]),
                .words           (words),
                .passes          (passes),
                .request         (engine_request[engine]),
                .request_bank    (engine_bank[engine]),
                .request_address (engine_address[11*engine +: 11]),
                .grant           (engine_grant[engine]),
                .deliver         (engine_deliver[engine]),
                .read_data0      (read_data0),
                .read_data1      (read_data1),
                .busy            (engine_busy[engine]),
                .has_patch       (engine_has[engine]),
                .row             (engine_row[10*engine +: 10]),
                .patch_word      (engine_patch_word[7*engine +: 7]),
                .best            (engine_best[13*engine +: 13]),
                .left            (engine_left[13*engine +: 13]),
                .right           (engine_right[13*engine +: 13]),
                .total           (engine_total[17*engine +: 17]),
                .best_offset     (engine_offset[4*engine +: 4]),
                .best_edge       (engine_edge[engine]),
                .column_left     (engine_column_left[13*engine +: 13]),
                .column_right    (engine_column_right[13*engine +: 13])
            );
        end
    endgenerate

endmodule
