// ============================================================================
// feeder.sv
// Bank select and operand distribution to the tiles
// ============================================================================

module feeder (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // MAC issue, in the cycle of the SRAM address
    input  logic              issue_valid,
    input  logic              issue_bank,
    input  logic [2:0]        issue_acc,

    // Read registers of the staging banks
    input  logic [1:0][127:0] a_read_data,
    input  logic [1:0][63:0]  b_read_data,

    // Tile accumulate ports
    output logic [7:0]        mac_valid,
    output logic [7:0][2:0]   mac_acc,
    output logic [7:0][15:0]  mac_a,
    output logic [7:0][63:0]  mac_b
);

    // ------------------------------------------------------------------------
    // Control alignment with the SRAM read
    // ------------------------------------------------------------------------

    logic       read_valid;
    logic       read_bank;
    logic [2:0] read_acc;
    logic       data_valid;
    logic       data_bank;
    logic [2:0] data_acc;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_bank <= issue_bank;
        read_acc  <= issue_acc;
        data_bank <= read_bank;
        data_acc  <= read_acc;
    end

    // ------------------------------------------------------------------------
    // Bank select
    // ------------------------------------------------------------------------

    logic [127:0] a_vector;
    logic [63:0]  b_vector;

    assign a_vector = a_read_data[data_bank];
    assign b_vector = b_read_data[data_bank];

    // ------------------------------------------------------------------------
    // Distribution registers
    // ------------------------------------------------------------------------

    // One copy of B and of the control for each column of two tiles (tiles c
    // and c+4), placed at the column, so that no register drives all eight.
    for (genvar column = 0; column < 4; column++) begin : g_column
        logic        copy_valid;
        logic [2:0]  copy_acc;
        logic [63:0] copy_b;
        logic [15:0] copy_a_upper;
        logic [15:0] copy_a_lower;
        logic        copy_clk;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                copy_valid <= 1'b0;
            end else begin
                copy_valid <= data_valid;
            end
        end

        mxu_clock_gate u_gate (
            .clk       (clk),
            .enable    (data_valid),
            .scan_en   (scan_en),
            .gated_clk (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            copy_acc     <= data_acc;
            copy_b       <= b_vector;
            copy_a_upper <= a_vector[16*column +: 16];
            copy_a_lower <= a_vector[16*(column+4) +: 16];
        end

        assign mac_valid[column]   = copy_valid;
        assign mac_valid[column+4] = copy_valid;
        assign mac_acc[column]     = copy_acc;
        assign mac_acc[column+4]   = copy_acc;
        assign mac_b[column]       = copy_b;
        assign mac_b[column+4]     = copy_b;
        assign mac_a[column]       = copy_a_upper;
        assign mac_a[column+4]     = copy_a_lower;
    end

endmodule
