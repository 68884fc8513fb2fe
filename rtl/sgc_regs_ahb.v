// Register file, AHB side

module sgc_regs_ahb (
    input  wire        gclk,
    input  wire        rst_n,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    output reg         request,
    output reg  [1:0]  request_type,
    output reg  [63:0] request_data,
    output reg         request_tag,
    input  wire        acknowledge_seen,
    input  wire [31:0] acknowledge_data,
    input  wire        core_up_seen,
    input  wire        core_ready_seen,
    input  wire        served_tag_seen,

    output wire        clock_enable
);

    localparam [1:0] BUS_IDLE      = 2'd0;
    localparam [1:0] BUS_WAIT      = 2'd1;
    localparam [1:0] BUS_ERROR     = 2'd2;
    localparam [1:0] BUS_ERROR_END = 2'd3;

    localparam [1:0] CHANNEL_IDLE    = 2'd0;
    localparam [1:0] CHANNEL_REQUEST = 2'd1;
    localparam [1:0] CHANNEL_DRAIN   = 2'd2;

    localparam [1:0] TYPE_RESTORE = 2'd0;
    localparam [1:0] TYPE_CONTROL = 2'd1;
    localparam [1:0] TYPE_PARAM   = 2'd2;
    localparam [1:0] TYPE_READ    = 2'd3;

    localparam [23:0] ID_UPPER        = 24'h534743;
    localparam [7:0]  REVISION        = 8'h51;
    localparam [31:0] CTRL_MASK       = 32'h00000737;
    localparam [31:0] FRAME_SIZE_MASK = 32'h07FF07FF;

    localparam [9:0] INDEX_ID         = 10'd0;
    localparam [9:0] INDEX_CTRL       = 10'd1;
    localparam [9:0] INDEX_FRAME_SIZE = 10'd2;
    localparam [9:0] INDEX_PARAM      = 10'd4;
    localparam [9:0] INDEX_CORE_LAST  = 10'd13;

    localparam [1:0] DOWN_LIMIT = 2'd3;

    reg [1:0]  bus_state;
    reg [1:0]  channel_state;
    reg        channel_access;
    reg        access_sent;
    reg        access_write;
    reg [9:0]  access_index;
    reg        need_resend;
    reg [1:0]  down_count;
    reg        access_local;
    reg        restore_active;

    reg        ctrl_run;
    reg        ctrl_update;
    reg        ctrl_keystone_lock;
    reg [1:0]  ctrl_passes;
    reg [2:0]  ctrl_alpha_shift;
    reg [10:0] frame_width;
    reg [10:0] frame_height;
    reg [15:0] shadow_t;
    reg [15:0] shadow_r;
    reg [15:0] shadow_z;
    reg [15:0] shadow_k;

    // Revision byte from tie cells, which a metal-only change can swap
    wire [7:0] revision;

    sgc_revision #(.VALUE(REVISION)) u_revision (
        .revision (revision)
    );

    // Build the register images
    wire [31:0] id_image = {ID_UPPER, revision};
    wire [31:0] ctrl_image = {21'd0, ctrl_alpha_shift, 2'd0, ctrl_passes, 1'b0, ctrl_keystone_lock, ctrl_update, ctrl_run};
    wire [31:0] frame_size_image = {5'd0, frame_height, 5'd0, frame_width};

    // Byte lanes and burst type carry nothing for word registers
    wire unused_bus_bits = ^{ahb_haddr[1:0], ahb_htrans[0]};

    // Decode the address phase
    wire       transfer  = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire       bus_open  = (bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_END);
    wire       take      = transfer & bus_open;
    wire [9:0] index     = ahb_haddr[11:2];
    wire       size_word = (ahb_hsize == 3'b010);

    wire index_param      = (index[9:2] == 8'd1);
    wire index_core_read  = ((index >= INDEX_PARAM) & (index <= INDEX_CORE_LAST)) | (index[9:7] == 3'b001);
    wire index_core_write = (index == INDEX_CTRL) | (index == INDEX_FRAME_SIZE) | index_param;
    wire needs_core       = ahb_hwrite ? index_core_write : index_core_read;
    wire core_down        = ~core_up_seen;

    // A local access that waits for the resend is answered from its stored index
    wire [9:0] local_index = (bus_state == BUS_WAIT) ? access_index : index;
    reg [31:0] local_data;

    always @(*) begin
        case (local_index)
            INDEX_ID:         local_data = id_image;
            INDEX_CTRL:       local_data = ctrl_image;
            INDEX_FRAME_SIZE: local_data = frame_size_image;
            default:          local_data = 32'd0;
        endcase
    end

    // Saturate a written offset to its limits, the other parameters span the whole field
    wire signed [15:0] write_value = ahb_hwdata[15:0];

    wire [15:0] offset_written = (write_value > 16'sd4095)  ? 16'h0FFF :
                                 (write_value < -16'sd5120) ? 16'hEC00 :
                                 ahb_hwdata[15:0];
    wire [15:0] other_written  = ahb_hwdata[15:0];

    wire [1:0] param_select = access_index[1:0];

    wire [15:0] param_t = (param_select == 2'd0) ? offset_written : shadow_t;
    wire [15:0] param_r = (param_select == 2'd1) ? other_written  : shadow_r;
    wire [15:0] param_z = (param_select == 2'd2) ? other_written  : shadow_z;
    wire [15:0] param_k = (param_select == 2'd3) ? other_written  : shadow_k;

    // Packet of the waiting access
    reg [1:0]  access_type;
    reg [63:0] access_data;

    always @(*) begin
        if (!access_write) begin
            access_type = TYPE_READ;
            access_data = {54'd0, access_index};
        end else if (access_index == INDEX_CTRL) begin
            access_type = TYPE_CONTROL;
            access_data = {frame_size_image, ahb_hwdata & CTRL_MASK};
        end else if (access_index == INDEX_FRAME_SIZE) begin
            access_type = TYPE_CONTROL;
            access_data = {ahb_hwdata & FRAME_SIZE_MASK, ctrl_image};
        end else begin
            access_type = TYPE_PARAM;
            access_data = {param_k, param_z, param_r, param_t};
        end
    end

    // Start the channel, with the control set first after any reset
    wire channel_free  = (channel_state == CHANNEL_IDLE) & ~acknowledge_seen;
    wire start_restore = channel_free & core_up_seen & (need_resend | ~core_ready_seen);
    wire start_access  = channel_free & core_up_seen & core_ready_seen & ~need_resend &
                         (bus_state == BUS_WAIT) & ~access_local & ~access_sent;

    // Every access waits while the control set is being resent to a running core
    wire resend_pending = (need_resend | restore_active | ~core_ready_seen) & core_up_seen;

    // The access ends once request and acknowledge are both low again
    wire access_done = (channel_state == CHANNEL_DRAIN) & ~acknowledge_seen & channel_access;

    // Give up on the core once its reset has been seen for four cycles, so that an
    // access just after the reset ends is not refused for the synchronizer delay
    wire abandon = (bus_state == BUS_WAIT) & ~access_local & core_down & (down_count == DOWN_LIMIT);

    // Each request carries a tag that differs from the last one the core served, and the core returns
    // the tag of every write that it carries out. A write has been carried out when its own request has
    // been sent and the returned tag equals that request's, which a core reset can no longer change.
    wire write_served = channel_access & access_sent & access_write & (served_tag_seen == request_tag);

    // Request side of the crossing
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            channel_state  <= CHANNEL_DRAIN;
            request        <= 1'b0;
            channel_access <= 1'b0;
            need_resend    <= 1'b1;
            restore_active <= 1'b0;
        end else begin
            if (core_down) begin
                need_resend <= 1'b1;
            end else if (start_restore) begin
                need_resend <= 1'b0;
            end

            if (abandon) begin
                channel_access <= 1'b0;
            end

            case (channel_state)
                CHANNEL_IDLE: begin
                    if (start_restore) begin
                        restore_active <= 1'b1;
                        request        <= 1'b1;
                        channel_access <= 1'b0;
                        channel_state  <= CHANNEL_REQUEST;
                    end else if (start_access) begin
                        request        <= 1'b1;
                        channel_access <= 1'b1;
                        channel_state  <= CHANNEL_REQUEST;
                    end
                end
                CHANNEL_REQUEST: begin
                    if (acknowledge_seen) begin
                        request       <= 1'b0;
                        channel_state <= CHANNEL_DRAIN;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        channel_state  <= CHANNEL_IDLE;
                        restore_active <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Crossing data, loaded only while the channel is idle
    always @(posedge gclk) begin
        if (start_restore) begin
            request_type <= TYPE_RESTORE;
            request_data <= {frame_size_image, ctrl_image};
            request_tag  <= ~served_tag_seen;
        end else if (start_access) begin
            request_type <= access_type;
            request_data <= access_data;
            request_tag  <= ~served_tag_seen;
        end
    end

    // Bus side
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bus_state     <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            ahb_hrdata    <= 32'd0;
            access_sent   <= 1'b0;
            access_write  <= 1'b0;
            access_index  <= 10'd0;
            access_local  <= 1'b0;
            down_count    <= 2'd0;
        end else begin
            case (bus_state)
                BUS_WAIT: begin
                    if (start_access) begin
                        access_sent <= 1'b1;
                    end

                    if (core_down) begin
                        down_count <= down_count + 2'd1;
                    end else begin
                        down_count <= 2'd0;
                    end

                    if (access_local) begin
                        if (!resend_pending) begin
                            bus_state     <= BUS_IDLE;
                            ahb_hreadyout <= 1'b1;
                            if (!access_write) begin
                                ahb_hrdata <= local_data;
                            end
                        end
                    end else if ((abandon | access_done) & write_served) begin
                        bus_state     <= BUS_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end else if (access_done & ~access_write & core_ready_seen) begin
                        bus_state     <= BUS_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata    <= acknowledge_data;
                    end else if (abandon | access_done) begin
                        bus_state     <= BUS_ERROR;
                        ahb_hresp     <= 1'b1;
                    end
                end
                BUS_ERROR: begin
                    bus_state     <= BUS_ERROR_END;
                    ahb_hreadyout <= 1'b1;
                end
                default: begin
                    bus_state <= BUS_IDLE;
                    ahb_hresp <= 1'b0;

                    if (take) begin
                        access_write <= ahb_hwrite;
                        access_index <= index;
                        access_sent  <= 1'b0;
                        access_local <= ~needs_core;
                        down_count   <= 2'd0;

                        if (!size_word) begin
                            bus_state     <= BUS_ERROR;
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp     <= 1'b1;
                        end else if (needs_core | resend_pending) begin
                            bus_state     <= BUS_WAIT;
                            ahb_hreadyout <= 1'b0;
                        end else if (!ahb_hwrite) begin
                            ahb_hrdata <= local_data;
                        end
                    end
                end
            endcase
        end
    end

    // Written registers change only when the core has carried the write out
    wire commit = (bus_state == BUS_WAIT) & ~access_local & (abandon | access_done) & write_served;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_run         <= 1'b1;
            ctrl_update      <= 1'b1;
            ctrl_keystone_lock <= 1'b0;
            ctrl_passes      <= 2'd0;
            ctrl_alpha_shift <= 3'd2;
            frame_width      <= 11'd1920;
            frame_height     <= 11'd1080;
            shadow_t         <= 16'd0;
            shadow_r         <= 16'd0;
            shadow_z         <= 16'd0;
            shadow_k         <= 16'd0;
        end else if (commit & access_write) begin
            if (request_type == TYPE_PARAM) begin
                shadow_t <= request_data[15:0];
                shadow_r <= request_data[31:16];
                shadow_z <= request_data[47:32];
                shadow_k <= request_data[63:48];
            end else begin
                ctrl_run         <= request_data[0];
                ctrl_update      <= request_data[1];
                ctrl_keystone_lock <= request_data[2];
                ctrl_passes      <= request_data[5:4];
                ctrl_alpha_shift <= request_data[10:8];
                frame_width      <= request_data[42:32];
                frame_height     <= request_data[58:48];
            end
        end
    end

    assign clock_enable = ahb_hsel | (bus_state != BUS_IDLE) | (channel_state != CHANNEL_IDLE) |
                          need_resend | ~core_ready_seen | core_down;

endmodule
