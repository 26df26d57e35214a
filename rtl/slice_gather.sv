// ============================================================================
// slice_gather.sv
// Slice requests to the tiles and readout gather
// ============================================================================

module slice_gather (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // Request from the slice engine
    input  logic [7:0]        request_read,
    input  logic [7:0]        request_write,
    input  logic [7:0]        request_half,
    input  logic [2:0]        request_acc,
    input  logic              request_column,
    input  logic [3:0]        request_index,
    input  logic              request_zero,
    input  logic [127:0]      request_data,

    // Readout group of the request
    input  logic              group_valid,
    input  logic              group_first,
    input  logic [11:0]       group_channel,
    input  logic [8:0]        group_side,
    input  logic [2:0]        group_low_tile,
    input  logic [2:0]        group_high_tile,

    // Tile slice ports
    output logic [7:0]        sr_valid,
    output logic [2:0]        sr_acc,
    output logic              sr_column,
    output logic [3:0]        sr_index,
    output logic [7:0]        sr_half,
    output logic [7:0]        sw_valid,
    output logic [2:0]        sw_acc,
    output logic              sw_column,
    output logic [3:0]        sw_index,
    output logic [7:0]        sw_half,
    output logic              sw_zero,
    output logic [127:0]      sw_data,

    // Spine register loads, for the east copy
    output logic              spine_enable,
    output logic              spine_data_enable,

    // Read data of tiles 0, 1, 4 and 5
    input  logic [3:0][127:0] west_data,

    // East gather
    output logic [1:0]        east_low_select,
    output logic [1:0]        east_high_select,
    input  logic [63:0]       east_low_half,
    input  logic [63:0]       east_high_half,

    // Scaler input
    output logic              scale_valid,
    output logic              scale_first,
    output logic [127:0]      scale_value,
    output logic [11:0]       scale_channel,
    output logic [8:0]        scale_side
);

    // ------------------------------------------------------------------------
    // Request registers in the spine
    // ------------------------------------------------------------------------

    logic [2:0]   spine_acc;
    logic         spine_column;
    logic [3:0]   spine_index;
    logic [7:0]   spine_half;
    logic         spine_zero;
    logic [127:0] spine_data;
    logic         request_any;
    logic         spine_clk;
    logic         data_clk;

    assign request_any       = |{request_read, request_write};
    assign spine_enable      = request_any;
    assign spine_data_enable = |request_write && !request_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sr_valid <= 8'd0;
            sw_valid <= 8'd0;
        end else begin
            sr_valid <= request_read;
            sw_valid <= request_write;
        end
    end

    mxu_clock_gate u_spine_gate (
        .clk       (clk),
        .enable    (request_any),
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
        spine_data <= request_data;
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

    // ------------------------------------------------------------------------
    // Group delay to the tiles' read data
    // ------------------------------------------------------------------------

    // Three stages: spine register, tile input register, tile output register.
    localparam int Stages = 3;

    logic [Stages-1:0] delay_valid;
    logic              delay_first   [Stages];
    logic [11:0]       delay_channel [Stages];
    logic [8:0]        delay_side    [Stages];
    logic [2:0]        delay_low     [Stages];
    logic [2:0]        delay_high    [Stages];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[Stages-2:0], group_valid};
        end
    end

    always_ff @(posedge clk) begin
        delay_first[0]   <= group_first;
        delay_channel[0] <= group_channel;
        delay_side[0]    <= group_side;
        delay_low[0]     <= group_low_tile;
        delay_high[0]    <= group_high_tile;
        for (int s = 1; s < Stages; s++) begin
            delay_first[s]   <= delay_first[s-1];
            delay_channel[s] <= delay_channel[s-1];
            delay_side[s]    <= delay_side[s-1];
            delay_low[s]     <= delay_low[s-1];
            delay_high[s]    <= delay_high[s-1];
        end
    end

    // ------------------------------------------------------------------------
    // Gather select and register
    // ------------------------------------------------------------------------

    logic [1:0]  low_select;
    logic [1:0]  high_select;
    logic [63:0] west_low_half;
    logic [63:0] west_high_half;
    logic [63:0] low_half;
    logic [63:0] high_half;
    logic        gather_valid;
    logic        gather_clk;

    assign gather_valid = delay_valid[Stages-1];

    // Tile bits 2 and 0
    assign low_select       = {delay_low[Stages-1][2], delay_low[Stages-1][0]};
    assign high_select      = {delay_high[Stages-1][2], delay_high[Stages-1][0]};
    assign east_low_select  = low_select;
    assign east_high_select = high_select;

    // West tiles
    assign west_low_half  = west_data[low_select][63:0];
    assign west_high_half = west_data[high_select][127:64];

    // West or east columns
    assign low_half  = delay_low[Stages-1][1]  ? east_low_half  : west_low_half;
    assign high_half = delay_high[Stages-1][1] ? east_high_half : west_high_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= gather_valid;
        end
    end

    mxu_clock_gate u_gather_gate (
        .clk       (clk),
        .enable    (gather_valid),
        .scan_en   (scan_en),
        .gated_clk (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
        scale_first   <= delay_first[Stages-1];
        scale_value   <= {high_half, low_half};
        scale_channel <= delay_channel[Stages-1];
        scale_side    <= delay_side[Stages-1];
    end

endmodule
