// ============================================================================
// link_tx.sv
// Output queue, result credits and link output registers
// ============================================================================

module link_tx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         result_valid,
    input  logic [127:0] result_data,
    input  logic [5:0]   result_tag,
    input  logic         completion_valid,
    input  logic [5:0]   completion_tag,
    output logic         sent,

    output logic         link_out_valid,
    output logic [127:0] link_out_data,
    output logic [5:0]   link_out_tag,
    input  logic         link_out_credit
);

    localparam int Depth = 4;

    // ------------------------------------------------------------------------
    // Result credits
    // ------------------------------------------------------------------------

    // Pin register without reset, as on the input side. The count ignores it
    // while the unit is in reset.
    logic       credit_pulse;
    logic [4:0] credits;

    always_ff @(posedge clk) begin
        credit_pulse <= link_out_credit;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 5'd0;
        end else begin
            credits <= credits + {4'd0, credit_pulse} - {4'd0, sent};
        end
    end

    // ------------------------------------------------------------------------
    // Source selection
    // ------------------------------------------------------------------------

    logic [133:0] entry [Depth];
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [2:0]   count;
    logic         queue_empty;
    logic         send_result;
    logic         send_completion;
    logic         write_result;
    logic         write_completion;
    logic [133:0] send_word;

    assign queue_empty = count == 3'd0;
    assign sent        = credits != 5'd0
                         && (!queue_empty || result_valid || completion_valid);

    // Queue first, then a new readout result, then a completion.
    assign send_result      = sent && queue_empty && result_valid;
    assign send_completion  = sent && queue_empty && !result_valid;
    assign write_result     = result_valid && !send_result;
    assign write_completion = completion_valid && !send_completion;

    always_comb begin
        if (!queue_empty) begin
            send_word = entry[read_pointer];
        end else if (result_valid) begin
            send_word = {result_tag, result_data};
        end else begin
            send_word = {completion_tag, 128'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    // Both sources may write in one cycle. Every result holds a reserved entry,
    // so the queue cannot overflow.
    logic [1:0] completion_pointer;

    assign completion_pointer = write_pointer + {1'b0, write_result};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, write_result} + {1'b0, write_completion};
            if (sent && !queue_empty) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count
                     + {2'd0, write_result}
                     + {2'd0, write_completion}
                     - {2'd0, sent && !queue_empty};
        end
    end

    for (genvar e = 0; e < Depth; e++) begin : g_entry
        logic         entry_clk;
        logic         take_result;
        logic         take_completion;

        assign take_result     = write_result && write_pointer == 2'(e);
        assign take_completion = write_completion && completion_pointer == 2'(e);

        mxu_clock_gate u_gate (
            .clk       (clk),
            .enable    (take_result || take_completion),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [133:0] word;

        always_ff @(posedge entry_clk) begin
            if (take_result) begin
                word <= {result_tag, result_data};
            end else begin
                word <= {completion_tag, 128'd0};
            end
        end

        assign entry[e] = word;
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    logic output_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_out_valid <= 1'b0;
        end else begin
            link_out_valid <= sent;
        end
    end

    mxu_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (sent),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        link_out_tag  <= send_word[133:128];
        link_out_data <= send_word[127:0];
    end

endmodule
