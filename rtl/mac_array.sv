// ============================================================================
// mac_array.sv
// Sixteen pipelined signed 8x8 multipliers
// ============================================================================

module mac_array #(
  parameter int TILES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [2:0]       in_acc,
  input  logic [15:0]      in_a,
  input  logic [63:0]      in_b,
  output logic [16*TILES-1:0] acc_select,
  output logic [255:0]     product
);

  logic             valid_s1;
  logic [2:0]       acc_s1;
  logic [191:0]     partial_low;
  logic [191:0]     partial_high;
  logic [191:0]     partial_low_next;
  logic [191:0]     partial_high_next;
  logic [255:0]     product_next;
  logic [16*TILES-1:0] acc_select_next;
  logic             clk_stage1;
  logic             clk_stage2;

  // ---------------------------------------------------------------------------
  // Stage 1: A times each nibble of B
  // ---------------------------------------------------------------------------

  // B is split into an unsigned low nibble and a signed high nibble, so each
  // stage holds about half of the multiplier's depth.
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar col = 0; col < 8; col++) begin : g_col
      localparam int LANE = 8 * row + col;

      logic signed [11:0] a_wide;
      logic signed [11:0] b_low;
      logic signed [11:0] b_high;
      logic signed [11:0] low;
      logic signed [11:0] high;
      logic signed [15:0] sum;

      assign a_wide = 12'(signed'(in_a[8*row +: 8]));
      assign b_low  = 12'(signed'({1'b0, in_b[8*col +: 4]}));
      assign b_high = 12'(signed'(in_b[8*col+4 +: 4]));

      assign partial_low_next[12*LANE +: 12]  = a_wide * b_low;
      assign partial_high_next[12*LANE +: 12] = a_wide * b_high;

      assign low  = partial_low[12*LANE +: 12];
      assign high = partial_high[12*LANE +: 12];
      assign sum  = 16'(low) + (16'(high) <<< 4);

      assign product_next[16*LANE +: 16] = sum;
    end
  end

  mxu_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    acc_s1       <= in_acc;
    partial_low  <= partial_low_next;
    partial_high <= partial_high_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_s1 <= 1'b0;
    else
      valid_s1 <= in_valid;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: products and accumulator tile select
  // ---------------------------------------------------------------------------

  // The one-hot select is registered here, a cycle ahead of the accumulate,
  // to keep the decode out of the register file's one-cycle loop. Each lane
  // gets its own copy, because a single register per tile drove over 1,300
  // loads and its buffer tree alone took a third of the loop.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_select
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      assign acc_select_next[16*tile + lane] = valid_s1 & (acc_s1 == 3'(tile));
    end
  end

  mxu_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (valid_s1),
    .scan_en   (scan_en),
    .gated_clk (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    product <= product_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      acc_select <= '0;
    else
      acc_select <= acc_select_next;
  end

endmodule
