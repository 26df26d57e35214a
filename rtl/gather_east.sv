// ============================================================================
// gather_east.sv
// First gather level for the east tile columns
// ============================================================================

module gather_east (
    // Read data of tiles 2, 3, 6 and 7
    input  logic [3:0][127:0] sr_data,

    // Tile index bits 2 and 0 of each half
    input  logic [1:0]        low_select,
    input  logic [1:0]        high_select,

    // Selected halves
    output logic [63:0]       low_half,
    output logic [63:0]       high_half
);

    // ------------------------------------------------------------------------
    // Half select
    // ------------------------------------------------------------------------

    assign low_half  = sr_data[low_select][63:0];
    assign high_half = sr_data[high_select][127:64];

endmodule
