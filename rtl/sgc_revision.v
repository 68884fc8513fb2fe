// Revision tie cells

module sgc_revision #(
    parameter [7:0] VALUE = 8'h01
) (
    output wire [7:0] revision
);

    genvar b;

    // Both alternatives share one block name, so that a cell keeps its name whatever its value.
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bit
            if (VALUE[b]) begin : g_tie
                sg13g2_tiehi u_cell (
                    .L_HI (revision[b])
                );
            end else begin : g_tie
                sg13g2_tielo u_cell (
                    .L_LO (revision[b])
                );
            end
        end
    endgenerate

endmodule
