// ============================================================================
// stage_mem.sv
// Staging SRAM banks with their write holding registers
// ============================================================================

module stage_mem (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // Last reads of the MAC engine, per bank
    input  logic [1:0]        mac_bank_finish,

    // A beats from the load engine
    input  logic              a_load,
    input  logic              a_bank,
    input  logic [7:1]        a_base,
    input  logic [1:0]        a_wait,
    input  logic [255:0]      a_data,
    output logic [1:0]        a_ready,
    output logic [1:0]        a_busy,
    output logic [1:0]        a_done,

    // B beats from the load engine
    input  logic              b_load,
    input  logic              b_bank,
    input  logic [7:2]        b_base,
    input  logic [1:0]        b_wait,
    input  logic [255:0]      b_data,
    output logic [1:0]        b_ready,
    output logic [1:0]        b_busy,
    output logic [1:0]        b_done,

    // MAC reads
    input  logic              read_valid,
    input  logic              read_bank,
    input  logic [7:0]        read_address,

    // Read registers, one cycle after the macro
    output logic [1:0][127:0] a_read_data,
    output logic [1:0][63:0]  b_read_data
);

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank

        logic read_here;

        assign read_here = read_valid && read_bank == 1'(bank);

        // --------------------------------------------------------------------
        // A holding register
        // --------------------------------------------------------------------

        logic         a_hold_valid;
        logic [1:0]   a_hold_wait;
        logic [7:1]   a_hold_base;
        logic         a_hold_step;
        logic [255:0] a_hold_data;
        logic         a_take;
        logic         a_write;
        logic         a_hold_clk;

        assign a_take        = a_load && a_bank == 1'(bank);
        assign a_write       = a_hold_valid && a_hold_wait == 2'd0;
        assign a_done[bank]  = a_write && a_hold_step;
        assign a_busy[bank]  = a_hold_valid && !a_done[bank];
        assign a_ready[bank] = !a_busy[bank];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                a_hold_valid <= 1'b0;
                a_hold_wait  <= 2'd0;
                a_hold_step  <= 1'b0;
            end else if (a_take) begin
                a_hold_valid <= 1'b1;
                a_hold_wait  <= a_wait;
                a_hold_step  <= 1'b0;
            end else if (a_write) begin
                a_hold_valid <= !a_hold_step;
                a_hold_step  <= !a_hold_step;
            end else if (mac_bank_finish[bank] && a_hold_wait != 2'd0) begin
                a_hold_wait <= a_hold_wait - 2'd1;
            end
        end

        mxu_clock_gate u_a_hold_gate (
            .clk       (clk),
            .enable    (a_take),
            .scan_en   (scan_en),
            .gated_clk (a_hold_clk)
        );

        always_ff @(posedge a_hold_clk) begin
            a_hold_base <= a_base;
            a_hold_data <= a_data;
        end

        // --------------------------------------------------------------------
        // B holding register
        // --------------------------------------------------------------------

        logic         b_hold_valid;
        logic [1:0]   b_hold_wait;
        logic [7:2]   b_hold_base;
        logic [1:0]   b_hold_step;
        logic [255:0] b_hold_data;
        logic         b_take;
        logic         b_write;
        logic         b_hold_clk;

        assign b_take        = b_load && b_bank == 1'(bank);
        assign b_write       = b_hold_valid && b_hold_wait == 2'd0;
        assign b_done[bank]  = b_write && b_hold_step == 2'd3;
        assign b_busy[bank]  = b_hold_valid && !b_done[bank];
        assign b_ready[bank] = !b_busy[bank];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                b_hold_valid <= 1'b0;
                b_hold_wait  <= 2'd0;
                b_hold_step  <= 2'd0;
            end else if (b_take) begin
                b_hold_valid <= 1'b1;
                b_hold_wait  <= b_wait;
                b_hold_step  <= 2'd0;
            end else if (b_write) begin
                b_hold_valid <= b_hold_step != 2'd3;
                b_hold_step  <= b_hold_step + 2'd1;
            end else if (mac_bank_finish[bank] && b_hold_wait != 2'd0) begin
                b_hold_wait <= b_hold_wait - 2'd1;
            end
        end

        mxu_clock_gate u_b_hold_gate (
            .clk       (clk),
            .enable    (b_take),
            .scan_en   (scan_en),
            .gated_clk (b_hold_clk)
        );

        always_ff @(posedge b_hold_clk) begin
            b_hold_base <= b_base;
            b_hold_data <= b_data;
        end

        // --------------------------------------------------------------------
        // Macros
        // --------------------------------------------------------------------

        // A write and a read of one bank never meet, because a beat waits in
        // its holding register until the MACs before it have read the bank.
        // The write wins if they did.
        logic [127:0] a_macro_data;
        logic [63:0]  b_macro_data;

        stage_sram_256x128 u_sram_a (
            .clk        (clk),
            .enable     (a_write || read_here),
            .write      (a_write),
            .address    (a_write ? {a_hold_base, a_hold_step} : read_address),
            .write_data (a_hold_step ? a_hold_data[255:128] : a_hold_data[127:0]),
            .read_data  (a_macro_data)
        );

        stage_sram_256x64 u_sram_b (
            .clk        (clk),
            .enable     (b_write || read_here),
            .write      (b_write),
            .address    (b_write ? {b_hold_base, b_hold_step} : read_address),
            .write_data (b_hold_data[64*b_hold_step +: 64]),
            .read_data  (b_macro_data)
        );

        // --------------------------------------------------------------------
        // Read registers at the macro pins
        // --------------------------------------------------------------------

        logic         read_done;
        logic         read_clk;
        logic [127:0] a_read_word;
        logic [63:0]  b_read_word;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_done <= 1'b0;
            end else begin
                read_done <= read_here;
            end
        end

        mxu_clock_gate u_read_gate (
            .clk       (clk),
            .enable    (read_done),
            .scan_en   (scan_en),
            .gated_clk (read_clk)
        );

        always_ff @(posedge read_clk) begin
            a_read_word <= a_macro_data;
            b_read_word <= b_macro_data;
        end

        assign a_read_data[bank] = a_read_word;
        assign b_read_data[bank] = b_read_word;

    end

endmodule
