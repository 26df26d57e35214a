// ============================================================================
// load_engine.sv
// Load engine for the A and B macros
// ============================================================================

module load_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Dispatch from the queue head
    input  logic         dispatch_a,
    input  logic         dispatch_b,
    input  logic         dispatch_bank,
    input  logic [7:1]   dispatch_address,
    input  logic [255:0] dispatch_data,
    input  logic [1:0]   dispatch_wait_macs,
    output logic         accept_a,
    output logic         accept_b,

    // MAC engine events
    input  logic [1:0]   mac_bank_finish,

    // Holding registers in the staging memory
    input  logic [1:0]   a_ready,
    input  logic [1:0]   b_ready,
    output logic         a_load,
    output logic         a_bank,
    output logic [7:1]   a_base,
    output logic [255:0] a_data,
    output logic [1:0]   a_wait,
    output logic         b_load,
    output logic         b_bank,
    output logic [7:2]   b_base,
    output logic [255:0] b_data,
    output logic [1:0]   b_wait,

    // Pending beats per bank, for the MAC engine
    output logic [1:0]   a_pending [2],
    output logic [1:0]   b_pending [2]
);

    // A beat moves on to the holding register of its macro as soon as that is
    // free, and waits there for the earlier MACs from its bank to finish
    // reading. The A lane holds two beats and the B lane one, so that with a
    // refill sent as A, A, B beats the queue head reaches each B beat before
    // its macro needs it, and both macros of a bank are written in the same
    // cycles from the cycle after the last read.
    load_lane #(
        .DEPTH (2),
        .LOW   (1)
    ) u_lane_a (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .dispatch        (dispatch_a),
        .dispatch_bank   (dispatch_bank),
        .dispatch_base   (dispatch_address[7:1]),
        .dispatch_data   (dispatch_data),
        .dispatch_wait   (dispatch_wait_macs),
        .accept          (accept_a),
        .mac_bank_finish (mac_bank_finish),
        .hold_ready      (a_ready),
        .load            (a_load),
        .load_bank       (a_bank),
        .load_base       (a_base),
        .load_data       (a_data),
        .load_wait       (a_wait),
        .pending_0       (a_pending[0]),
        .pending_1       (a_pending[1])
    );

    load_lane #(
        .DEPTH (1),
        .LOW   (2)
    ) u_lane_b (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .dispatch        (dispatch_b),
        .dispatch_bank   (dispatch_bank),
        .dispatch_base   (dispatch_address[7:2]),
        .dispatch_data   (dispatch_data),
        .dispatch_wait   (dispatch_wait_macs),
        .accept          (accept_b),
        .mac_bank_finish (mac_bank_finish),
        .hold_ready      (b_ready),
        .load            (b_load),
        .load_bank       (b_bank),
        .load_base       (b_base),
        .load_data       (b_data),
        .load_wait       (b_wait),
        .pending_0       (b_pending[0]),
        .pending_1       (b_pending[1])
    );

endmodule
