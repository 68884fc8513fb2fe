// Stereo geometry corrector

module sgc_top #(
    parameter N_ENGINES = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ahb_clk,
    input  wire         ahb_rst_n,
    input  wire         fs_clk,
    input  wire         fs_rst_n,

    input  wire         vid_in_valid,
    input  wire         vid_in_sof,
    input  wire         vid_in_sol,
    input  wire [39:0]  vid_in_pair,
    input  wire [19:0]  vid_in_luma,
    output wire         vid_out_valid,
    output wire         vid_out_sof,
    output wire         vid_out_sol,
    output wire [39:0]  vid_out_pair,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         fs_in_valid,
    input  wire [143:0] fs_in_data,
    output wire         fs_out_valid,
    output wire [143:0] fs_out_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [17:0]  scan_in,
    output wire [17:0]  scan_out
);

    // Clocks and resets
    wire core_reset_n;
    wire ahb_reset_n;
    wire fs_reset_n;
    wire control_reset_n;
    wire regs_core_reset_n;

    wire vin_gclk;
    wire lstore_gclk;
    wire cgen_gclk;
    wire rsmp_gclk;
    wire match_gclk;
    wire est_gclk;
    wire regs_core_gclk;
    wire regs_ahb_gclk;
    wire fsbus_gclk;

    wire vin_clock_enable;
    wire lstore_clock_enable;
    wire cgen_clock_enable;
    wire rsmp_clock_enable;
    wire match_clock_enable;
    wire est_clock_enable;
    wire regs_core_clock_enable;
    wire regs_ahb_clock_enable;
    wire fsbus_clock_enable;

    // Video input
    wire         vin_valid;
    wire         vin_sof;
    wire         vin_sol;
    wire [39:0]  vin_pair;
    wire [19:0]  vin_luma;
    wire [10:0]  vin_line;
    wire [9:0]   vin_pair_index;
    wire         vin_locked;
    wire         frame_start;
    wire         gen_frame_start;
    wire         out_line_start;

    // Line store read port
    wire         read_request;
    wire [11:0]  read_bank_enable;
    wire [131:0] read_address;
    wire [719:0] read_data;
    wire [48:0]  pair_info;

    // Control
    wire         control_valid;
    wire         ctrl_run;
    wire         ctrl_update;
    wire         ctrl_keystone_lock;
    wire [1:0]   ctrl_passes;
    wire [2:0]   ctrl_alpha_shift;
    wire [10:0]  in_width;
    wire [10:0]  in_height;
    wire [10:0]  out_width;
    wire [10:0]  out_height;
    wire         sw_param_valid;
    wire [15:0]  sw_param_t;
    wire [15:0]  sw_param_r;
    wire [15:0]  sw_param_z;
    wire [15:0]  sw_param_k;

    // Matcher and estimator
    wire         match_write;
    wire [5:0]   match_address;
    wire [63:0]  match_data;
    wire         search_done;
    wire         overrun;
    wire [15:0]  param_t;
    wire [15:0]  param_r;
    wire [15:0]  param_z;
    wire [15:0]  param_k;
    wire [15:0]  fit_t;
    wire [15:0]  fit_r;
    wire [15:0]  fit_z;
    wire [15:0]  fit_k;
    wire [23:0]  status;
    wire [15:0]  frame_count;
    wire         ml_read_request;
    wire [6:0]   ml_read_address;
    wire         ml_read_done;
    wire [31:0]  ml_read_data;

    sgc_clkrst u_clkrst (
        .core_clk               (core_clk),
        .ahb_clk                (ahb_clk),
        .fs_clk                 (fs_clk),
        .core_rst_n             (core_rst_n),
        .ahb_rst_n              (ahb_rst_n),
        .fs_rst_n               (fs_rst_n),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .vin_clock_enable       (vin_clock_enable),
        .lstore_clock_enable    (lstore_clock_enable),
        .cgen_clock_enable      (cgen_clock_enable),
        .rsmp_clock_enable      (rsmp_clock_enable),
        .match_clock_enable     (match_clock_enable),
        .est_clock_enable       (est_clock_enable),
        .regs_core_clock_enable (regs_core_clock_enable),
        .regs_ahb_clock_enable  (regs_ahb_clock_enable),
        .fsbus_clock_enable     (fsbus_clock_enable),
        .core_rst_n_sync        (core_reset_n),
        .ahb_rst_n_sync         (ahb_reset_n),
        .fs_rst_n_sync          (fs_reset_n),
        .control_rst_n_sync     (control_reset_n),
        .regs_core_rst_n_sync   (regs_core_reset_n),
        .vin_gclk               (vin_gclk),
        .lstore_gclk            (lstore_gclk),
        .cgen_gclk              (cgen_gclk),
        .rsmp_gclk              (rsmp_gclk),
        .match_gclk             (match_gclk),
        .est_gclk               (est_gclk),
        .regs_core_gclk         (regs_core_gclk),
        .regs_ahb_gclk          (regs_ahb_gclk),
        .fsbus_gclk             (fsbus_gclk)
    );

    sgc_vin u_vin (
        .clk             (core_clk),
        .gclk            (vin_gclk),
        .rst_n           (core_reset_n),
        .vid_in_valid    (vid_in_valid),
        .vid_in_sof      (vid_in_sof),
        .vid_in_sol      (vid_in_sol),
        .vid_in_pair     (vid_in_pair),
        .vid_in_luma     (vid_in_luma),
        .control_valid   (control_valid),
        .out_height      (out_height),
        .vin_valid       (vin_valid),
        .vin_sof         (vin_sof),
        .vin_sol         (vin_sol),
        .vin_pair        (vin_pair),
        .vin_luma        (vin_luma),
        .vin_line        (vin_line),
        .vin_pair_index  (vin_pair_index),
        .vin_locked      (vin_locked),
        .frame_start     (frame_start),
        .gen_frame_start (gen_frame_start),
        .out_line_start  (out_line_start),
        .clock_enable    (vin_clock_enable)
    );

    sgc_lstore u_lstore (
        .clk              (core_clk),
        .gclk             (lstore_gclk),
        .rst_n            (core_reset_n),
        .vin_valid        (vin_valid),
        .vin_sof          (vin_sof),
        .vin_sol          (vin_sol),
        .vin_pair         (vin_pair),
        .vin_locked       (vin_locked),
        .read_request     (read_request),
        .read_bank_enable (read_bank_enable),
        .read_address     (read_address),
        .read_data        (read_data),
        .clock_enable     (lstore_clock_enable)
    );

    sgc_cgen u_cgen (
        .clk              (core_clk),
        .gclk             (cgen_gclk),
        .rst_n            (core_reset_n),
        .gen_frame_start  (gen_frame_start),
        .out_line_start   (out_line_start),
        .out_width        (out_width),
        .out_height       (out_height),
        .param_t          (param_t),
        .param_r          (param_r),
        .param_z          (param_z),
        .param_k          (param_k),
        .read_request     (read_request),
        .read_bank_enable (read_bank_enable),
        .read_address     (read_address),
        .pair_info        (pair_info),
        .clock_enable     (cgen_clock_enable)
    );

    sgc_rsmp u_rsmp (
        .clk           (core_clk),
        .gclk          (rsmp_gclk),
        .rst_n         (core_reset_n),
        .read_request  (read_request),
        .pair_info     (pair_info),
        .read_data     (read_data),
        .vid_out_valid (vid_out_valid),
        .vid_out_sof   (vid_out_sof),
        .vid_out_sol   (vid_out_sol),
        .vid_out_pair  (vid_out_pair),
        .clock_enable  (rsmp_clock_enable)
    );

    sgc_match #(
        .N_ENGINES (N_ENGINES)
    ) u_match (
        .clk             (core_clk),
        .gclk            (match_gclk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .clock_enable    (match_clock_enable),
        .vin_valid       (vin_valid),
        .vin_line        (vin_line),
        .vin_pair_index  (vin_pair_index),
        .vin_pair        (vin_pair),
        .vin_luma        (vin_luma),
        .frame_start     (frame_start),
        .gen_frame_start (gen_frame_start),
        .in_width        (in_width),
        .in_height       (in_height),
        .ctrl_run        (ctrl_run),
        .ctrl_passes     (ctrl_passes),
        .param_t         (param_t),
        .param_r         (param_r),
        .param_z         (param_z),
        .param_k         (param_k),
        .match_write     (match_write),
        .match_address   (match_address),
        .match_data      (match_data),
        .search_done     (search_done),
        .overrun         (overrun)
    );

    sgc_est u_est (
        .clk              (core_clk),
        .gclk             (est_gclk),
        .rst_n            (core_reset_n),
        .clock_enable     (est_clock_enable),
        .frame_start      (frame_start),
        .gen_frame_start  (gen_frame_start),
        .ctrl_run         (ctrl_run),
        .ctrl_update      (ctrl_update),
        .ctrl_keystone_lock (ctrl_keystone_lock),
        .ctrl_alpha_shift (ctrl_alpha_shift),
        .in_width         (in_width),
        .in_height        (in_height),
        .sw_param_valid   (sw_param_valid),
        .sw_param_t       (sw_param_t),
        .sw_param_r       (sw_param_r),
        .sw_param_z       (sw_param_z),
        .sw_param_k       (sw_param_k),
        .match_write      (match_write),
        .match_address    (match_address),
        .match_data       (match_data),
        .search_done      (search_done),
        .overrun          (overrun),
        .ml_read_request  (ml_read_request),
        .ml_read_address  (ml_read_address),
        .ml_read_done     (ml_read_done),
        .ml_read_data     (ml_read_data),
        .param_t          (param_t),
        .param_r          (param_r),
        .param_z          (param_z),
        .param_k          (param_k),
        .fit_t            (fit_t),
        .fit_r            (fit_r),
        .fit_z            (fit_z),
        .fit_k            (fit_k),
        .status           (status),
        .frame_count      (frame_count)
    );

    sgc_regs u_regs (
        .ahb_clk           (ahb_clk),
        .ahb_gclk          (regs_ahb_gclk),
        .ahb_rst_n         (ahb_reset_n),
        .core_clk          (core_clk),
        .core_gclk         (regs_core_gclk),
        .core_rst_n        (core_reset_n),
        .core_side_rst_n   (regs_core_reset_n),
        .control_rst_n     (control_reset_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .frame_start       (frame_start),
        .gen_frame_start   (gen_frame_start),
        .control_valid     (control_valid),
        .ctrl_run          (ctrl_run),
        .ctrl_update       (ctrl_update),
        .ctrl_keystone_lock (ctrl_keystone_lock),
        .ctrl_passes       (ctrl_passes),
        .ctrl_alpha_shift  (ctrl_alpha_shift),
        .in_width          (in_width),
        .in_height         (in_height),
        .out_width         (out_width),
        .out_height        (out_height),
        .sw_param_valid    (sw_param_valid),
        .sw_param_t        (sw_param_t),
        .sw_param_r        (sw_param_r),
        .sw_param_z        (sw_param_z),
        .sw_param_k        (sw_param_k),
        .status            (status),
        .frame_count       (frame_count),
        .param_t           (param_t),
        .param_r           (param_r),
        .param_z           (param_z),
        .param_k           (param_k),
        .fit_t             (fit_t),
        .fit_r             (fit_r),
        .fit_z             (fit_z),
        .fit_k             (fit_k),
        .ml_read_request   (ml_read_request),
        .ml_read_address   (ml_read_address),
        .ml_read_done      (ml_read_done),
        .ml_read_data      (ml_read_data),
        .ahb_clock_enable  (regs_ahb_clock_enable),
        .core_clock_enable (regs_core_clock_enable)
    );

    sgc_fsbus u_fsbus (
        .clk          (fs_clk),
        .gclk         (fsbus_gclk),
        .rst_n        (fs_reset_n),
        .scan_en      (scan_en),
        .fs_in_valid  (fs_in_valid),
        .fs_in_data   (fs_in_data),
        .fs_out_valid (fs_out_valid),
        .fs_out_data  (fs_out_data),
        .clock_enable (fsbus_clock_enable)
    );

    // Scan chains are stitched after placement
    wire unused_scan = ^scan_in;

    assign scan_out = 18'd0;

endmodule
