// ============================================================================
// link_rx.sv
// Link input registers, input queue and credit grant
// ============================================================================

module link_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         link_in_valid,
    input  logic [31:0]  link_in_cmd,
    input  logic [255:0] link_in_data,
    output logic         link_in_credit,

    output logic         head_valid,
    output logic [31:0]  head_cmd,
    output logic [255:0] head_data,
    input  logic         head_pop
);

    localparam int Depth      = 8;
    localparam int GrantDelay = 4;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    // No reset here, so that nothing sits between the pins and the flops. A
    // stale valid is harmless because the cores' credit count is cleared.
    logic         beat_valid;
    logic [31:0]  beat_cmd;
    logic [255:0] beat_data;

    always_ff @(posedge clk) begin
        beat_valid <= link_in_valid;
        beat_cmd   <= link_in_cmd;
        beat_data  <= link_in_data;
    end

    // ------------------------------------------------------------------------
    // Credit grant
    // ------------------------------------------------------------------------

    logic [2:0] grant_wait;
    logic       granted;
    logic       grant_start;
    logic [3:0] credit_owed;
    logic [3:0] core_credits;
    logic       accept;
    logic       pop_entry;

    assign grant_start = !granted && grant_wait == 3'(GrantDelay);
    assign accept      = beat_valid && core_credits != 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_wait     <= 3'd0;
            granted        <= 1'b0;
            credit_owed    <= 4'd0;
            core_credits   <= 4'd0;
            link_in_credit <= 1'b0;
        end else begin
            if (!granted) begin
                grant_wait <= grant_wait + 3'd1;
            end
            if (grant_start) begin
                granted <= 1'b1;
            end
            credit_owed    <= credit_owed
                              + (grant_start ? 4'(Depth) : 4'd0)
                              + {3'd0, head_pop}
                              - {3'd0, credit_owed != 4'd0};
            core_credits   <= core_credits
                              + {3'd0, credit_owed != 4'd0}
                              - {3'd0, accept};
            link_in_credit <= credit_owed != 4'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------

    logic [287:0] entry [Depth];
    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [3:0]   count;
    logic         queue_empty;
    logic         write_entry;

    assign queue_empty = count == 4'd0;
    assign pop_entry   = head_pop && !queue_empty;
    assign write_entry = accept && !(queue_empty && head_pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (write_entry) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop_entry) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, write_entry} - {3'd0, pop_entry};
        end
    end

    for (genvar e = 0; e < Depth; e++) begin : g_entry
        logic entry_clk;

        mxu_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_entry && write_pointer == 3'(e)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [287:0] word;

        always_ff @(posedge entry_clk) begin
            word <= {beat_cmd, beat_data};
        end

        assign entry[e] = word;
    end

    // ------------------------------------------------------------------------
    // Queue head
    // ------------------------------------------------------------------------

    // The pin register stands in for the head while the queue is empty, so a
    // command is decoded in the cycle after it arrives.
    assign head_valid = !queue_empty || accept;

    always_comb begin
        if (queue_empty) begin
            head_cmd  = beat_cmd;
            head_data = beat_data;
        end else begin
            head_cmd  = entry[read_pointer][287:256];
            head_data = entry[read_pointer][255:0];
        end
    end

endmodule
