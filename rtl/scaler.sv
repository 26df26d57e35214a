// ============================================================================
// scaler.sv
// Four-lane INT32 to INT8 requantizer
// ============================================================================

module scaler #(
  parameter int SIDE_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [127:0]         in_value,
  input  logic [11:0]          in_channel,
  input  logic [SIDE_BITS-1:0] in_side,
  input  logic                 shadow_pending,
  input  logic [231:0]         shadow_table,
  input  logic [7:0]           shadow_relu,
  output logic                 shadow_take,
  output logic                 out_valid,
  output logic [31:0]          out_value,
  output logic [SIDE_BITS-1:0] out_side
);

  // Scale 1, shift 0, zero point 0 for all eight channels
  localparam logic [231:0] RESET_TABLE = {8{29'h0000_2000}};

  logic [231:0]          active_table;
  logic [7:0]            active_relu;
  logic                  table_enable;
  logic                  clk_table;

  logic                  valid_s1;
  logic [127:0]          value_s1;
  logic [63:0]           scale_s1;
  logic [19:0]           shift_s1;
  logic [31:0]           zero_s1;
  logic [SIDE_BITS-1:0]  side_s1;
  logic [3:0]            relu_s1;
  logic [63:0]           scale_next;
  logic [19:0]           shift_next;
  logic [31:0]           zero_next;
  logic [3:0]            relu_next;
  logic                  clk_s1;

  logic                  valid_s2;
  logic [191:0]          product_s2;
  logic [19:0]           shift_s2;
  logic [31:0]           zero_s2;
  logic [SIDE_BITS-1:0]  side_s2;
  logic [3:0]            relu_s2;
  logic [191:0]          product_next;
  logic                  clk_s2;

  logic                  valid_s3;
  logic [39:0]           quotient_s3;
  logic [3:0]            sign_s3;
  logic [3:0]            in_range_s3;
  logic [3:0]            round_s3;
  logic [31:0]           zero_s3;
  logic [SIDE_BITS-1:0]  side_s3;
  logic [3:0]            relu_s3;
  logic [39:0]           quotient_next;
  logic [3:0]            sign_next;
  logic [3:0]            in_range_next;
  logic [3:0]            round_next;
  logic                  clk_s3;

  logic [31:0]           out_value_next;
  logic                  clk_out;

  // ---------------------------------------------------------------------------
  // Channel table
  // ---------------------------------------------------------------------------

  // The first group of a readout takes a pending shadow table, so every
  // value of one command is scaled with one table.
  assign shadow_take  = in_valid & in_first & shadow_pending;
  assign table_enable = shadow_take | !rst_n;

  mxu_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (table_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_table)
  );

  always_ff @(posedge clk_table) begin
    if (!rst_n) begin
      active_table <= RESET_TABLE;
      active_relu  <= '0;
    end else begin
      active_table <= shadow_table;
      active_relu  <= shadow_relu;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: channel parameters
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_select
    logic [2:0]  channel;
    logic [28:0] active_entry;
    logic [28:0] shadow_entry;
    logic [28:0] entry;

    assign channel      = in_channel[3*lane +: 3];
    assign active_entry = active_table[29*channel +: 29];
    assign shadow_entry = shadow_table[29*channel +: 29];
    assign entry        = shadow_take ? shadow_entry : active_entry;

    assign relu_next[lane] = shadow_take ? shadow_relu[channel] : active_relu[channel];

    assign scale_next[16*lane +: 16] = entry[28:13];
    assign shift_next[5*lane +: 5]   = entry[12:8];
    assign zero_next[8*lane +: 8]    = entry[7:0];
  end

  mxu_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    value_s1 <= in_value;
    scale_s1 <= scale_next;
    shift_s1 <= shift_next;
    zero_s1  <= zero_next;
    side_s1  <= in_side;
    relu_s1  <= relu_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: exact 48-bit product
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_multiply
    logic signed [47:0] value_wide;
    logic signed [47:0] scale_wide;

    assign value_wide = 48'(signed'(value_s1[32*lane +: 32]));
    assign scale_wide = 48'(signed'({1'b0, scale_s1[16*lane +: 16]}));

    assign product_next[48*lane +: 48] = value_wide * scale_wide;
  end

  mxu_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (valid_s1),
    .scan_en   (scan_en),
    .gated_clk (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    product_s2 <= product_next;
    shift_s2   <= shift_s1;
    zero_s2    <= zero_s1;
    side_s2    <= side_s1;
    relu_s2    <= relu_s1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: shift and rounding decision
  // ---------------------------------------------------------------------------

  // The shift carries one bit below the quotient, which is the rounding bit.
  // Bits further down only need to be seen as nonzero. A quotient outside
  // -512 to 511 saturates whatever the zero point, so only its low ten bits
  // and a range flag go on.
  for (genvar lane = 0; lane < 4; lane++) begin : g_shift
    logic signed [47:0] product;
    logic signed [48:0] shifted;
    logic [4:0]         shift;
    logic [29:0]        sticky_mask;
    logic               sticky;

    assign shift   = shift_s2[5*lane +: 5];
    assign product = product_s2[48*lane +: 48];
    assign shifted = signed'({product, 1'b0}) >>> shift;

    for (genvar bit_index = 0; bit_index < 30; bit_index++) begin : g_mask
      assign sticky_mask[bit_index] = 5'(bit_index + 1) < shift;
    end

    assign sticky = |(product[29:0] & sticky_mask);

    assign quotient_next[10*lane +: 10] = shifted[10:1];
    assign sign_next[lane]              = shifted[48];
    assign in_range_next[lane]          = (&shifted[48:10]) | !(|shifted[48:10]);
    assign round_next[lane]             = shifted[0] & (sticky | shifted[1]);
  end

  mxu_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (valid_s2),
    .scan_en   (scan_en),
    .gated_clk (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    quotient_s3 <= quotient_next;
    sign_s3     <= sign_next;
    in_range_s3 <= in_range_next;
    round_s3    <= round_next;
    zero_s3     <= zero_s2;
    side_s3     <= side_s2;
    relu_s3     <= relu_s2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: zero point and saturation
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_saturate
    logic [9:0]         quotient;
    logic signed [10:0] sum;
    logic [7:0]         result;

    assign quotient = quotient_s3[10*lane +: 10];
    assign sum      = 11'(signed'(quotient)) + 11'(signed'(zero_s3[8*lane +: 8])) + 11'(round_s3[lane]);

    // The product's sign stands for the rounded quotient's. The one case
    // where they differ, -1 rounded up to 0, gives the zero point either way.
    always_comb begin
      if (relu_s3[lane] & sign_s3[lane])
        result = zero_s3[8*lane +: 8];
      else if (!in_range_s3[lane])
        result = sign_s3[lane] ? 8'h80 : 8'h7f;
      else if (sum > 11'sd127)
        result = 8'h7f;
      else if (sum < -11'sd128)
        result = 8'h80;
      else
        result = sum[7:0];
    end

    assign out_value_next[8*lane +: 8] = result;
  end

  mxu_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (valid_s3),
    .scan_en   (scan_en),
    .gated_clk (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_value <= out_value_next;
    out_side  <= side_s3;
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1  <= 1'b0;
      valid_s2  <= 1'b0;
      valid_s3  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s1  <= in_valid;
      valid_s2  <= valid_s1;
      valid_s3  <= valid_s2;
      out_valid <= valid_s3;
    end
  end

endmodule
