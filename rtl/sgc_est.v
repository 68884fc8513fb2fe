// Estimator

module sgc_est (
    input  wire        clk,
    input  wire        gclk,
    input  wire        rst_n,
    output wire        clock_enable,

    input  wire        frame_start,
    input  wire        gen_frame_start,
    input  wire        ctrl_run,
    input  wire        ctrl_update,
    input  wire        ctrl_keystone_lock,
    input  wire [2:0]  ctrl_alpha_shift,
    input  wire [10:0] in_width,
    input  wire [10:0] in_height,

    input  wire        sw_param_valid,
    input  wire [15:0] sw_param_t,
    input  wire [15:0] sw_param_r,
    input  wire [15:0] sw_param_z,
    input  wire [15:0] sw_param_k,

    input  wire        match_write,
    input  wire [5:0]  match_address,
    input  wire [63:0] match_data,
    input  wire        search_done,
    input  wire        overrun,

    input  wire        ml_read_request,
    input  wire [6:0]  ml_read_address,
    output reg         ml_read_done,
    output reg  [31:0] ml_read_data,

    output wire [15:0] param_t,
    output wire [15:0] param_r,
    output wire [15:0] param_z,
    output wire [15:0] param_k,
    output wire [15:0] fit_t,
    output wire [15:0] fit_r,
    output wire [15:0] fit_z,
    output wire [15:0] fit_k,
    output reg  [23:0] status,
    output reg  [15:0] frame_count
);

    // Frame state
    reg        run_frame;
    reg        waiting;
    reg        due;
    reg        due_skipped;
    reg        due_started;
    reg        cancelled;
    reg        software_pending;
    reg        overrun_seen;
    reg  [7:0] match_count;

    // List sweep
    reg        sweeping;
    reg  [5:0] sweep_address;
    reg        list_cleared;

    // Register read path
    reg        read_pending;
    reg  [6:0] read_word;
    reg        read_active;
    reg        read_known;
    reg        read_high;

    // Fit read path
    reg        fit_read_valid;

    reg        active;

    wire        fit_read_request;
    wire  [5:0] fit_read_address;
    wire        fit_busy;
    wire        fit_accepted;
    wire        fit_rejected;
    wire        fit_keystone_held;
    wire        fit_count_valid;
    wire  [6:0] fit_valid_count;
    wire [15:0] result_t;
    wire [15:0] result_r;
    wire [15:0] result_z;
    wire [15:0] result_k;
    wire [63:0] list_data;

    // Serve the match list: matcher write, sweep, fit read, register read
    wire hold           = !run_frame;
    wire sweep_grant    = sweeping && !match_write;
    wire fit_grant      = fit_read_request && !match_write && !sweeping;
    wire register_grant = read_pending && !match_write && !sweeping && !fit_read_request;
    wire list_write     = match_write || sweep_grant;
    wire list_enable    = list_write || fit_grant || register_grant && !hold;
    wire [5:0] list_address = match_write ? match_address : sweeping ? sweep_address : fit_grant ? fit_read_address : read_word[6:1];
    wire [63:0] list_write_data = match_write ? match_data : 64'd0;

    sgc_sram_64x64 u_mlist (
        .clk          (gclk),
        .enable       (list_enable),
        .write_enable (list_write),
        .address      (list_address),
        .write_data   (list_write_data),
        .write_mask   ({64{1'b1}}),
        .read_data    (list_data)
    );

    // Frame decisions
    // A search_done in the clock of the next frame_start starts no fit, so that frame is partial or in hold
    wire start_fit      = search_done && waiting && !fit_busy && !frame_start;
    wire still_waiting  = waiting && !start_fit;
    wire software_now   = software_pending || sw_param_valid;
    wire hold_abort     = frame_start && run_frame && !ctrl_run && fit_busy;
    wire deadline_abort = gen_frame_start && fit_busy && (due || software_now);
    wire fit_abort      = hold_abort || deadline_abort;

    wire outcome_skipped  = software_now || due_skipped;
    wire outcome_rejected = !outcome_skipped && !fit_busy && fit_rejected;
    wire outcome_accepted = !outcome_skipped && !fit_busy && fit_accepted;
    wire outcome_late     = !outcome_skipped && !outcome_rejected && !outcome_accepted;
    wire outcome_applied  = outcome_accepted && ctrl_update;
    wire [6:0] reported_valid = due_started && fit_count_valid ? fit_valid_count : 7'd0;

    wire load_software = gen_frame_start && software_now;
    wire load_fit      = gen_frame_start && due && outcome_accepted;
    wire apply_fit     = load_fit && ctrl_update;

    sgc_est_fit u_fit (
        .clk          (gclk),
        .rst_n        (rst_n),
        .start        (start_fit),
        .keystone_lock (ctrl_keystone_lock),
        .abort        (fit_abort),
        .param_t      (param_t),
        .param_r      (param_r),
        .param_z      (param_z),
        .param_k      (param_k),
        .width        (in_width),
        .height       (in_height),
        .read_request (fit_read_request),
        .read_address (fit_read_address),
        .read_grant   (fit_grant),
        .read_valid   (fit_read_valid),
        .read_data    (list_data[63:20]),
        .busy         (fit_busy),
        .accepted     (fit_accepted),
        .rejected     (fit_rejected),
        .keystone_held (fit_keystone_held),
        .count_valid  (fit_count_valid),
        .valid_count  (fit_valid_count),
        .fit_t        (result_t),
        .fit_r        (result_r),
        .fit_z        (result_z),
        .fit_k        (result_k)
    );

    sgc_est_bank u_bank (
        .clk           (gclk),
        .rst_n         (rst_n),
        .load_software (load_software),
        .load_fit      (load_fit),
        .apply_fit     (apply_fit),
        .alpha_shift   (ctrl_alpha_shift),
        .sw_param_t    (sw_param_t),
        .sw_param_r    (sw_param_r),
        .sw_param_z    (sw_param_z),
        .sw_param_k    (sw_param_k),
        .result_t      (result_t),
        .result_r      (result_r),
        .result_z      (result_z),
        .result_k      (result_k),
        .param_t       (param_t),
        .param_r       (param_r),
        .param_z       (param_z),
        .param_k       (param_k),
        .fit_t         (fit_t),
        .fit_r         (fit_r),
        .fit_z         (fit_z),
        .fit_k         (fit_k)
    );

    // Track run frames and report outcomes
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            run_frame        <= 1'b0;
            waiting          <= 1'b0;
            due              <= 1'b0;
            due_skipped      <= 1'b0;
            due_started      <= 1'b0;
            cancelled        <= 1'b0;
            software_pending <= 1'b0;
            overrun_seen     <= 1'b0;
            match_count      <= 8'd0;
            frame_count      <= 16'd0;
            status           <= 24'd0;
        end else begin
            if (start_fit) begin
                waiting <= 1'b0;
            end

            if (sw_param_valid) begin
                software_pending <= 1'b1;
            end

            if (overrun) begin
                overrun_seen <= 1'b1;
            end

            if (match_write && match_count != 8'd255) begin
                match_count <= match_count + 8'd1;
            end

            // Start of an input frame
            if (frame_start) begin
                frame_count <= frame_count + 16'd1;
                run_frame   <= ctrl_run;
                waiting     <= ctrl_run;
                cancelled   <= 1'b0;
                if (run_frame) begin
                    due         <= 1'b1;
                    due_skipped <= still_waiting || !ctrl_run || cancelled;
                    due_started <= !still_waiting;
                end
            end

            // Deadline of the previous frame's fit
            if (gen_frame_start) begin
                software_pending <= 1'b0;
                overrun_seen     <= 1'b0;
                match_count      <= {7'd0, match_write};
                if (due) begin
                    due    <= 1'b0;
                    status <= {match_count, 1'b0, reported_valid, 2'b00, outcome_accepted && fit_keystone_held, overrun_seen || overrun, outcome_skipped, outcome_late, outcome_rejected, outcome_applied};
                end else if (software_now && fit_busy) begin
                    cancelled <= 1'b1;
                end
            end
        end
    end

    // Clear the list at the generator frame start of a run frame
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping      <= 1'b0;
            sweep_address <= 6'd0;
            list_cleared  <= 1'b0;
        end else begin
            if (gen_frame_start && run_frame) begin
                sweeping      <= 1'b1;
                sweep_address <= 6'd0;
            end else if (sweep_grant) begin
                sweep_address <= sweep_address + 6'd1;
                if (sweep_address == 6'd63) begin
                    sweeping     <= 1'b0;
                    list_cleared <= 1'b1;
                end
            end
        end
    end

    // Read ahead for the fit
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fit_read_valid <= 1'b0;
        end else begin
            fit_read_valid <= fit_grant;
        end
    end

    // Register reads of the match list
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_word    <= 7'd0;
            read_active  <= 1'b0;
            read_known   <= 1'b0;
            read_high    <= 1'b0;
            ml_read_done <= 1'b0;
            ml_read_data <= 32'd0;
        end else begin
            read_active  <= register_grant;
            ml_read_done <= read_active;
            if (ml_read_request) begin
                read_pending <= 1'b1;
                read_word    <= ml_read_address;
            end else if (register_grant) begin
                read_pending <= 1'b0;
            end
            if (register_grant) begin
                read_known <= list_cleared && !hold;
                read_high  <= read_word[0];
            end
            if (read_active) begin
                ml_read_data <= !read_known ? 32'd0 : read_high ? list_data[63:32] : list_data[31:0];
            end
        end
    end

    // Unit clock enable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= fit_busy || start_fit || sweeping || gen_frame_start && run_frame || read_pending || read_active || ml_read_request || ml_read_done;
        end
    end

    assign clock_enable = active || frame_start || gen_frame_start || search_done || match_write || overrun || sw_param_valid || ml_read_request;

endmodule
