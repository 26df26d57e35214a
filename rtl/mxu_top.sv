// ============================================================================
// mxu_top.sv
// Orchid-MXU top level
// ============================================================================

// The tiles are hardened with their own default ACC_ENTRIES and take no
// override, so this value must equal mxu_tile's.
module mxu_top #(
    parameter int ACC_ENTRIES = 96
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         link_in_valid,
    input  logic [31:0]  link_in_cmd,
    input  logic [255:0] link_in_data,
    output logic         link_in_credit,

    output logic         link_out_valid,
    output logic [127:0] link_out_data,
    output logic [5:0]   link_out_tag,
    input  logic         link_out_credit,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    logic sync_rst_n;
    logic ring_sync_rst_n;
    logic tile_rst_n;

    mxu_reset_sync u_rst_sync (
        .clk         (clk),
        .rst_async_n (rst_n),
        .rst_sync_n  (sync_rst_n)
    );

    mxu_reset_sync u_ring_rst_sync (
        .clk         (ring_clk),
        .rst_async_n (ring_rst_n),
        .rst_sync_n  (ring_sync_rst_n)
    );

    // Registered copy for the tiles, which register it again at their pins
    always_ff @(posedge clk) begin
        tile_rst_n <= sync_rst_n;
    end

    // ========================================================================
    // Command path
    // ========================================================================

    logic         head_valid;
    logic [31:0]  head_cmd;
    logic [255:0] head_data;
    logic         head_pop;

    link_rx u_link_rx (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .link_in_valid  (link_in_valid),
        .link_in_cmd    (link_in_cmd),
        .link_in_data   (link_in_data),
        .link_in_credit (link_in_credit),
        .head_valid     (head_valid),
        .head_cmd       (head_cmd),
        .head_data      (head_data),
        .head_pop       (head_pop)
    );

    logic [1:0]   a_ready;
    logic [1:0]   a_busy;
    logic [1:0]   a_done;
    logic [1:0]   b_ready;
    logic [1:0]   b_busy;
    logic [1:0]   b_done;
    logic         a_load;
    logic         a_bank;
    logic [7:1]   a_base;
    logic [1:0]   a_wait;
    logic [255:0] a_data;
    logic         b_load;
    logic         b_bank;
    logic [7:2]   b_base;
    logic [1:0]   b_wait;
    logic [255:0] b_data;
    logic [1:0]   mac_bank_finish;
    logic         mac_issue;
    logic         mac_bank;
    logic [2:0]   mac_issue_acc;
    logic [7:0]   mac_address;
    logic [7:0]   request_read;
    logic [7:0]   request_write;
    logic [7:0]   request_half;
    logic [2:0]   request_acc;
    logic         request_column;
    logic [3:0]   request_index;
    logic         request_zero;
    logic [127:0] request_data;
    logic         group_valid;
    logic         group_first;
    logic [11:0]  group_channel;
    logic [8:0]   group_side;
    logic [2:0]   group_low_tile;
    logic [2:0]   group_high_tile;
    logic         slot_data_enable;
    logic         run_data_enable;
    logic         run_from_slot;
    logic         data_upper;
    logic         result_sent;
    logic         completion_valid;
    logic [5:0]   completion_tag;

    cmd_seq #(
        .ACC_ENTRIES (ACC_ENTRIES)
    ) u_cmd_seq (
        .clk              (clk),
        .rst_n            (sync_rst_n),
        .scan_en          (scan_en),
        .head_valid       (head_valid),
        .head_cmd         (head_cmd),
        .head_data        (head_data),
        .head_pop         (head_pop),
        .a_ready          (a_ready),
        .a_busy           (a_busy),
        .a_done           (a_done),
        .b_ready          (b_ready),
        .b_busy           (b_busy),
        .b_done           (b_done),
        .a_load           (a_load),
        .a_bank           (a_bank),
        .a_base           (a_base),
        .a_wait           (a_wait),
        .a_data           (a_data),
        .b_load           (b_load),
        .b_bank           (b_bank),
        .b_base           (b_base),
        .b_wait           (b_wait),
        .b_data           (b_data),
        .mac_bank_finish  (mac_bank_finish),
        .mac_issue        (mac_issue),
        .mac_bank         (mac_bank),
        .mac_acc          (mac_issue_acc),
        .mac_address      (mac_address),
        .request_read     (request_read),
        .request_write    (request_write),
        .request_half     (request_half),
        .request_acc      (request_acc),
        .request_column   (request_column),
        .request_index    (request_index),
        .request_zero     (request_zero),
        .request_data     (request_data),
        .group_valid      (group_valid),
        .group_first      (group_first),
        .group_channel    (group_channel),
        .group_side       (group_side),
        .group_low_tile   (group_low_tile),
        .group_high_tile  (group_high_tile),
        .slot_data_enable (slot_data_enable),
        .run_data_enable  (run_data_enable),
        .run_from_slot    (run_from_slot),
        .data_upper       (data_upper),
        .result_sent      (result_sent),
        .completion_valid (completion_valid),
        .completion_tag   (completion_tag)
    );

    // ========================================================================
    // Operand path
    // ========================================================================

    logic [1:0][127:0] a_read_data;
    logic [1:0][63:0]  b_read_data;
    logic [7:0]        mac_valid;
    logic [7:0][2:0]   mac_acc;
    logic [7:0][15:0]  mac_a;
    logic [7:0][63:0]  mac_b;

    stage_mem u_stage_mem (
        .clk             (clk),
        .rst_n           (sync_rst_n),
        .scan_en         (scan_en),
        .mac_bank_finish (mac_bank_finish),
        .a_load          (a_load),
        .a_bank          (a_bank),
        .a_base          (a_base),
        .a_wait          (a_wait),
        .a_data          (a_data),
        .a_ready         (a_ready),
        .a_busy          (a_busy),
        .a_done          (a_done),
        .b_load          (b_load),
        .b_bank          (b_bank),
        .b_base          (b_base),
        .b_wait          (b_wait),
        .b_data          (b_data),
        .b_ready         (b_ready),
        .b_busy          (b_busy),
        .b_done          (b_done),
        .read_valid      (mac_issue),
        .read_bank       (mac_bank),
        .read_address    (mac_address),
        .a_read_data     (a_read_data),
        .b_read_data     (b_read_data)
    );

    feeder u_feeder (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .scan_en     (scan_en),
        .issue_valid (mac_issue),
        .issue_bank  (mac_bank),
        .issue_acc   (mac_issue_acc),
        .a_read_data (a_read_data),
        .b_read_data (b_read_data),
        .mac_valid   (mac_valid),
        .mac_acc     (mac_acc),
        .mac_a       (mac_a),
        .mac_b       (mac_b)
    );

    // ========================================================================
    // Readout path
    // ========================================================================

    logic [7:0]        sr_valid;
    logic [2:0]        sr_acc;
    logic              sr_column;
    logic [3:0]        sr_index;
    logic [7:0]        sr_half;
    logic [7:0]        sw_valid;
    logic [2:0]        sw_acc;
    logic              sw_column;
    logic [3:0]        sw_index;
    logic [7:0]        sw_half;
    logic              sw_zero;
    logic [127:0]      sw_data;
    logic [7:0][127:0] sr_data;
    logic              scale_valid;
    logic              scale_first;
    logic [127:0]      scale_value;
    logic [11:0]       scale_channel;
    logic [8:0]        scale_side;
    logic [1:0]        east_low_select;
    logic [1:0]        east_high_select;
    logic [63:0]       east_low_half;
    logic [63:0]       east_high_half;
    logic              spine_enable;
    logic              spine_data_enable;

    // Each side orders its four tiles by index bits 2 and 0, which select
    // among them.
    gather_east u_gather_east (
        .sr_data     ({sr_data[7], sr_data[6], sr_data[3], sr_data[2]}),
        .low_select  (east_low_select),
        .high_select (east_high_select),
        .low_half    (east_low_half),
        .high_half   (east_high_half)
    );

    slice_gather u_slice_gather (
        .clk               (clk),
        .rst_n             (sync_rst_n),
        .scan_en           (scan_en),
        .request_read      (request_read),
        .request_write     (request_write),
        .request_half      (request_half),
        .request_acc       (request_acc),
        .request_column    (request_column),
        .request_index     (request_index),
        .request_zero      (request_zero),
        .request_data      (request_data),
        .group_valid       (group_valid),
        .group_first       (group_first),
        .group_channel     (group_channel),
        .group_side        (group_side),
        .group_low_tile    (group_low_tile),
        .group_high_tile   (group_high_tile),
        .sr_valid          (sr_valid),
        .sr_acc            (sr_acc),
        .sr_column         (sr_column),
        .sr_index          (sr_index),
        .sr_half           (sr_half),
        .sw_valid          (sw_valid),
        .sw_acc            (sw_acc),
        .sw_column         (sw_column),
        .sw_index          (sw_index),
        .sw_half           (sw_half),
        .sw_zero           (sw_zero),
        .sw_data           (sw_data),
        .spine_enable      (spine_enable),
        .spine_data_enable (spine_data_enable),
        .west_data         ({sr_data[5], sr_data[4], sr_data[1], sr_data[0]}),
        .east_low_select   (east_low_select),
        .east_high_select  (east_high_select),
        .east_low_half     (east_low_half),
        .east_high_half    (east_high_half),
        .scale_valid       (scale_valid),
        .scale_first       (scale_first),
        .scale_value       (scale_value),
        .scale_channel     (scale_channel),
        .scale_side        (scale_side)
    );

    // The east tiles take their slice request and write data from a copy of
    // the slice write state east of the macro cluster. It loads from the
    // queue head, which already crosses the cluster for the load lanes, so
    // the write data does not cross it a second time.
    logic [2:0]   east_sr_acc;
    logic         east_sr_column;
    logic [3:0]   east_sr_index;
    logic [3:0]   east_sr_half;
    logic [2:0]   east_sw_acc;
    logic         east_sw_column;
    logic [3:0]   east_sw_index;
    logic [3:0]   east_sw_half;
    logic         east_sw_zero;
    logic [127:0] east_sw_data;

    slice_write_east u_slice_write_east (
        .clk               (clk),
        .scan_en           (scan_en),
        .head_data         (head_data),
        .slot_data_enable  (slot_data_enable),
        .run_data_enable   (run_data_enable),
        .run_from_slot     (run_from_slot),
        .data_upper        (data_upper),
        .request_acc       (request_acc),
        .request_column    (request_column),
        .request_index     (request_index),
        .request_half      ({request_half[7], request_half[6], request_half[3], request_half[2]}),
        .request_zero      (request_zero),
        .spine_enable      (spine_enable),
        .spine_data_enable (spine_data_enable),
        .sr_acc            (east_sr_acc),
        .sr_column         (east_sr_column),
        .sr_index          (east_sr_index),
        .sr_half           (east_sr_half),
        .sw_acc            (east_sw_acc),
        .sw_column         (east_sw_column),
        .sw_index          (east_sw_index),
        .sw_half           (east_sw_half),
        .sw_zero           (east_sw_zero),
        .sw_data           (east_sw_data)
    );

    logic         shadow_pending;
    logic [231:0] shadow_table;
    logic [7:0]   shadow_relu;
    logic         shadow_take;
    logic         scaled_valid;
    logic [31:0]  scaled_value;
    logic [8:0]   scaled_side;

    scaler #(
        .SIDE_BITS (9)
    ) u_scaler (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .in_valid       (scale_valid),
        .in_first       (scale_first),
        .in_value       (scale_value),
        .in_channel     (scale_channel),
        .in_side        (scale_side),
        .shadow_pending (shadow_pending),
        .shadow_table   (shadow_table),
        .shadow_relu    (shadow_relu),
        .shadow_take    (shadow_take),
        .out_valid      (scaled_valid),
        .out_value      (scaled_value),
        .out_side       (scaled_side)
    );

    logic         result_valid;
    logic [127:0] result_data;
    logic [5:0]   result_tag;

    packer u_packer (
        .clk          (clk),
        .scan_en      (scan_en),
        .in_valid     (scaled_valid),
        .in_value     (scaled_value),
        .in_side      (scaled_side),
        .result_valid (result_valid),
        .result_data  (result_data),
        .result_tag   (result_tag)
    );

    link_tx u_link_tx (
        .clk              (clk),
        .rst_n            (sync_rst_n),
        .scan_en          (scan_en),
        .result_valid     (result_valid),
        .result_data      (result_data),
        .result_tag       (result_tag),
        .completion_valid (completion_valid),
        .completion_tag   (completion_tag),
        .sent             (result_sent),
        .link_out_valid   (link_out_valid),
        .link_out_data    (link_out_data),
        .link_out_tag     (link_out_tag),
        .link_out_credit  (link_out_credit)
    );

    // ========================================================================
    // Register ring
    // ========================================================================

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_sync_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .shadow_pending (shadow_pending),
        .shadow_table   (shadow_table),
        .shadow_relu    (shadow_relu),
        .shadow_take    (shadow_take)
    );

    // ========================================================================
    // Tiles
    // ========================================================================

    // Tiles 0 to 6 each join two top chains, and tile 7 puts its four chains
    // in series on chain 14. Chain 15 is left for the ring-domain flops, which
    // are stitched in layout.
    logic [7:0][3:0] tile_scan_out;

    mxu_tile u_tile_0 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[0][2], scan_in[1], tile_scan_out[0][0], scan_in[0]}),
        .scan_out      (tile_scan_out[0]),
        .mac_valid     (mac_valid[0]),
        .mac_acc       (mac_acc[0]),
        .mac_a         (mac_a[0]),
        .mac_b         (mac_b[0]),
        .sw_valid      (sw_valid[0]),
        .sw_acc        (sw_acc),
        .sw_column     (sw_column),
        .sw_index      (sw_index),
        .sw_half       (sw_half[0]),
        .sw_zero       (sw_zero),
        .sw_data       (sw_data),
        .sr_valid      (sr_valid[0]),
        .sr_acc        (sr_acc),
        .sr_column     (sr_column),
        .sr_index      (sr_index),
        .sr_half       (sr_half[0]),
        .sr_data_valid (),
        .sr_data       (sr_data[0])
    );

    mxu_tile u_tile_1 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[1][2], scan_in[3], tile_scan_out[1][0], scan_in[2]}),
        .scan_out      (tile_scan_out[1]),
        .mac_valid     (mac_valid[1]),
        .mac_acc       (mac_acc[1]),
        .mac_a         (mac_a[1]),
        .mac_b         (mac_b[1]),
        .sw_valid      (sw_valid[1]),
        .sw_acc        (sw_acc),
        .sw_column     (sw_column),
        .sw_index      (sw_index),
        .sw_half       (sw_half[1]),
        .sw_zero       (sw_zero),
        .sw_data       (sw_data),
        .sr_valid      (sr_valid[1]),
        .sr_acc        (sr_acc),
        .sr_column     (sr_column),
        .sr_index      (sr_index),
        .sr_half       (sr_half[1]),
        .sr_data_valid (),
        .sr_data       (sr_data[1])
    );

    mxu_tile u_tile_2 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[2][2], scan_in[5], tile_scan_out[2][0], scan_in[4]}),
        .scan_out      (tile_scan_out[2]),
        .mac_valid     (mac_valid[2]),
        .mac_acc       (mac_acc[2]),
        .mac_a         (mac_a[2]),
        .mac_b         (mac_b[2]),
        .sw_valid      (sw_valid[2]),
        .sw_acc        (east_sw_acc),
        .sw_column     (east_sw_column),
        .sw_index      (east_sw_index),
        .sw_half       (east_sw_half[0]),
        .sw_zero       (east_sw_zero),
        .sw_data       (east_sw_data),
        .sr_valid      (sr_valid[2]),
        .sr_acc        (east_sr_acc),
        .sr_column     (east_sr_column),
        .sr_index      (east_sr_index),
        .sr_half       (east_sr_half[0]),
        .sr_data_valid (),
        .sr_data       (sr_data[2])
    );

    mxu_tile u_tile_3 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[3][2], scan_in[7], tile_scan_out[3][0], scan_in[6]}),
        .scan_out      (tile_scan_out[3]),
        .mac_valid     (mac_valid[3]),
        .mac_acc       (mac_acc[3]),
        .mac_a         (mac_a[3]),
        .mac_b         (mac_b[3]),
        .sw_valid      (sw_valid[3]),
        .sw_acc        (east_sw_acc),
        .sw_column     (east_sw_column),
        .sw_index      (east_sw_index),
        .sw_half       (east_sw_half[1]),
        .sw_zero       (east_sw_zero),
        .sw_data       (east_sw_data),
        .sr_valid      (sr_valid[3]),
        .sr_acc        (east_sr_acc),
        .sr_column     (east_sr_column),
        .sr_index      (east_sr_index),
        .sr_half       (east_sr_half[1]),
        .sr_data_valid (),
        .sr_data       (sr_data[3])
    );

    mxu_tile u_tile_4 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[4][2], scan_in[9], tile_scan_out[4][0], scan_in[8]}),
        .scan_out      (tile_scan_out[4]),
        .mac_valid     (mac_valid[4]),
        .mac_acc       (mac_acc[4]),
        .mac_a         (mac_a[4]),
        .mac_b         (mac_b[4]),
        .sw_valid      (sw_valid[4]),
        .sw_acc        (sw_acc),
        .sw_column     (sw_column),
        .sw_index      (sw_index),
        .sw_half       (sw_half[4]),
        .sw_zero       (sw_zero),
        .sw_data       (sw_data),
        .sr_valid      (sr_valid[4]),
        .sr_acc        (sr_acc),
        .sr_column     (sr_column),
        .sr_index      (sr_index),
        .sr_half       (sr_half[4]),
        .sr_data_valid (),
        .sr_data       (sr_data[4])
    );

    mxu_tile u_tile_5 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[5][2], scan_in[11], tile_scan_out[5][0], scan_in[10]}),
        .scan_out      (tile_scan_out[5]),
        .mac_valid     (mac_valid[5]),
        .mac_acc       (mac_acc[5]),
        .mac_a         (mac_a[5]),
        .mac_b         (mac_b[5]),
        .sw_valid      (sw_valid[5]),
        .sw_acc        (sw_acc),
        .sw_column     (sw_column),
        .sw_index      (sw_index),
        .sw_half       (sw_half[5]),
        .sw_zero       (sw_zero),
        .sw_data       (sw_data),
        .sr_valid      (sr_valid[5]),
        .sr_acc        (sr_acc),
        .sr_column     (sr_column),
        .sr_index      (sr_index),
        .sr_half       (sr_half[5]),
        .sr_data_valid (),
        .sr_data       (sr_data[5])
    );

    mxu_tile u_tile_6 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[6][2], scan_in[13], tile_scan_out[6][0], scan_in[12]}),
        .scan_out      (tile_scan_out[6]),
        .mac_valid     (mac_valid[6]),
        .mac_acc       (mac_acc[6]),
        .mac_a         (mac_a[6]),
        .mac_b         (mac_b[6]),
        .sw_valid      (sw_valid[6]),
        .sw_acc        (east_sw_acc),
        .sw_column     (east_sw_column),
        .sw_index      (east_sw_index),
        .sw_half       (east_sw_half[2]),
        .sw_zero       (east_sw_zero),
        .sw_data       (east_sw_data),
        .sr_valid      (sr_valid[6]),
        .sr_acc        (east_sr_acc),
        .sr_column     (east_sr_column),
        .sr_index      (east_sr_index),
        .sr_half       (east_sr_half[2]),
        .sr_data_valid (),
        .sr_data       (sr_data[6])
    );

    mxu_tile u_tile_7 (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_in       ({tile_scan_out[7][2:0], scan_in[14]}),
        .scan_out      (tile_scan_out[7]),
        .mac_valid     (mac_valid[7]),
        .mac_acc       (mac_acc[7]),
        .mac_a         (mac_a[7]),
        .mac_b         (mac_b[7]),
        .sw_valid      (sw_valid[7]),
        .sw_acc        (east_sw_acc),
        .sw_column     (east_sw_column),
        .sw_index      (east_sw_index),
        .sw_half       (east_sw_half[3]),
        .sw_zero       (east_sw_zero),
        .sw_data       (east_sw_data),
        .sr_valid      (sr_valid[7]),
        .sr_acc        (east_sr_acc),
        .sr_column     (east_sr_column),
        .sr_index      (east_sr_index),
        .sr_half       (east_sr_half[3]),
        .sr_data_valid (),
        .sr_data       (sr_data[7])
    );

    assign scan_out[0]   = tile_scan_out[0][1];
    assign scan_out[1]   = tile_scan_out[0][3];
    assign scan_out[2]   = tile_scan_out[1][1];
    assign scan_out[3]   = tile_scan_out[1][3];
    assign scan_out[4]   = tile_scan_out[2][1];
    assign scan_out[5]   = tile_scan_out[2][3];
    assign scan_out[6]   = tile_scan_out[3][1];
    assign scan_out[7]   = tile_scan_out[3][3];
    assign scan_out[8]   = tile_scan_out[4][1];
    assign scan_out[9]   = tile_scan_out[4][3];
    assign scan_out[10]  = tile_scan_out[5][1];
    assign scan_out[11]  = tile_scan_out[5][3];
    assign scan_out[12]  = tile_scan_out[6][1];
    assign scan_out[13]  = tile_scan_out[6][3];
    assign scan_out[14]  = tile_scan_out[7][3];
    assign scan_out[15]  = 1'b0;

endmodule
