// ============================================================================
// mac_engine.sv
// MAC command engine with its pending slot
// ============================================================================

module mac_engine (
    input  logic       clk,
    input  logic       rst_n,

    // Dispatch from the queue head
    input  logic       dispatch,
    input  logic       dispatch_bank,
    input  logic [2:0] dispatch_acc,
    input  logic [7:0] dispatch_address,
    input  logic [7:0] dispatch_count,
    input  logic       dispatch_flag,
    input  logic [5:0] dispatch_tag,
    input  logic [2:0] dispatch_wait_loads,
    input  logic [1:0] dispatch_wait_slices,
    output logic       accept,

    // Events of the other engines in this cycle
    input  logic [1:0] loads_done_0,
    input  logic [1:0] loads_done_1,
    input  logic       slice_finish,

    // Output entry reservation for a completion
    input  logic       reserve_ok,
    output logic       reserve,

    // Status after this cycle, for the other engines
    output logic       finish,
    output logic [1:0] bank_finish,
    output logic [1:0] next_valid,
    output logic [1:0] next_bank,
    output logic [2:0] next_acc [2],
    output logic [7:0] recent_acc,

    // Issue to the staging banks and the feeder
    output logic       issue,
    output logic       issue_bank,
    output logic [2:0] issue_acc,
    output logic [7:0] issue_address,

    // Completion, once the last product has been added
    output logic       completion_valid,
    output logic [5:0] completion_tag
);

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------

    // Entry 0 is the command that runs or waits to run, entry 1 the pending
    // slot behind it.
    logic       run_valid;
    logic       run_started;
    logic       run_reserved;
    logic       run_bank;
    logic [2:0] run_acc;
    logic [7:0] run_address;
    logic [7:0] run_remaining;
    logic       run_flag;
    logic [5:0] run_tag;
    logic [2:0] run_wait_loads;
    logic [1:0] run_wait_slices;

    logic       slot_valid;
    logic       slot_bank;
    logic [2:0] slot_acc;
    logic [7:0] slot_address;
    logic [7:0] slot_count;
    logic       slot_flag;
    logic [5:0] slot_tag;
    logic [2:0] slot_wait_loads;
    logic [1:0] slot_wait_slices;

    // ------------------------------------------------------------------------
    // Wait updates
    // ------------------------------------------------------------------------

    logic [2:0] run_loads_left;
    logic [2:0] slot_loads_left;
    logic [1:0] run_slices_left;
    logic [1:0] slot_slices_left;

    function automatic logic [2:0] loads_left(input logic [2:0] waiting,
                                              input logic       bank,
                                              input logic [1:0] done_0,
                                              input logic [1:0] done_1);
        logic [1:0] done;
        done = bank ? done_1 : done_0;
        return waiting > {1'b0, done} ? waiting - {1'b0, done} : 3'd0;
    endfunction

    assign run_loads_left   = loads_left(run_wait_loads, run_bank, loads_done_0, loads_done_1);
    assign slot_loads_left  = loads_left(slot_wait_loads, slot_bank, loads_done_0, loads_done_1);
    assign run_slices_left  = slice_finish ? {1'b0, run_wait_slices[1]} : run_wait_slices;
    assign slot_slices_left = slice_finish ? {1'b0, slot_wait_slices[1]} : slot_wait_slices;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // A completion takes its output entry at any time while the MAC runs, and
    // only the last product waits for it. Taking it at the start would let
    // the readout's reservations hold the MAC back at every bank hand-over.
    logic ready;
    logic last;

    assign ready   = run_wait_loads == 3'd0 && run_wait_slices == 2'd0;
    assign last    = run_remaining == 8'd0;
    assign reserve = run_valid && run_flag && !run_reserved && reserve_ok
                     && (run_started || ready);
    assign issue   = run_valid && (run_started || ready)
                     && (!last || !run_flag || run_reserved || reserve_ok);
    assign finish  = issue && last;

    assign issue_bank    = run_bank;
    assign issue_acc     = run_acc;
    assign issue_address = run_address;

    assign bank_finish[0] = finish && !run_bank;
    assign bank_finish[1] = finish && run_bank;

    // ------------------------------------------------------------------------
    // Entry movement
    // ------------------------------------------------------------------------

    logic run_free;
    logic to_run;
    logic to_slot;

    assign run_free = !run_valid || finish;
    assign accept   = !slot_valid || run_free;
    assign to_run   = dispatch && run_free && !slot_valid;
    assign to_slot  = dispatch && !to_run;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_valid       <= 1'b0;
            run_started     <= 1'b0;
            run_reserved    <= 1'b0;
            run_wait_loads  <= 3'd0;
            run_wait_slices <= 2'd0;
            slot_valid      <= 1'b0;
        end else begin
            if (run_free && slot_valid) begin
                run_valid       <= 1'b1;
                run_started     <= 1'b0;
                run_reserved    <= 1'b0;
                run_wait_loads  <= slot_loads_left;
                run_wait_slices <= slot_slices_left;
            end else if (to_run) begin
                run_valid       <= 1'b1;
                run_started     <= 1'b0;
                run_reserved    <= 1'b0;
                run_wait_loads  <= dispatch_wait_loads;
                run_wait_slices <= dispatch_wait_slices;
            end else begin
                run_valid       <= run_valid && !finish;
                run_started     <= run_started || issue;
                run_reserved    <= run_reserved || reserve;
                run_wait_loads  <= run_loads_left;
                run_wait_slices <= run_slices_left;
            end

            if (to_slot) begin
                slot_valid       <= 1'b1;
                slot_wait_loads  <= dispatch_wait_loads;
                slot_wait_slices <= dispatch_wait_slices;
            end else begin
                slot_valid       <= slot_valid && !run_free;
                slot_wait_loads  <= slot_loads_left;
                slot_wait_slices <= slot_slices_left;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (run_free && slot_valid) begin
            run_bank      <= slot_bank;
            run_acc       <= slot_acc;
            run_address   <= slot_address;
            run_remaining <= slot_count;
            run_flag      <= slot_flag;
            run_tag       <= slot_tag;
        end else if (to_run) begin
            run_bank      <= dispatch_bank;
            run_acc       <= dispatch_acc;
            run_address   <= dispatch_address;
            run_remaining <= dispatch_count;
            run_flag      <= dispatch_flag;
            run_tag       <= dispatch_tag;
        end else if (issue) begin
            run_address   <= run_address + 8'd1;
            run_remaining <= run_remaining - 8'd1;
        end

        if (to_slot) begin
            slot_bank    <= dispatch_bank;
            slot_acc     <= dispatch_acc;
            slot_address <= dispatch_address;
            slot_count   <= dispatch_count;
            slot_flag    <= dispatch_flag;
            slot_tag     <= dispatch_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Status after this cycle
    // ------------------------------------------------------------------------

    always_comb begin
        if (finish) begin
            next_valid  = {1'b0, slot_valid};
            next_bank   = {1'b0, slot_bank};
            next_acc[0] = slot_acc;
        end else begin
            next_valid  = {slot_valid, run_valid};
            next_bank   = {slot_bank, run_bank};
            next_acc[0] = run_acc;
        end
        next_acc[1] = slot_acc;
    end

    // ------------------------------------------------------------------------
    // Recent issues
    // ------------------------------------------------------------------------

    // A slice command of a tile starts no sooner than five cycles after the
    // last issue of an earlier MAC into it, so that the MAC's write-back in
    // the tile lands before the slice is sampled there.
    localparam int Recent = 4;

    logic [Recent-1:0] recent_valid;
    logic [2:0]        recent_tile [Recent];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recent_valid <= '0;
        end else begin
            recent_valid <= {recent_valid[Recent-2:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        recent_tile[0] <= run_acc;
        for (int s = 1; s < Recent; s++) begin
            recent_tile[s] <= recent_tile[s-1];
        end
    end

    always_comb begin
        recent_acc = 8'd0;
        for (int s = 0; s < Recent; s++) begin
            if (recent_valid[s]) begin
                recent_acc[recent_tile[s]] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completion delay
    // ------------------------------------------------------------------------

    // Seven cycles: SRAM, read register, distribution, tile pin and three in
    // the tile, after which the last product is in the accumulator.
    localparam int Delay = 7;

    logic [Delay-1:0] done_valid;
    logic [5:0]       done_tag [Delay];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= '0;
        end else begin
            done_valid <= {done_valid[Delay-2:0], finish && run_flag};
        end
    end

    always_ff @(posedge clk) begin
        done_tag[0] <= run_tag;
        for (int s = 1; s < Delay; s++) begin
            done_tag[s] <= done_tag[s-1];
        end
    end

    assign completion_valid = done_valid[Delay-1];
    assign completion_tag   = done_tag[Delay-1];

endmodule
