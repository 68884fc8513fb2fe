// Register file, core side

module sgc_regs_core (
    input  wire        gclk,
    input  wire        rst_n,
    input  wire        frame_rst_n,
    input  wire        control_rst_n,

    input  wire        request_seen,
    input  wire [1:0]  request_type,
    input  wire [63:0] request_data,
    input  wire        request_tag,
    output reg         acknowledge,
    output reg  [31:0] acknowledge_data,
    output reg         control_ready,
    output reg         control_valid,
    output reg         served_tag,
    output reg         core_up,

    input  wire        frame_start,
    input  wire        gen_frame_start,

    output reg         ctrl_run,
    output reg         ctrl_update,
    output reg         ctrl_keystone_lock,
    output reg  [1:0]  ctrl_passes,
    output reg  [2:0]  ctrl_alpha_shift,
    output reg  [10:0] in_width,
    output reg  [10:0] in_height,
    output reg  [10:0] out_width,
    output reg  [10:0] out_height,
    output reg         sw_param_valid,
    output reg  [15:0] sw_param_t,
    output reg  [15:0] sw_param_r,
    output reg  [15:0] sw_param_z,
    output reg  [15:0] sw_param_k,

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

    output reg         ml_read_request,
    output reg  [6:0]  ml_read_address,
    input  wire        ml_read_done,
    input  wire [31:0] ml_read_data,

    output wire        clock_enable
);

    localparam [1:0] CORE_IDLE  = 2'd0;
    localparam [1:0] CORE_MATCH = 2'd1;
    localparam [1:0] CORE_DONE  = 2'd2;

    localparam [1:0] TYPE_RESTORE = 2'd0;
    localparam [1:0] TYPE_CONTROL = 2'd1;
    localparam [1:0] TYPE_PARAM   = 2'd2;
    localparam [1:0] TYPE_READ    = 2'd3;

    reg [1:0]  state;
    reg        withdrawn;

    // Until the control set has been restored only a restore is carried out
    wire request_new = (state == CORE_IDLE) & request_seen;
    wire allowed     = (request_type == TYPE_RESTORE) | control_ready;
    wire execute     = request_new & allowed;
    wire [7:0] index = request_data[7:0];

    // Core-domain register read
    reg [31:0] read_value;

    always @(*) begin
        case (index)
            8'd4:    read_value = {{16{param_t[15]}}, param_t};
            8'd5:    read_value = {{16{param_r[15]}}, param_r};
            8'd6:    read_value = {{16{param_z[15]}}, param_z};
            8'd7:    read_value = {{16{param_k[15]}}, param_k};
            8'd8:    read_value = {8'd0, status};
            8'd9:    read_value = {16'd0, frame_count};
            8'd10:   read_value = {{16{fit_t[15]}}, fit_t};
            8'd11:   read_value = {{16{fit_r[15]}}, fit_r};
            8'd12:   read_value = {{16{fit_z[15]}}, fit_z};
            8'd13:   read_value = {{16{fit_k[15]}}, fit_k};
            default: read_value = 32'd0;
        endcase
    end

    // Handshake. A core reset leaves the acknowledge high until the request is
    // withdrawn. A request withdrawn by an AHB reset during a match-list read is
    // dropped when the read ends, so that a later request is not answered with it.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= CORE_DONE;
            acknowledge     <= 1'b1;
            control_ready   <= 1'b0;
            core_up         <= 1'b0;
            withdrawn       <= 1'b0;
            ml_read_request <= 1'b0;
            ml_read_address <= 7'd0;
        end else begin
            core_up         <= 1'b1;
            ml_read_request <= 1'b0;

            case (state)
                CORE_IDLE: begin
                    if (request_new) begin
                        if (execute & (request_type == TYPE_READ) & index[7]) begin
                            state           <= CORE_MATCH;
                            ml_read_request <= 1'b1;
                            ml_read_address <= index[6:0];
                        end else begin
                            state       <= CORE_DONE;
                            acknowledge <= 1'b1;
                        end

                        if (execute & (request_type == TYPE_RESTORE)) begin
                            control_ready <= 1'b1;
                        end
                    end
                end
                CORE_MATCH: begin
                    if (!request_seen) begin
                        withdrawn <= 1'b1;
                    end

                    if (ml_read_done) begin
                        withdrawn <= 1'b0;
                        if (withdrawn | ~request_seen) begin
                            state <= CORE_IDLE;
                        end else begin
                            state       <= CORE_DONE;
                            acknowledge <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        state       <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Acknowledge data, loaded only while the acknowledge is low
    always @(posedge gclk) begin
        if (execute & (request_type == TYPE_READ) & ~index[7]) begin
            acknowledge_data <= read_value;
        end else if ((state == CORE_MATCH) & ml_read_done & ~withdrawn) begin
            acknowledge_data <= ml_read_data;
        end
    end

    // Control set as received. It has no reset, so that a core reset alone keeps
    // it and the first frame start after that reset already has the right sizes.
    wire receive_control = execute & ((request_type == TYPE_RESTORE) | (request_type == TYPE_CONTROL));
    wire [2:0] alpha_written = request_data[10:8];

    reg [10:0] received_width;
    reg [10:0] received_height;

    always @(posedge gclk) begin
        if (receive_control) begin
            ctrl_run        <= request_data[0];
            ctrl_update     <= request_data[1];
            ctrl_keystone_lock <= request_data[2];
            ctrl_passes     <= request_data[5:4];
            received_width  <= request_data[42:32];
            received_height <= request_data[58:48];

            if (alpha_written == 3'd0) begin
                ctrl_alpha_shift <= 3'd1;
            end else if (alpha_written > 3'd4) begin
                ctrl_alpha_shift <= 3'd4;
            end else begin
                ctrl_alpha_shift <= alpha_written;
            end
        end
    end

    // The set is known from the first restore after an AHB reset on
    always @(posedge gclk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            control_valid <= 1'b0;
        end else if (execute & (request_type == TYPE_RESTORE)) begin
            control_valid <= 1'b1;
        end
    end

    // Return the tag of every write carried out, in the clock that loads it. The core reset leaves the tag,
    // so the AHB side ends a write with OKAY exactly when the core has taken it.
    always @(posedge gclk or negedge control_rst_n) begin
        if (!control_rst_n) begin
            served_tag <= 1'b0;
        end else if (execute & (request_type != TYPE_READ)) begin
            served_tag <= request_tag;
        end
    end

    // Apply the input frame size at the input frame start
    // The frame sizes reset with the units that use them and the frame events that load them, so that a
    // vid_in_sof in the first clock after a core reset loads the kept size whatever the release skew.
    always @(posedge gclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            in_width  <= 11'd1920;
            in_height <= 11'd1080;
        end else if (frame_start) begin
            in_width  <= received_width;
            in_height <= received_height;
        end
    end

    // Apply the output side at the generator frame start
    always @(posedge gclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            out_width  <= 11'd1920;
            out_height <= 11'd1080;
        end else if (gen_frame_start) begin
            out_width  <= received_width;
            out_height <= received_height;
        end
    end

    // Software parameter set
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sw_param_valid <= 1'b0;
            sw_param_t     <= 16'd0;
            sw_param_r     <= 16'd0;
            sw_param_z     <= 16'd0;
            sw_param_k     <= 16'd0;
        end else begin
            sw_param_valid <= execute & (request_type == TYPE_PARAM);

            if (execute & (request_type == TYPE_PARAM)) begin
                sw_param_t <= request_data[15:0];
                sw_param_r <= request_data[31:16];
                sw_param_z <= request_data[47:32];
                sw_param_k <= request_data[63:48];
            end
        end
    end

    // Keep the clock through a match-list read even when its request is withdrawn
    assign clock_enable = request_seen | acknowledge | state[0] | frame_start | gen_frame_start;

endmodule
