// ============================================================================
// slice_write_east.sv
// Slice write state for the east tile columns
// ============================================================================

module slice_write_east (
    input  logic         clk,
    input  logic         scan_en,

    // Queue head data
    input  logic [255:0] head_data,

    // Row data loads of the slice engine
    input  logic         slot_data_enable,
    input  logic         run_data_enable,
    input  logic         run_from_slot,
    input  logic         data_upper,

    // Request from the slice engine, half bits of tiles 2, 3, 6 and 7
    input  logic [2:0]   request_acc,
    input  logic         request_column,
    input  logic [3:0]   request_index,
    input  logic [3:0]   request_half,
    input  logic         request_zero,

    // Spine register loads
    input  logic         spine_enable,
    input  logic         spine_data_enable,

    // Slice ports of tiles 2, 3, 6 and 7
    output logic [2:0]   sr_acc,
    output logic         sr_column,
    output logic [3:0]   sr_index,
    output logic [3:0]   sr_half,
    output logic [2:0]   sw_acc,
    output logic         sw_column,
    output logic [3:0]   sw_index,
    output logic [3:0]   sw_half,
    output logic         sw_zero,
    output logic [127:0] sw_data
);

    // Each register loads from the same data and under the same enable as its
    // namesake in the slice engine or the spine, and has no reset like it. A
    // change to either side must be made to both.

    // ------------------------------------------------------------------------
    // Row data of the pending and running commands
    // ------------------------------------------------------------------------

    logic [255:0] slot_data;
    logic [255:0] run_data;
    logic         slot_data_clk;
    logic         run_data_clk;

    mxu_clock_gate u_slot_data_gate (
        .clk       (clk),
        .enable    (slot_data_enable),
        .scan_en   (scan_en),
        .gated_clk (slot_data_clk)
    );

    mxu_clock_gate u_run_data_gate (
        .clk       (clk),
        .enable    (run_data_enable),
        .scan_en   (scan_en),
        .gated_clk (run_data_clk)
    );

    always_ff @(posedge slot_data_clk) begin
        slot_data <= head_data;
    end

    always_ff @(posedge run_data_clk) begin
        run_data <= run_from_slot ? slot_data : head_data;
    end

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------

    logic [2:0]   spine_acc;
    logic         spine_column;
    logic [3:0]   spine_index;
    logic [3:0]   spine_half;
    logic         spine_zero;
    logic [127:0] spine_data;
    logic         spine_clk;
    logic         data_clk;

    mxu_clock_gate u_spine_gate (
        .clk       (clk),
        .enable    (spine_enable),
        .scan_en   (scan_en),
        .gated_clk (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
        spine_acc    <= request_acc;
        spine_column <= request_column;
        spine_index  <= request_index;
        spine_half   <= request_half;
        spine_zero   <= request_zero;
    end

    mxu_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (spine_data_enable),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        spine_data <= data_upper ? run_data[255:128] : run_data[127:0];
    end

    assign sr_acc    = spine_acc;
    assign sr_column = spine_column;
    assign sr_index  = spine_index;
    assign sr_half   = spine_half;
    assign sw_acc    = spine_acc;
    assign sw_column = spine_column;
    assign sw_index  = spine_index;
    assign sw_half   = spine_half;
    assign sw_zero   = spine_zero;
    assign sw_data   = spine_data;

endmodule
