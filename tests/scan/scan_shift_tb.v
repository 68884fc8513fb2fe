// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 18;
    localparam DEPTH = 4096;
    localparam EXTRA = 256;
    localparam HALF_PERIOD = 50.0;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Design in shift mode
    // Every clock shifts on the same edge, every reset is released, and all functional inputs stand still.
    sgc_top dut (
        .core_clk      (clock),
        .core_rst_n    (reset_n),
        .ahb_clk       (clock),
        .ahb_rst_n     (reset_n),
        .fs_clk        (clock),
        .fs_rst_n      (reset_n),
        .vid_in_valid  (1'b0),
        .vid_in_sof    (1'b0),
        .vid_in_sol    (1'b0),
        .vid_in_pair   (40'd0),
        .vid_in_luma   (20'd0),
        .vid_out_valid (),
        .vid_out_sof   (),
        .vid_out_sol   (),
        .vid_out_pair  (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .fs_in_valid   (1'b0),
        .fs_in_data    (144'd0),
        .fs_out_valid  (),
        .fs_out_data   (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(HALF_PERIOD) clock = ~clock;

    // Chain lengths from the stitching
    reg [31:0] length [0:CHAINS-1];
    reg [DEPTH-1:0] sent [0:CHAINS-1];
    reg [DEPTH-1:0] seen [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer cycles;
    integer errors;
    integer early;
    integer late;
    integer failed;
    integer longest;
    reg [8*256-1:0] lengths_file;

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("scan_shift: no +lengths=FILE given");
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 32'hffffffff;
        end
        $readmemh(lengths_file, length);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 32'hffffffff || length[chain] < 2 || length[chain] + EXTRA > DEPTH) begin
                $display("scan_shift: chain %0d has no usable length in %0s", chain, lengths_file);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        end
        cycles = longest + EXTRA;

        // Reset from the ports, then shift
        repeat (2) @(negedge clock);
        reset_n = 1'b1;
        $display("scan_shift: shifting %0d clocks through %0d chains", cycles, CHAINS);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            @(posedge clock);
            #(HALF_PERIOD / 2);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
            end
        end

        // Compare each chain's output with its input, its length later
        // A bit sent at clock s leaves the last flop after clock s + length - 1. Delays one shorter and
        // one longer must not match, so that the length is exact.
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors = 0;
            early = 0;
            late = 0;
            for (cycle = length[chain] + 1; cycle < cycles; cycle = cycle + 1) begin
                if (seen[chain][cycle] !== sent[chain][cycle - length[chain] + 1]) begin
                    errors = errors + 1;
                end
                if (seen[chain][cycle] !== sent[chain][cycle - length[chain] + 2]) begin
                    early = early + 1;
                end
                if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
                    late = late + 1;
                end
            end
            if (errors == 0 && early > 0 && late > 0) begin
                $display("scan_shift: chain %0d passed, %0d flops, the pattern came out after %0d clocks", chain, length[chain], length[chain]);
            end else begin
                $display("scan_shift: chain %0d FAILED, %0d flops, %0d of %0d bits differ", chain, length[chain], errors, cycles - length[chain] - 1);
                failed = failed + 1;
            end
        end
        $display("scan_shift: %0d chains passed, %0d failed", CHAINS - failed, failed);
        if (failed == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
