// ============================================================================
// load_lane.sv
// Pending load beats for one kind of staging macro
// ============================================================================

module load_lane #(
    parameter int DEPTH = 1,
    parameter int LOW   = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Dispatch from the queue head
    input  logic         dispatch,
    input  logic         dispatch_bank,
    input  logic [7:LOW] dispatch_base,
    input  logic [255:0] dispatch_data,
    input  logic [1:0]   dispatch_wait,
    output logic         accept,

    // MAC engine events
    input  logic [1:0]   mac_bank_finish,

    // Holding registers of this kind
    input  logic [1:0]   hold_ready,
    output logic         load,
    output logic         load_bank,
    output logic [7:LOW] load_base,
    output logic [255:0] load_data,
    output logic [1:0]   load_wait,

    // Beats per bank, after this cycle
    output logic [1:0]   pending_0,
    output logic [1:0]   pending_1
);

    localparam int PointerBits = DEPTH > 1 ? $clog2(DEPTH) : 1;

    logic [DEPTH-1:0]       entry_valid;
    logic [DEPTH-1:0]       entry_bank;
    logic [7:LOW]           entry_base [DEPTH];
    logic [1:0]             entry_wait [DEPTH];
    logic [255:0]           entry_data [DEPTH];
    logic [1:0]             wait_left  [DEPTH];
    logic [PointerBits-1:0] read_pointer;
    logic [PointerBits-1:0] write_pointer;

    // ------------------------------------------------------------------------
    // Oldest beat to its holding register
    // ------------------------------------------------------------------------

    assign load      = entry_valid[read_pointer] && hold_ready[entry_bank[read_pointer]];
    assign load_bank = entry_bank[read_pointer];
    assign load_base = entry_base[read_pointer];
    assign load_data = entry_data[read_pointer];
    assign load_wait = wait_left[read_pointer];
    assign accept    = !entry_valid[write_pointer] || (load && read_pointer == write_pointer);

    // A single entry needs no pointers, and a constant index keeps every read
    // of the entries in range.
    if (DEPTH > 1) begin : g_pointers
        function automatic logic [PointerBits-1:0] advance(input logic [PointerBits-1:0] pointer);
            return pointer == PointerBits'(DEPTH - 1) ? '0 : pointer + 1'b1;
        endfunction

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_pointer  <= '0;
                write_pointer <= '0;
            end else begin
                if (load) begin
                    read_pointer <= advance(read_pointer);
                end
                if (dispatch) begin
                    write_pointer <= advance(write_pointer);
                end
            end
        end
    end else begin : g_single
        assign read_pointer  = '0;
        assign write_pointer = '0;
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always_comb begin
        pending_0 = 2'd0;
        pending_1 = 2'd0;
        for (int e = 0; e < DEPTH; e++) begin
            if (entry_valid[e] && entry_bank[e]) begin
                pending_1 = pending_1 + 2'd1;
            end
            if (entry_valid[e] && !entry_bank[e]) begin
                pending_0 = pending_0 + 2'd1;
            end
        end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic         take;
        logic         leave;
        logic         entry_clk;
        logic         held_bank;
        logic [7:LOW] held_base;
        logic [255:0] held_data;

        assign take  = dispatch && write_pointer == PointerBits'(e);
        assign leave = load && read_pointer == PointerBits'(e);

        assign wait_left[e] = entry_valid[e] && mac_bank_finish[held_bank] && entry_wait[e] != 2'd0
                              ? entry_wait[e] - 2'd1 : entry_wait[e];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_valid[e] <= 1'b0;
                entry_wait[e]  <= 2'd0;
            end else if (take) begin
                entry_valid[e] <= 1'b1;
                entry_wait[e]  <= dispatch_wait;
            end else begin
                entry_valid[e] <= entry_valid[e] && !leave;
                entry_wait[e]  <= wait_left[e];
            end
        end

        mxu_clock_gate u_gate (
            .clk       (clk),
            .enable    (take),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            held_bank <= dispatch_bank;
            held_base <= dispatch_base;
            held_data <= dispatch_data;
        end

        assign entry_bank[e] = held_bank;
        assign entry_base[e] = held_base;
        assign entry_data[e] = held_data;
    end

endmodule
