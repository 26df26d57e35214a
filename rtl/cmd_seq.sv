// ============================================================================
// cmd_seq.sv
// Command decode, dispatch and scoreboard
// ============================================================================

module cmd_seq #(
    parameter int ACC_ENTRIES = 96
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Input queue head
    input  logic         head_valid,
    input  logic [31:0]  head_cmd,
    input  logic [255:0] head_data,
    output logic         head_pop,

    // Staging memory holding registers
    input  logic [1:0]   a_ready,
    input  logic [1:0]   a_busy,
    input  logic [1:0]   a_done,
    input  logic [1:0]   b_ready,
    input  logic [1:0]   b_busy,
    input  logic [1:0]   b_done,
    output logic         a_load,
    output logic         a_bank,
    output logic [7:1]   a_base,
    output logic [1:0]   a_wait,
    output logic [255:0] a_data,
    output logic         b_load,
    output logic         b_bank,
    output logic [7:2]   b_base,
    output logic [1:0]   b_wait,
    output logic [255:0] b_data,

    // MAC issue
    output logic [1:0]   mac_bank_finish,
    output logic         mac_issue,
    output logic         mac_bank,
    output logic [2:0]   mac_acc,
    output logic [7:0]   mac_address,

    // Slice request
    output logic [7:0]   request_read,
    output logic [7:0]   request_write,
    output logic [7:0]   request_half,
    output logic [2:0]   request_acc,
    output logic         request_column,
    output logic [3:0]   request_index,
    output logic         request_zero,
    output logic [127:0] request_data,
    output logic         group_valid,
    output logic         group_first,
    output logic [11:0]  group_channel,
    output logic [8:0]   group_side,
    output logic [2:0]   group_low_tile,
    output logic [2:0]   group_high_tile,

    // Slice row data loads, for the east copy
    output logic         slot_data_enable,
    output logic         run_data_enable,
    output logic         run_from_slot,
    output logic         data_upper,

    // Results
    input  logic         result_sent,
    output logic         completion_valid,
    output logic [5:0]   completion_tag
);

    localparam int AccTiles = ACC_ENTRIES / 16;
    localparam int Outputs  = 4;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    localparam logic [3:0] OpLoadA      = 4'd1;
    localparam logic [3:0] OpLoadB      = 4'd2;
    localparam logic [3:0] OpMac        = 4'd3;
    localparam logic [3:0] OpSliceRead  = 4'd4;
    localparam logic [3:0] OpSliceWrite = 4'd5;

    logic [3:0] opcode;
    logic [5:0] tag;
    logic       flag;
    logic       bank_or_column;
    logic [2:0] acc;
    logic [7:0] count;
    logic [7:0] address;
    logic [3:0] first_slice;
    logic [3:0] slice_count;
    logic [4:0] last_slice;
    logic       acc_legal;
    logic       range_legal;
    logic       is_load_a;
    logic       is_load_b;
    logic       is_mac;
    logic       is_slice;
    logic       is_read;
    logic       is_write;
    logic       write_legal;

    assign opcode         = head_cmd[31:28];
    assign tag            = head_cmd[27:22];
    assign flag           = head_cmd[21];
    assign bank_or_column = head_cmd[20];
    assign acc            = head_cmd[19:17];
    assign count          = head_cmd[15:8];
    assign address        = head_cmd[7:0];
    assign slice_count    = head_cmd[11:8];
    assign first_slice    = head_cmd[3:0];
    assign last_slice     = {1'b0, first_slice} + {1'b0, slice_count};

    assign acc_legal   = {1'b0, acc} < 4'(AccTiles);
    assign range_legal = bank_or_column ? last_slice <= 5'd7 : last_slice <= 5'd15;

    assign is_load_a = opcode == OpLoadA;
    assign is_load_b = opcode == OpLoadB;
    assign is_mac    = opcode == OpMac && acc_legal;
    assign is_read   = opcode == OpSliceRead;
    assign is_write  = opcode == OpSliceWrite;

    // A data write takes exactly one row. A zero write takes a range.
    assign write_legal = flag ? range_legal : !bank_or_column && slice_count == 4'd0;
    assign is_slice    = acc_legal && ((is_read && range_legal) || (is_write && write_legal));

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    // Anything that is not a legal load, MAC or slice command, NOP included,
    // leaves the queue at once and only returns its credit.
    logic load_a_accept;
    logic load_b_accept;
    logic mac_accept;
    logic slice_accept;
    logic dispatch_load_a;
    logic dispatch_load_b;
    logic dispatch_mac;
    logic dispatch_slice;
    logic discard;

    assign discard         = !is_load_a && !is_load_b && !is_mac && !is_slice;
    assign dispatch_load_a = head_valid && is_load_a && load_a_accept;
    assign dispatch_load_b = head_valid && is_load_b && load_b_accept;
    assign dispatch_mac    = head_valid && is_mac && mac_accept;
    assign dispatch_slice  = head_valid && is_slice && slice_accept;
    assign head_pop        = (head_valid && discard)
                             || dispatch_load_a
                             || dispatch_load_b
                             || dispatch_mac
                             || dispatch_slice;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    // Each new command takes the count of earlier commands that it must wait
    // for, as they stand after this cycle, and counts them down as they finish.
    logic       mac_finish;
    logic [1:0] mac_next_valid;
    logic [1:0] mac_next_bank;
    logic [2:0] mac_next_acc [2];
    logic [7:0] mac_recent_acc;
    logic       slice_finish;
    logic [1:0] slice_next_valid;
    logic [2:0] slice_next_acc [2];
    logic [1:0] a_pending [2];
    logic [1:0] b_pending [2];
    logic [1:0] load_wait_macs;
    logic [2:0] mac_wait_loads;
    logic [1:0] mac_wait_slices;
    logic [1:0] slice_wait_macs;
    logic [1:0] loads_done [2];

    always_comb begin
        load_wait_macs = 2'd0;
        for (int e = 0; e < 2; e++) begin
            if (mac_next_valid[e] && mac_next_bank[e] == bank_or_column) begin
                load_wait_macs = load_wait_macs + 2'd1;
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            loads_done[bank] = {1'b0, a_done[bank]} + {1'b0, b_done[bank]};
        end
        mac_wait_loads = {1'b0, a_pending[bank_or_column]}
                         + {1'b0, b_pending[bank_or_column]}
                         + {2'd0, a_busy[bank_or_column]}
                         + {2'd0, b_busy[bank_or_column]};
        for (int e = 0; e < 2; e++) begin
            mac_wait_slices[e] = slice_next_valid[e] && slice_next_acc[e] == acc;
            slice_wait_macs[e] = mac_next_valid[e] && mac_next_acc[e] == acc;
        end
    end

    // ------------------------------------------------------------------------
    // Output entry reservation
    // ------------------------------------------------------------------------

    logic [2:0] outputs_used;
    logic       slice_reserve;
    logic       mac_reserve;
    logic       slice_reserve_ok;
    logic       mac_reserve_ok;

    assign slice_reserve_ok = outputs_used < 3'(Outputs);
    assign mac_reserve_ok   = outputs_used + {2'd0, slice_reserve} < 3'(Outputs);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outputs_used <= 3'd0;
        end else begin
            outputs_used <= outputs_used
                            + {2'd0, slice_reserve}
                            + {2'd0, mac_reserve}
                            - {2'd0, result_sent};
        end
    end

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    load_engine u_load (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .dispatch_a         (dispatch_load_a),
        .dispatch_b         (dispatch_load_b),
        .dispatch_bank      (bank_or_column),
        .dispatch_address   (address[7:1]),
        .dispatch_data      (head_data),
        .dispatch_wait_macs (load_wait_macs),
        .accept_a           (load_a_accept),
        .accept_b           (load_b_accept),
        .mac_bank_finish    (mac_bank_finish),
        .a_ready            (a_ready),
        .b_ready            (b_ready),
        .a_load             (a_load),
        .a_bank             (a_bank),
        .a_base             (a_base),
        .a_wait             (a_wait),
        .a_data             (a_data),
        .b_load             (b_load),
        .b_bank             (b_bank),
        .b_base             (b_base),
        .b_wait             (b_wait),
        .b_data             (b_data),
        .a_pending          (a_pending),
        .b_pending          (b_pending)
    );

    mac_engine u_mac (
        .clk                  (clk),
        .rst_n                (rst_n),
        .dispatch             (dispatch_mac),
        .dispatch_bank        (bank_or_column),
        .dispatch_acc         (acc),
        .dispatch_address     (address),
        .dispatch_count       (count),
        .dispatch_flag        (flag),
        .dispatch_tag         (tag),
        .dispatch_wait_loads  (mac_wait_loads),
        .dispatch_wait_slices (mac_wait_slices),
        .accept               (mac_accept),
        .loads_done_0         (loads_done[0]),
        .loads_done_1         (loads_done[1]),
        .slice_finish         (slice_finish),
        .reserve_ok           (mac_reserve_ok),
        .reserve              (mac_reserve),
        .finish               (mac_finish),
        .bank_finish          (mac_bank_finish),
        .next_valid           (mac_next_valid),
        .next_bank            (mac_next_bank),
        .next_acc             (mac_next_acc),
        .recent_acc           (mac_recent_acc),
        .issue                (mac_issue),
        .issue_bank           (mac_bank),
        .issue_acc            (mac_acc),
        .issue_address        (mac_address),
        .completion_valid     (completion_valid),
        .completion_tag       (completion_tag)
    );

    slice_engine u_slice (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .dispatch           (dispatch_slice),
        .dispatch_read      (is_read),
        .dispatch_flag      (flag),
        .dispatch_column    (bank_or_column),
        .dispatch_acc       (acc),
        .dispatch_index     (first_slice),
        .dispatch_count     (slice_count),
        .dispatch_tag       (tag),
        .dispatch_data      (head_data),
        .dispatch_wait_macs (slice_wait_macs),
        .accept             (slice_accept),
        .mac_finish         (mac_finish),
        .mac_recent_acc     (mac_recent_acc),
        .reserve_ok         (slice_reserve_ok),
        .reserve            (slice_reserve),
        .finish             (slice_finish),
        .next_valid         (slice_next_valid),
        .next_acc           (slice_next_acc),
        .request_read       (request_read),
        .request_write      (request_write),
        .request_half       (request_half),
        .request_acc        (request_acc),
        .request_column     (request_column),
        .request_index      (request_index),
        .request_zero       (request_zero),
        .request_data       (request_data),
        .slot_data_enable   (slot_data_enable),
        .run_data_enable    (run_data_enable),
        .run_from_slot      (run_from_slot),
        .data_upper         (data_upper),
        .group_valid        (group_valid),
        .group_first        (group_first),
        .group_channel      (group_channel),
        .group_side         (group_side),
        .group_low_tile     (group_low_tile),
        .group_high_tile    (group_high_tile)
    );

endmodule
