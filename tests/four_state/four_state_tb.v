// Four-state check after reset

`timescale 1ns / 1ps

module four_state_tb;

    localparam real CORE_HALF = 5.5555;
    localparam real AHB_HALF = 10.0;
    localparam real FS_HALF = 4.0;
    localparam WIDTH = 192;
    localparam HEIGHT = 48;
    localparam LINE_PERIOD = 288;
    localparam FRAME_LINES = HEIGHT + 17;
    localparam AHB_WAIT_LIMIT = 256;
    localparam REPORT_LIMIT = 10;

    // Clocks with unrelated phases
    reg core_clk = 1'b0;
    reg ahb_clk = 1'b0;
    reg fs_clk = 1'b0;

    initial begin
        #1.3;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        #3.7;
        forever #(AHB_HALF) ahb_clk = ~ahb_clk;
    end

    initial begin
        #0.9;
        forever #(FS_HALF) fs_clk = ~fs_clk;
    end

    // Design inputs
    // Resets start high and every other input starts at a known idle value, so that any unknown seen
    // later comes from the design's own state.
    reg core_rst_n = 1'b1;
    reg ahb_rst_n = 1'b1;
    reg fs_rst_n = 1'b1;
    reg vid_in_valid = 1'b0;
    reg vid_in_sof = 1'b0;
    reg vid_in_sol = 1'b0;
    reg [39:0] vid_in_pair = 40'd0;
    reg [19:0] vid_in_luma = 20'd0;
    reg ahb_hsel = 1'b0;
    reg [11:0] ahb_haddr = 12'd0;
    reg [1:0] ahb_htrans = 2'b00;
    reg ahb_hwrite = 1'b0;
    reg [2:0] ahb_hsize = 3'b010;
    reg [31:0] ahb_hwdata = 32'd0;
    reg fs_in_valid = 1'b0;
    reg [143:0] fs_in_data = 144'd0;

    wire vid_out_valid;
    wire vid_out_sof;
    wire vid_out_sol;
    wire [39:0] vid_out_pair;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;
    wire fs_out_valid;
    wire [143:0] fs_out_data;
    wire [17:0] scan_out;

    // The block is the only slave on its bus
    wire ahb_hready = ahb_hreadyout;

    sgc_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ahb_clk       (ahb_clk),
        .ahb_rst_n     (ahb_rst_n),
        .fs_clk        (fs_clk),
        .fs_rst_n      (fs_rst_n),
        .vid_in_valid  (vid_in_valid),
        .vid_in_sof    (vid_in_sof),
        .vid_in_sol    (vid_in_sol),
        .vid_in_pair   (vid_in_pair),
        .vid_in_luma   (vid_in_luma),
        .vid_out_valid (vid_out_valid),
        .vid_out_sof   (vid_out_sof),
        .vid_out_sol   (vid_out_sol),
        .vid_out_pair  (vid_out_pair),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .fs_in_valid   (fs_in_valid),
        .fs_in_data    (fs_in_data),
        .fs_out_valid  (fs_out_valid),
        .fs_out_data   (fs_out_data),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (18'd0),
        .scan_out      (scan_out)
    );

    // Failure reporting
    integer errors = 0;
    integer reports = 0;
    reg [8*120-1:0] message;

    task fail;
        input [8*120-1:0] text;
        begin
            errors = errors + 1;
            if (reports < REPORT_LIMIT) begin
                $display("four_state: FAIL at %0t ps: %0s", $time, text);
            end
            reports = reports + 1;
        end
    endtask

    // Control outputs on every edge of their own clock
    // The valid and frame flags of both output buses and the AHB handshake decide what a receiver
    // does in a cycle, so an unknown there is a fault of the block. The data buses are only counted, and
    // scan_out, which matters in shift alone, is left out.
    reg checking = 1'b0;
    integer core_samples = 0;
    integer ahb_samples = 0;
    integer fs_samples = 0;
    integer core_unknown = 0;
    integer ahb_unknown = 0;
    integer fs_unknown = 0;
    integer data_unknown = 0;
    integer pairs_out = 0;
    integer lines_out = 0;
    integer words_out = 0;

    always @(posedge core_clk or negedge core_clk) begin
        if (checking) begin
            core_samples = core_samples + 1;
            if (^{vid_out_valid, vid_out_sof, vid_out_sol} === 1'bx) begin
                core_unknown = core_unknown + 1;
                $sformat(message, "vid_out_valid %b, vid_out_sof %b, vid_out_sol %b", vid_out_valid, vid_out_sof, vid_out_sol);
                fail(message);
            end
            if (core_clk && vid_out_valid === 1'b1) begin
                pairs_out = pairs_out + 1;
                if (vid_out_sol === 1'b1) begin
                    lines_out = lines_out + 1;
                end
                if (^vid_out_pair === 1'bx) begin
                    data_unknown = data_unknown + 1;
                end
            end
        end
    end

    always @(posedge ahb_clk or negedge ahb_clk) begin
        if (checking) begin
            ahb_samples = ahb_samples + 1;
            if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
                ahb_unknown = ahb_unknown + 1;
                $sformat(message, "ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp);
                fail(message);
            end
        end
    end

    // Judge fs_out_valid from the falling edge after the third rising edge of fs_clk in reset
    // The relay takes fs_rst_n on the second rising edge of fs_clk, and fs_out_valid clears on the third.
    reg fs_checking = 1'b0;
    integer fs_reset_edges = 0;

    always @(posedge fs_clk) begin
        if (checking && !fs_rst_n && fs_reset_edges < 3) begin
            fs_reset_edges = fs_reset_edges + 1;
        end
    end

    always @(negedge fs_clk) begin
        if (fs_reset_edges == 3) begin
            fs_checking = checking;
        end
    end

    always @(posedge fs_clk or negedge fs_clk) begin
        if (fs_checking) begin
            fs_samples = fs_samples + 1;
            if (^fs_out_valid === 1'bx) begin
                fs_unknown = fs_unknown + 1;
                $sformat(message, "fs_out_valid %b", fs_out_valid);
                fail(message);
            end
            if (fs_clk && fs_out_valid === 1'b1) begin
                words_out = words_out + 1;
                if (^fs_out_data === 1'bx) begin
                    data_unknown = data_unknown + 1;
                end
            end
        end
    end

    // AHB-Lite master, one transfer at a time
    // Inputs change at the falling edge and the response is sampled there, half a cycle from the
    // block's edge.
    reg [31:0] read_data;
    reg read_error;
    integer transfers = 0;

    task ahb_transfer;
        input write;
        input [11:0] address;
        input [31:0] data;
        integer waits;
        begin
            @(negedge ahb_clk);
            waits = 0;
            while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
                @(negedge ahb_clk);
                waits = waits + 1;
            end
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = address;
            ahb_hwrite = write;
            ahb_hsize = 3'b010;
            @(negedge ahb_clk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            ahb_hwdata = write ? data : 32'd0;
            waits = 0;
            while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
                @(negedge ahb_clk);
                waits = waits + 1;
            end
            read_data = ahb_hrdata;
            read_error = ahb_hresp;
            transfers = transfers + 1;
            if (waits >= AHB_WAIT_LIMIT) begin
                $sformat(message, "AHB transfer to %h waits more than %0d cycles", address, AHB_WAIT_LIMIT);
                fail(message);
            end else if (read_error !== 1'b0) begin
                $sformat(message, "AHB transfer to %h ends with hresp %b", address, read_error);
                fail(message);
            end
            @(negedge ahb_clk);
        end
    endtask

    task ahb_write;
        input [11:0] address;
        input [31:0] data;
        begin
            ahb_transfer(1'b1, address, data);
            $display("four_state: wrote %h to %h", data, address);
        end
    endtask

    task ahb_read;
        input [11:0] address;
        begin
            ahb_transfer(1'b0, address, 32'd0);
            $display("four_state: read %h from %h", read_data, address);
        end
    endtask

    // Video frames of random pairs
    integer video_lines = 100;
    integer line;
    integer position;

    task send_video;
        begin
            for (line = 0; line < video_lines; line = line + 1) begin
                for (position = 0; position < LINE_PERIOD; position = position + 1) begin
                    @(negedge core_clk);
                    vid_in_sol = (position == 0);
                    vid_in_sof = (position == 0 && line % FRAME_LINES == 0);
                    vid_in_valid = (line % FRAME_LINES < HEIGHT && position < WIDTH / 2);
                    vid_in_pair = vid_in_valid ? {$random, $random} : 40'd0;
                    vid_in_luma = vid_in_valid ? $random : 20'd0;
                end
                if (line % 10 == 9) begin
                    $display("four_state: video line %0d of %0d sent, %0d output lines seen", line + 1, video_lines, lines_out);
                end
            end
            @(negedge core_clk);
            vid_in_sol = 1'b0;
            vid_in_sof = 1'b0;
            vid_in_valid = 1'b0;
            vid_in_pair = 40'd0;
            vid_in_luma = 20'd0;
        end
    endtask

    // Frame-store words in about one cycle of three
    reg fs_traffic = 1'b0;

    always @(negedge fs_clk) begin
        fs_in_valid <= fs_traffic && ($random % 3 == 0);
        fs_in_data <= fs_traffic ? {$random, $random, $random, $random, $random} : 144'd0;
    end

    // Watchdog
    initial begin
        #(5000000.0);
        fail("watchdog: the run did not end within 5 ms of simulated time");
        $display("FOUR STATE FAIL time-out");
        $error("four-state check timed out");
        $finish;
    end

    // Sequence
    integer idle_cycles = 400;
    integer unknown_at_start;

    initial begin
        if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
            idle_cycles = 400;
        end
        if (!$value$plusargs("video_lines=%d", video_lines)) begin
            video_lines = 100;
        end

        // Start from unknown state
        #2.0;
        unknown_at_start = (^{vid_out_valid, vid_out_sof, vid_out_sol} === 1'bx) + (^{ahb_hreadyout, ahb_hresp} === 1'bx) + (^fs_out_valid === 1'bx);
        $display("four_state: at %0t ps vid_out_valid %b sof %b sol %b, ahb_hreadyout %b hresp %b, fs_out_valid %b",
                 $time, vid_out_valid, vid_out_sof, vid_out_sol, ahb_hreadyout, ahb_hresp, fs_out_valid);
        if (unknown_at_start == 0) begin
            fail("no control output is unknown before reset, so the run does not start from X");
        end

        // Assert all three resets, then check from the next edge on (fs_out_valid from its reset edge)
        #1.0;
        core_rst_n = 1'b0;
        ahb_rst_n = 1'b0;
        fs_rst_n = 1'b0;
        $display("four_state: resets asserted at %0t ps", $time);
        #1.0;
        checking = 1'b1;

        // Release each reset after its clock's falling edge
        repeat (8) @(negedge ahb_clk);
        @(negedge fs_clk);
        fs_rst_n = 1'b1;
        repeat (3) @(negedge ahb_clk);
        ahb_rst_n = 1'b1;
        repeat (5) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("four_state: resets released at %0t ps", $time);

        // Idle bus, unselected and then with IDLE transfers, and no video
        repeat (idle_cycles / 2) @(negedge ahb_clk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b00;
        repeat (idle_cycles / 2) @(negedge ahb_clk);
        ahb_hsel = 1'b0;
        $display("four_state: %0d idle AHB cycles done at %0t ps, samples core %0d, ahb %0d, fs %0d",
                 idle_cycles, $time, core_samples, ahb_samples, fs_samples);

        // Register traffic, then video with frame-store traffic
        if (video_lines > 0) begin
            ahb_read(12'h000);
            ahb_write(12'h008, {5'd0, 11'd48, 5'd0, 11'd192});
            ahb_read(12'h008);
            ahb_read(12'h020);
            ahb_read(12'h024);
            fs_traffic = 1'b1;
            $display("four_state: sending %0d lines of %0d x %0d frames, %0d lines a frame, with frame-store traffic",
                     video_lines, WIDTH, HEIGHT, FRAME_LINES);
            send_video;
            fs_traffic = 1'b0;
            ahb_read(12'h020);
            ahb_read(12'h024);
            repeat (32) @(negedge core_clk);
        end

        // Verdict
        checking = 1'b0;
        $display("four_state: output (clock)                      samples  unknown");
        $display("four_state: vid_out_valid, sof, sol (core_clk) %8d %8d", core_samples, core_unknown);
        $display("four_state: ahb_hreadyout, ahb_hresp (ahb_clk) %8d %8d", ahb_samples, ahb_unknown);
        $display("four_state: fs_out_valid (fs_clk)              %8d %8d", fs_samples, fs_unknown);
        $display("four_state: %0d AHB transfers, %0d output pairs in %0d lines, %0d frame-store words out", transfers, pairs_out, lines_out, words_out);
        $display("four_state: note: %0d output data words with an unknown bit (not judged)", data_unknown);
        if (core_samples == 0 || ahb_samples == 0 || fs_samples == 0) begin
            fail("a clock domain was never sampled");
        end
        if (video_lines > 17 && lines_out == 0) begin
            fail("the video stretch left the block without a single output line");
        end
        if (errors == 0) begin
            $display("FOUR STATE PASS no control output unknown after reset");
        end else begin
            $display("FOUR STATE FAIL %0d failed checks", errors);
            $error("four-state check failed");
        end
        $finish;
    end

endmodule
