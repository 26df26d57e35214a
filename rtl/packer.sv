// ============================================================================
// packer.sv
// Packs scaled INT8 groups into 128-bit results
// ============================================================================

module packer (
    input  logic         clk,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic [31:0]  in_value,
    input  logic [8:0]   in_side,

    output logic         result_valid,
    output logic [127:0] result_data,
    output logic [5:0]   result_tag
);

    // Side fields
    logic [5:0] tag;
    logic       last;
    logic [1:0] position;

    assign tag      = in_side[8:3];
    assign last     = in_side[2];
    assign position = in_side[1:0];

    // ------------------------------------------------------------------------
    // Assembly register
    // ------------------------------------------------------------------------

    // Quarter 3 always ends a result, so only quarters 0 to 2 are held.
    logic [31:0] quarter [3];

    for (genvar q = 0; q < 3; q++) begin : g_quarter
        logic        quarter_clk;

        mxu_clock_gate u_gate (
            .clk       (clk),
            .enable    (in_valid && !last && position == 2'(q)),
            .scan_en   (scan_en),
            .gated_clk (quarter_clk)
        );

        logic [31:0] held;

        always_ff @(posedge quarter_clk) begin
            held <= in_value;
        end

        assign quarter[q] = held;
    end

    // ------------------------------------------------------------------------
    // Result word
    // ------------------------------------------------------------------------

    // Quarters above the last one are zero, which pads an odd row count.
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            if (2'(q) == position) begin
                result_data[32*q +: 32] = in_value;
            end else if (2'(q) < position) begin
                result_data[32*q +: 32] = quarter[q < 3 ? q : 2];
            end else begin
                result_data[32*q +: 32] = 32'd0;
            end
        end
    end

    assign result_valid = in_valid && last;
    assign result_tag   = tag;

endmodule
