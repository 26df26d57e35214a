// ============================================================================
// mxu_tile.sv
// Two accumulator rows with their multipliers
// ============================================================================

module mxu_tile #(
  parameter int ACC_ENTRIES = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         mac_valid,
  input  logic [2:0]   mac_acc,
  input  logic [15:0]  mac_a,
  input  logic [63:0]  mac_b,
  input  logic         sw_valid,
  input  logic [2:0]   sw_acc,
  input  logic         sw_column,
  input  logic [3:0]   sw_index,
  input  logic         sw_half,
  input  logic         sw_zero,
  input  logic [127:0] sw_data,
  input  logic         sr_valid,
  input  logic [2:0]   sr_acc,
  input  logic         sr_column,
  input  logic [3:0]   sr_index,
  input  logic         sr_half,
  output logic         sr_data_valid,
  output logic [127:0] sr_data
);

  localparam int TILES = ACC_ENTRIES / 16;

  logic             rst_pin_n;
  logic             mac_valid_q;
  logic [2:0]       mac_acc_q;
  logic [15:0]      mac_a_q;
  logic [63:0]      mac_b_q;
  logic             sw_valid_q;
  logic [2:0]       sw_acc_q;
  logic             sw_column_q;
  logic [2:0]       sw_index_q;
  logic             sw_half_q;
  logic             sw_zero_q;
  logic [127:0]     sw_data_q;
  logic             sr_valid_q;
  logic [2:0]       sr_acc_q;
  logic             sr_column_q;
  logic [2:0]       sr_index_q;
  logic             sr_half_q;
  logic             clk_mac_pin;
  logic             clk_sw_pin;
  logic             clk_sr_pin;
  logic [ACC_ENTRIES-1:0] acc_select;
  logic [255:0]     product;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      mac_valid_q <= 1'b0;
      sw_valid_q  <= 1'b0;
      sr_valid_q  <= 1'b0;
    end else begin
      mac_valid_q <= mac_valid;
      sw_valid_q  <= sw_valid;
      sr_valid_q  <= sr_valid;
    end
  end

  mxu_clock_gate u_gate_mac_pin (
    .clk       (clk),
    .enable    (mac_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_mac_pin)
  );

  always_ff @(posedge clk_mac_pin) begin
    mac_acc_q <= mac_acc;
    mac_a_q   <= mac_a;
    mac_b_q   <= mac_b;
  end

  mxu_clock_gate u_gate_sw_pin (
    .clk       (clk),
    .enable    (sw_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_sw_pin)
  );

  // Index bit 3 selects nothing inside a tile and is left unregistered
  always_ff @(posedge clk_sw_pin) begin
    sw_acc_q    <= sw_acc;
    sw_column_q <= sw_column;
    sw_index_q  <= sw_index[2:0];
    sw_half_q   <= sw_half;
    sw_zero_q   <= sw_zero;
    sw_data_q   <= sw_data;
  end

  mxu_clock_gate u_gate_sr_pin (
    .clk       (clk),
    .enable    (sr_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_sr_pin)
  );

  always_ff @(posedge clk_sr_pin) begin
    sr_acc_q    <= sr_acc;
    sr_column_q <= sr_column;
    sr_index_q  <= sr_index[2:0];
    sr_half_q   <= sr_half;
  end

  // ---------------------------------------------------------------------------
  // Multipliers and register file
  // ---------------------------------------------------------------------------

  mac_array #(
    .TILES (TILES)
  ) u_mac_array (
    .clk        (clk),
    .rst_n      (rst_pin_n),
    .scan_en    (scan_en),
    .in_valid   (mac_valid_q),
    .in_acc     (mac_acc_q),
    .in_a       (mac_a_q),
    .in_b       (mac_b_q),
    .acc_select (acc_select),
    .product    (product)
  );

  acc_rf #(
    .ACC_ENTRIES (ACC_ENTRIES)
  ) u_acc_rf (
    .clk             (clk),
    .rst_n           (rst_pin_n),
    .scan_en         (scan_en),
    .acc_select      (acc_select),
    .product         (product),
    .write_valid     (sw_valid_q),
    .write_acc       (sw_acc_q),
    .write_column    (sw_column_q),
    .write_index     (sw_index_q),
    .write_half      (sw_half_q),
    .write_zero      (sw_zero_q),
    .write_data      (sw_data_q),
    .read_valid      (sr_valid_q),
    .read_acc        (sr_acc_q),
    .read_column     (sr_column_q),
    .read_index      (sr_index_q),
    .read_half       (sr_half_q),
    .read_data_valid (sr_data_valid),
    .read_data       (sr_data)
  );

endmodule
