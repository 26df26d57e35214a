// ============================================================================
// slice_engine.sv
// Slice read and write engine with its pending slot
// ============================================================================

module slice_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Dispatch from the queue head
    input  logic         dispatch,
    input  logic         dispatch_read,
    input  logic         dispatch_flag,
    input  logic         dispatch_column,
    input  logic [2:0]   dispatch_acc,
    input  logic [3:0]   dispatch_index,
    input  logic [3:0]   dispatch_count,
    input  logic [5:0]   dispatch_tag,
    input  logic [255:0] dispatch_data,
    input  logic [1:0]   dispatch_wait_macs,
    output logic         accept,

    // MAC engine events and recent issues
    input  logic         mac_finish,
    input  logic [7:0]   mac_recent_acc,

    // Output entry reservation for each result
    input  logic         reserve_ok,
    output logic         reserve,

    // Status after this cycle, for the MAC engine
    output logic         finish,
    output logic [1:0]   next_valid,
    output logic [2:0]   next_acc [2],

    // Request to the tiles
    output logic [7:0]   request_read,
    output logic [7:0]   request_write,
    output logic [7:0]   request_half,
    output logic [2:0]   request_acc,
    output logic         request_column,
    output logic [3:0]   request_index,
    output logic         request_zero,
    output logic [127:0] request_data,

    // Row data loads, for the east copy
    output logic         slot_data_enable,
    output logic         run_data_enable,
    output logic         run_from_slot,
    output logic         data_upper,

    // Readout group of the request
    output logic         group_valid,
    output logic         group_first,
    output logic [11:0]  group_channel,
    output logic [8:0]   group_side,
    output logic [2:0]   group_low_tile,
    output logic [2:0]   group_high_tile
);

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------

    logic         run_valid;
    logic         run_started;
    logic         run_read;
    logic         run_flag;
    logic         run_column;
    logic [2:0]   run_acc;
    logic [3:0]   run_index;
    logic [3:0]   run_remaining;
    logic [1:0]   run_step;
    logic         run_odd_row;
    logic [5:0]   run_tag;
    logic [1:0]   run_wait_macs;
    logic [255:0] run_data;

    logic         slot_valid;
    logic         slot_read;
    logic         slot_flag;
    logic         slot_column;
    logic [2:0]   slot_acc;
    logic [3:0]   slot_index;
    logic [3:0]   slot_count;
    logic [5:0]   slot_tag;
    logic [1:0]   slot_wait_macs;
    logic [255:0] slot_data;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [1:0] position;
    logic       result_end;
    logic       slice_end;
    logic       hazard_free;
    logic       issue;

    assign position    = run_column ? run_step : {run_odd_row, run_step[0]};
    assign slice_end   = run_column ? run_step == 2'd3 : run_step[0];
    assign result_end  = run_column ? run_step == 2'd3
                                    : run_step[0] && (run_odd_row || run_remaining == 4'd0);
    assign hazard_free = run_wait_macs == 2'd0 && !mac_recent_acc[run_acc];

    assign reserve = run_valid && run_read && position == 2'd0
                     && (run_started || hazard_free) && reserve_ok;
    assign issue   = run_valid && (run_started || hazard_free)
                     && (!run_read || position != 2'd0 || reserve_ok);
    assign finish  = issue && slice_end && run_remaining == 4'd0;

    // ------------------------------------------------------------------------
    // Entry movement
    // ------------------------------------------------------------------------

    logic       run_free;
    logic       to_run;
    logic       to_slot;
    logic [1:0] run_macs_left;
    logic [1:0] slot_macs_left;

    assign run_free       = !run_valid || finish;
    assign accept         = !slot_valid || run_free;
    assign to_run         = dispatch && run_free && !slot_valid;
    assign to_slot        = dispatch && !to_run;
    assign run_macs_left  = mac_finish ? {1'b0, run_wait_macs[1]} : run_wait_macs;
    assign slot_macs_left = mac_finish ? {1'b0, slot_wait_macs[1]} : slot_wait_macs;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_valid     <= 1'b0;
            run_started   <= 1'b0;
            run_step      <= 2'd0;
            run_odd_row   <= 1'b0;
            run_wait_macs <= 2'd0;
            slot_valid    <= 1'b0;
        end else begin
            if (run_free && slot_valid) begin
                run_valid     <= 1'b1;
                run_started   <= 1'b0;
                run_step      <= 2'd0;
                run_odd_row   <= 1'b0;
                run_wait_macs <= slot_macs_left;
            end else if (to_run) begin
                run_valid     <= 1'b1;
                run_started   <= 1'b0;
                run_step      <= 2'd0;
                run_odd_row   <= 1'b0;
                run_wait_macs <= dispatch_wait_macs;
            end else begin
                run_valid     <= run_valid && !finish;
                run_started   <= run_started || issue;
                run_wait_macs <= run_macs_left;
                if (issue) begin
                    run_step <= slice_end ? 2'd0 : run_step + 2'd1;
                    if (slice_end && !run_column) begin
                        run_odd_row <= !run_odd_row;
                    end
                end
            end

            if (to_slot) begin
                slot_valid     <= 1'b1;
                slot_wait_macs <= dispatch_wait_macs;
            end else begin
                slot_valid     <= slot_valid && !run_free;
                slot_wait_macs <= slot_macs_left;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (run_free && slot_valid) begin
            run_read      <= slot_read;
            run_flag      <= slot_flag;
            run_column    <= slot_column;
            run_acc       <= slot_acc;
            run_index     <= slot_index;
            run_remaining <= slot_count;
            run_tag       <= slot_tag;
        end else if (to_run) begin
            run_read      <= dispatch_read;
            run_flag      <= dispatch_flag;
            run_column    <= dispatch_column;
            run_acc       <= dispatch_acc;
            run_index     <= dispatch_index;
            run_remaining <= dispatch_count;
            run_tag       <= dispatch_tag;
        end else if (issue && slice_end) begin
            run_index     <= run_index + 4'd1;
            run_remaining <= run_remaining - 4'd1;
        end

        if (to_slot) begin
            slot_read   <= dispatch_read;
            slot_flag   <= dispatch_flag;
            slot_column <= dispatch_column;
            slot_acc    <= dispatch_acc;
            slot_index  <= dispatch_index;
            slot_count  <= dispatch_count;
            slot_tag    <= dispatch_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Data of a row write
    // ------------------------------------------------------------------------

    logic run_data_clk;
    logic slot_data_clk;
    logic data_write;

    assign data_write       = !dispatch_read && !dispatch_flag;
    assign run_from_slot    = slot_valid && run_free;
    assign run_data_enable  = (run_from_slot && !slot_read && !slot_flag)
                              || (to_run && data_write);
    assign slot_data_enable = to_slot && data_write;
    assign data_upper       = run_step[0];

    mxu_clock_gate u_run_data_gate (
        .clk       (clk),
        .enable    (run_data_enable),
        .scan_en   (scan_en),
        .gated_clk (run_data_clk)
    );

    mxu_clock_gate u_slot_data_gate (
        .clk       (clk),
        .enable    (slot_data_enable),
        .scan_en   (scan_en),
        .gated_clk (slot_data_clk)
    );

    always_ff @(posedge run_data_clk) begin
        run_data <= run_from_slot ? slot_data : dispatch_data;
    end

    always_ff @(posedge slot_data_clk) begin
        slot_data <= dispatch_data;
    end

    // ------------------------------------------------------------------------
    // Status after this cycle
    // ------------------------------------------------------------------------

    always_comb begin
        if (finish) begin
            next_valid  = {1'b0, slot_valid};
            next_acc[0] = slot_acc;
        end else begin
            next_valid  = {slot_valid, run_valid};
            next_acc[0] = run_acc;
        end
        next_acc[1] = slot_acc;
    end

    // ------------------------------------------------------------------------
    // Request fields
    // ------------------------------------------------------------------------

    // A row comes from one tile in two halves. A column comes from two tiles a
    // cycle, the even one on the low half and the odd one on the high half.
    logic [7:0] tiles;

    always_comb begin
        if (run_column) begin
            tiles        = 8'b0000_0011 << {run_step, 1'b0};
            request_half = 8'b1010_1010;
        end else begin
            tiles        = 8'b0000_0001 << run_index[3:1];
            request_half = {8{run_step[0]}};
        end
    end

    assign request_read   = issue && run_read ? tiles : 8'd0;
    assign request_write  = issue && (!run_read || run_flag) ? tiles : 8'd0;
    assign request_acc    = run_acc;
    assign request_column = run_column;
    assign request_index  = run_column ? {1'b0, run_index[2:0]} : run_index;
    assign request_zero   = run_read || run_flag;
    assign request_data   = run_step[0] ? run_data[255:128] : run_data[127:0];

    // ------------------------------------------------------------------------
    // Readout group
    // ------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (run_column) begin
                group_channel[3*lane +: 3] = run_index[2:0];
            end else begin
                group_channel[3*lane +: 3] = {run_step[0], 2'(lane)};
            end
        end
    end

    assign group_valid     = issue && run_read;
    assign group_first     = !run_started;
    assign group_side      = {run_tag, result_end, position};
    assign group_low_tile  = run_column ? {run_step, 1'b0} : run_index[3:1];
    assign group_high_tile = run_column ? {run_step, 1'b1} : run_index[3:1];

endmodule
