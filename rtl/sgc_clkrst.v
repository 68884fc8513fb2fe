// Clocks and resets

module sgc_clkrst (
    input  wire core_clk,
    input  wire ahb_clk,
    input  wire fs_clk,
    input  wire core_rst_n,
    input  wire ahb_rst_n,
    input  wire fs_rst_n,
    input  wire scan_en,
    input  wire test_mode,

    input  wire vin_clock_enable,
    input  wire lstore_clock_enable,
    input  wire cgen_clock_enable,
    input  wire rsmp_clock_enable,
    input  wire match_clock_enable,
    input  wire est_clock_enable,
    input  wire regs_core_clock_enable,
    input  wire regs_ahb_clock_enable,
    input  wire fsbus_clock_enable,

    output wire core_rst_n_sync,
    output wire ahb_rst_n_sync,
    output wire fs_rst_n_sync,
    output wire control_rst_n_sync,
    output wire regs_core_rst_n_sync,

    output wire vin_gclk,
    output wire lstore_gclk,
    output wire cgen_gclk,
    output wire rsmp_gclk,
    output wire match_gclk,
    output wire est_gclk,
    output wire regs_core_gclk,
    output wire regs_ahb_gclk,
    output wire fsbus_gclk
);

    // Reset synchronizers
    sgc_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n_sync)
    );

    sgc_reset_sync u_ahb_reset (
        .clk        (ahb_clk),
        .rst_n      (ahb_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ahb_rst_n_sync)
    );

    // The relay's reset asserts as well as releases just after an fs_clk edge, because it clears the
    // enable of a data stage's clock gate.
    sgc_reset_sync_clocked u_fs_reset (
        .clk        (fs_clk),
        .rst_n      (fs_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (fs_rst_n_sync)
    );

    // Resets of the register file's core side
    // Both assert as well as release just after a core_clk edge, because the logic of the other reset
    // samples what they clear: the video input samples control_valid, and the control set, which has
    // no reset, loads with the handshake's enables.
    sgc_reset_sync_clocked u_control_reset (
        .clk        (core_clk),
        .rst_n      (ahb_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (control_rst_n_sync)
    );

    sgc_reset_sync_clocked u_regs_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (regs_core_rst_n_sync)
    );

    // Core unit gates
    sgc_clock_gate u_vin_gate (
        .clk         (core_clk),
        .enable      (vin_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (vin_gclk)
    );

    sgc_clock_gate u_lstore_gate (
        .clk         (core_clk),
        .enable      (lstore_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (lstore_gclk)
    );

    sgc_clock_gate u_cgen_gate (
        .clk         (core_clk),
        .enable      (cgen_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (cgen_gclk)
    );

    sgc_clock_gate u_rsmp_gate (
        .clk         (core_clk),
        .enable      (rsmp_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (rsmp_gclk)
    );

    sgc_clock_gate u_match_gate (
        .clk         (core_clk),
        .enable      (match_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (match_gclk)
    );

    sgc_clock_gate u_est_gate (
        .clk         (core_clk),
        .enable      (est_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (est_gclk)
    );

    sgc_clock_gate u_regs_core_gate (
        .clk         (core_clk),
        .enable      (regs_core_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (regs_core_gclk)
    );

    // Register file and relay gates
    sgc_clock_gate u_regs_ahb_gate (
        .clk         (ahb_clk),
        .enable      (regs_ahb_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (regs_ahb_gclk)
    );

    sgc_clock_gate u_fsbus_gate (
        .clk         (fs_clk),
        .enable      (fsbus_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (fsbus_gclk)
    );

endmodule
