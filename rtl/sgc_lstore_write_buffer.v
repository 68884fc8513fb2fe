// Line-store write buffer

module sgc_lstore_write_buffer #(
    parameter DEPTH = 4
) (
    input  wire        gclk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [3:0]  push_bank,
    input  wire [10:0] push_address,
    input  wire [59:0] push_data,
    input  wire [11:0] bank_busy,
    output reg         pop,
    output reg  [3:0]  pop_bank,
    output reg  [10:0] pop_address,
    output reg  [59:0] pop_data,
    output wire        pending
);

    reg [DEPTH-1:0] slot_valid;
    reg [3:0]       slot_bank    [0:DEPTH-1];
    reg [10:0]      slot_address [0:DEPTH-1];
    reg [59:0]      slot_data    [0:DEPTH-1];

    reg [DEPTH-1:0] slot_ready;
    reg [DEPTH-1:0] pop_select;
    reg [DEPTH-1:0] push_select;
    integer         i;

    assign pending = |slot_valid;

    // Find the entries whose bank is not read this clock
    wire [15:0] busy_by_code = {4'd0, bank_busy};

    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            slot_ready[i] = slot_valid[i] & ~busy_by_code[slot_bank[i]];
        end
    end

    // Drain the lowest ready entry
    always @(*) begin
        pop = 1'b0;
        pop_select = {DEPTH{1'b0}};
        pop_bank = 4'd0;
        pop_address = 11'd0;
        pop_data = 60'd0;
        for (i = DEPTH - 1; i >= 0; i = i - 1) begin
            if (slot_ready[i]) begin
                pop = 1'b1;
                pop_select = {DEPTH{1'b0}};
                pop_select[i] = 1'b1;
                pop_bank = slot_bank[i];
                pop_address = slot_address[i];
                pop_data = slot_data[i];
            end
        end
    end

    // Place a new word in the lowest free entry
    always @(*) begin
        push_select = {DEPTH{1'b0}};
        for (i = DEPTH - 1; i >= 0; i = i - 1) begin
            if (!slot_valid[i]) begin
                push_select = {DEPTH{1'b0}};
                push_select[i] = push;
            end
        end
    end

    // Update the entries
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= {DEPTH{1'b0}};
        end else begin
            slot_valid <= (slot_valid & ~pop_select) | push_select;
        end
    end

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : g_slot
            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_bank[g] <= 4'd0;
                    slot_address[g] <= 11'd0;
                    slot_data[g] <= 60'd0;
                end else if (push_select[g]) begin
                    slot_bank[g] <= push_bank;
                    slot_address[g] <= push_address;
                    slot_data[g] <= push_data;
                end
            end
        end
    endgenerate

endmodule
