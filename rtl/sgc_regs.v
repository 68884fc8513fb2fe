// Register file and control crossing

module sgc_regs (
    input  wire        ahb_clk,
    input  wire        ahb_gclk,
    input  wire        ahb_rst_n,
    input  wire        core_clk,
    input  wire        core_gclk,
    input  wire        core_rst_n,
    input  wire        core_side_rst_n,
    input  wire        control_rst_n,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    input  wire        frame_start,
    input  wire        gen_frame_start,
    output wire        control_valid,
    output wire        ctrl_run,
    output wire        ctrl_update,
    output wire        ctrl_keystone_lock,
    output wire [1:0]  ctrl_passes,
    output wire [2:0]  ctrl_alpha_shift,
    output wire [10:0] in_width,
    output wire [10:0] in_height,
    output wire [10:0] out_width,
    output wire [10:0] out_height,
    output wire        sw_param_valid,
    output wire [15:0] sw_param_t,
    output wire [15:0] sw_param_r,
    output wire [15:0] sw_param_z,
    output wire [15:0] sw_param_k,

    input  wire [23:0] status,
    input  wire [15:0] frame_count,
    input  wire [15:0] param_t,
    input  wire [15:0] param_r,
    input  wire [15:0] param_z,
    input  wire [15:0] param_k,
    input  wire [15:0] fit_t,
    input  wire [15:0] fit_r,
    input  wire [15:0] fit_z,
    input  wire [15:0] fit_k,

    output wire        ml_read_request,
    output wire [6:0]  ml_read_address,
    input  wire        ml_read_done,
    input  wire [31:0] ml_read_data,

    output wire        ahb_clock_enable,
    output wire        core_clock_enable
);

    wire        request;
    wire [1:0]  request_type;
    wire [63:0] request_data;
    wire        request_seen;
    wire        acknowledge;
    wire [31:0] acknowledge_data;
    wire        acknowledge_seen;
    wire        control_ready;
    wire        core_up;
    wire        core_up_seen;
    wire        core_ready_seen;
    wire        request_tag;
    wire        served_tag;
    wire        served_tag_seen;

    // AHB to core; seen as still raised after a core reset
    sgc_sync2 #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_side_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // Core to AHB; seen as busy after an AHB reset
    sgc_sync2 #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sgc_sync2 #(.RESET_VALUE(1'b1)) u_core_up_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (core_up),
        .q     (core_up_seen)
    );

    sgc_sync2 #(.RESET_VALUE(1'b0)) u_core_ready_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (control_ready),
        .q     (core_ready_seen)
    );

    sgc_sync2 #(.RESET_VALUE(1'b0)) u_served_tag_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (served_tag),
        .q     (served_tag_seen)
    );

    sgc_regs_ahb u_ahb (
        .gclk             (ahb_gclk),
        .rst_n            (ahb_rst_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .request          (request),
        .request_type     (request_type),
        .request_data     (request_data),
        .request_tag      (request_tag),
        .acknowledge_seen (acknowledge_seen),
        .acknowledge_data (acknowledge_data),
        .core_up_seen     (core_up_seen),
        .core_ready_seen  (core_ready_seen),
        .served_tag_seen  (served_tag_seen),
        .clock_enable     (ahb_clock_enable)
    );

    sgc_regs_core u_core (
        .gclk             (core_gclk),
        .rst_n            (core_side_rst_n),
        .frame_rst_n      (core_rst_n),
        .control_rst_n    (control_rst_n),
        .request_seen     (request_seen),
        .request_type     (request_type),
        .request_data     (request_data),
        .request_tag      (request_tag),
        .acknowledge      (acknowledge),
        .acknowledge_data (acknowledge_data),
        .control_ready    (control_ready),
        .control_valid    (control_valid),
        .served_tag       (served_tag),
        .core_up          (core_up),
        .frame_start      (frame_start),
        .gen_frame_start  (gen_frame_start),
        .ctrl_run         (ctrl_run),
        .ctrl_update      (ctrl_update),
        .ctrl_keystone_lock (ctrl_keystone_lock),
        .ctrl_passes      (ctrl_passes),
        .ctrl_alpha_shift (ctrl_alpha_shift),
        .in_width         (in_width),
        .in_height        (in_height),
        .out_width        (out_width),
        .out_height       (out_height),
        .sw_param_valid   (sw_param_valid),
        .sw_param_t       (sw_param_t),
        .sw_param_r       (sw_param_r),
        .sw_param_z       (sw_param_z),
        .sw_param_k       (sw_param_k),
        .status           (status),
        .frame_count      (frame_count),
        .param_t          (param_t),
        .param_r          (param_r),
        .param_z          (param_z),
        .param_k          (param_k),
        .fit_t            (fit_t),
        .fit_r            (fit_r),
        .fit_z            (fit_z),
        .fit_k            (fit_k),
        .ml_read_request  (ml_read_request),
        .ml_read_address  (ml_read_address),
        .ml_read_done     (ml_read_done),
        .ml_read_data     (ml_read_data),
        .clock_enable     (core_clock_enable)
    );

endmodule
