// Matcher strip-bank arbiter

module sgc_match_arbiter #(
    parameter N = 8
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            flush,

    // line buffer, always served
    input  wire            buffer_valid,
    input  wire            buffer_write,
    input  wire            buffer_bank,
    input  wire [10:0]     buffer_address,
    input  wire [63:0]     buffer_data,

    // strip and right-row writes
    input  wire            store_request,
    input  wire            store_bank,
    input  wire [10:0]     store_address,
    input  wire [63:0]     store_data,
    output wire            store_grant,

    // patch selector, after the engines
    input  wire            select_request,
    input  wire            select_write,
    input  wire            select_bank,
    input  wire [10:0]     select_address,
    input  wire [63:0]     select_data,
    output wire            select_grant,
    output reg             select_deliver,

    // engines
    input  wire [N-1:0]    engine_request,
    input  wire [N-1:0]    engine_bank,
    input  wire [N*11-1:0] engine_address,
    output wire [N-1:0]    engine_grant,
    output reg  [N-1:0]    engine_deliver,

    // bank accesses, one clock before the macro samples them, and the
    // capture enable of the clock after the macro
    output reg  [1:0]      bank_enable,
    output reg  [1:0]      bank_write,
    output reg  [21:0]     bank_address,
    output reg  [127:0]    bank_data,
    output wire [1:0]      bank_capture
);

    localparam WIDTH = (N > 8) ? 4 : (N > 4) ? 3 : 2;
    localparam integer LAST_INDEX = N - 1;
    localparam [WIDTH:0] COUNT = N[WIDTH:0];
    localparam [WIDTH-1:0] LAST = LAST_INDEX[WIDTH-1:0];

    integer e;
    integer k;

    reg [WIDTH-1:0] pointer [0:1];
    reg [1:0]       buffer_hit;
    reg [1:0]       store_hit;
    reg [1:0]       select_hit;
    reg [1:0]       engine_hit;
    reg [WIDTH-1:0] engine_pick [0:1];
    reg [WIDTH:0]   turn;
    reg [WIDTH-1:0] index;
    reg [N-1:0]     grant_vector;

    // in-flight reads: issued, then at the macro
    reg [1:0]       issued_select;
    reg [1:0]       issued_engine;
    reg [1:0]       issued_read;
    reg [WIDTH-1:0] issued_index [0:1];
    reg [1:0]       macro_select;
    reg [1:0]       macro_engine;
    reg [1:0]       macro_read;
    reg [WIDTH-1:0] macro_index [0:1];

    // Priority per bank: line buffer, stores, engines in turn, selector. The
    // selector takes only a bank that no engine asks for, so the engines lose
    // clocks to the video side alone. Nothing is granted at a frame start, so
    // no access is left registered when hold stops the unit clock there.
    always @* begin
        grant_vector = {N{1'b0}};
        for (k = 0; k < 2; k = k + 1) begin
            buffer_hit[k] = buffer_valid && (buffer_bank == k[0]) && !flush;
            store_hit[k] = store_request && (store_bank == k[0]) && !buffer_hit[k] && !flush;
            engine_hit[k] = 1'b0;
            engine_pick[k] = {WIDTH{1'b0}};
            for (e = 0; e < N; e = e + 1) begin
                turn = {1'b0, pointer[k]} + e[WIDTH:0];
                if (turn >= COUNT)
                    turn = turn - COUNT;
                index = turn[WIDTH-1:0];
                if (!engine_hit[k] && engine_request[index] && (engine_bank[index] == k[0])) begin
                    engine_hit[k] = 1'b1;
                    engine_pick[k] = index;
                end
            end
            if (buffer_hit[k] || store_hit[k] || flush)
                engine_hit[k] = 1'b0;
            if (engine_hit[k])
                grant_vector[engine_pick[k]] = 1'b1;
            select_hit[k] = select_request && (select_bank == k[0]) && !buffer_hit[k] && !store_hit[k] && !engine_hit[k] && !flush;
        end
    end

    assign store_grant = |store_hit;
    assign select_grant = |select_hit;
    assign engine_grant = grant_vector;
    assign bank_capture = macro_read;

    // Register the accesses and tag the reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 2'b00;
            bank_write <= 2'b00;
            issued_select <= 2'b00;
            issued_engine <= 2'b00;
            issued_read <= 2'b00;
            macro_select <= 2'b00;
            macro_engine <= 2'b00;
            macro_read <= 2'b00;
            select_deliver <= 1'b0;
            engine_deliver <= {N{1'b0}};
            pointer[0] <= {WIDTH{1'b0}};
            pointer[1] <= {WIDTH{1'b0}};
        end else begin
            for (k = 0; k < 2; k = k + 1) begin
                bank_enable[k] <= buffer_hit[k] || store_hit[k] || select_hit[k] || engine_hit[k];
                bank_write[k] <= (buffer_hit[k] && buffer_write) || store_hit[k] || (select_hit[k] && select_write);
                issued_select[k] <= select_hit[k] && !select_write;
                issued_engine[k] <= engine_hit[k];
                issued_read[k] <= (buffer_hit[k] && !buffer_write) || (select_hit[k] && !select_write) || engine_hit[k];
                macro_select[k] <= issued_select[k];
                macro_engine[k] <= issued_engine[k];
                macro_read[k] <= issued_read[k];
                if (engine_hit[k]) begin
                    if (engine_pick[k] == LAST)
                        pointer[k] <= {WIDTH{1'b0}};
                    else
                        pointer[k] <= engine_pick[k] + 1'b1;
                end
            end
            select_deliver <= |macro_select;
            for (e = 0; e < N; e = e + 1)
                engine_deliver[e] <= (macro_engine[0] && (macro_index[0] == e[WIDTH-1:0])) || (macro_engine[1] && (macro_index[1] == e[WIDTH-1:0]));
        end
    end

    // Register the access data
    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (buffer_hit[k]) begin
                bank_address[11*k +: 11] <= buffer_address;
                bank_data[64*k +: 64] <= buffer_data;
            end else if (store_hit[k]) begin
                bank_address[11*k +: 11] <= store_address;
                bank_data[64*k +: 64] <= store_data;
            end else if (engine_hit[k]) begin
                bank_address[11*k +: 11] <= engine_address[11*engine_pick[k] +: 11];
            end else if (select_hit[k]) begin
                bank_address[11*k +: 11] <= select_address;
                bank_data[64*k +: 64] <= select_data;
            end
            issued_index[k] <= engine_pick[k];
            macro_index[k] <= issued_index[k];
        end
    end

endmodule
