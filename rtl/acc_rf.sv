// ============================================================================
// acc_rf.sv
// Accumulator register file with four ports
// ============================================================================

module acc_rf #(
  parameter int ACC_ENTRIES = 96
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [ACC_ENTRIES-1:0]    acc_select,
  input  logic [255:0]              product,
  input  logic                      write_valid,
  input  logic [2:0]                write_acc,
  input  logic                      write_column,
  input  logic [2:0]                write_index,
  input  logic                      write_half,
  input  logic                      write_zero,
  input  logic [127:0]              write_data,
  input  logic                      read_valid,
  input  logic [2:0]                read_acc,
  input  logic                      read_column,
  input  logic [2:0]                read_index,
  input  logic                      read_half,
  output logic                      read_data_valid,
  output logic [127:0]              read_data
);

  localparam int TILES = ACC_ENTRIES / 16;

  logic [31:0]       entry [ACC_ENTRIES];
  logic [511:0]      sum;
  logic [511:0]      write_value;
  logic [TILES-1:0]  write_tile;
  logic [TILES-1:0]  read_tile;
  logic [511:0]      read_tile_value;
  logic [127:0]      read_data_next;
  logic              read_data_enable;
  logic              clk_read_data;

  // ---------------------------------------------------------------------------
  // Accumulate read and add
  // ---------------------------------------------------------------------------

  // This is the one-cycle loop of back-to-back MACs. The read select is a
  // registered one-hot AND-OR, so only the adder sits between two flops.
  for (genvar lane = 0; lane < 16; lane++) begin : g_add
    logic [31:0] current;

    always_comb begin
      current = '0;
      for (int tile = 0; tile < TILES; tile++)
        current = current | ({32{acc_select[16*tile + lane]}} & entry[16*tile + lane]);
    end

    assign sum[32*lane +: 32] = current + 32'(signed'(product[16*lane +: 16]));
  end

  // ---------------------------------------------------------------------------
  // Slice write data
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < 2; row++) begin : g_write_row
    for (genvar col = 0; col < 8; col++) begin : g_write_col
      localparam int LANE = 8 * row + col;

      logic [31:0] column_word;
      logic [31:0] row_word;

      assign column_word = write_half ? write_data[64 + 32*row +: 32] : write_data[32*row +: 32];
      assign row_word    = write_data[32*(col % 4) +: 32];

      assign write_value[32*LANE +: 32] = write_zero   ? '0
                                        : write_column ? column_word
                                        : row_word;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_write_tile
    assign write_tile[tile] = write_valid & (write_acc == 3'(tile));
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Every entry has its own clock gate, so a slice write clocks only the
  // entries that it changes and no entry needs a hold path.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar col = 0; col < 8; col++) begin : g_col
        localparam int LANE = 8 * row + col;

        logic        write_hit;
        logic        enable;
        logic        clk_entry;
        logic [31:0] value;

        assign write_hit = write_tile[tile] & (write_column ? (write_index == 3'(col))
                                                            : (write_index[0] == 1'(row)) & (write_half == 1'(col / 4)));
        assign enable    = acc_select[16*tile + LANE] | write_hit;

        mxu_clock_gate u_gate (
          .clk       (clk),
          .enable    (enable),
          .scan_en   (scan_en),
          .gated_clk (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
          value <= acc_select[16*tile + LANE] ? sum[32*LANE +: 32] : write_value[32*LANE +: 32];
        end

        assign entry[16*tile + LANE] = value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slice read
  // ---------------------------------------------------------------------------

  for (genvar tile = 0; tile < TILES; tile++) begin : g_read_tile
    assign read_tile[tile] = read_valid & (read_acc == 3'(tile));
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_read_entry
    always_comb begin
      read_tile_value[32*lane +: 32] = '0;
      for (int tile = 0; tile < TILES; tile++)
        read_tile_value[32*lane +: 32] = read_tile_value[32*lane +: 32] | ({32{read_tile[tile]}} & entry[16*tile + lane]);
    end
  end

  // Output word j takes column 4*half+j of a row, or for a column read local
  // row j%2 on half j/2. Both sets of selects are one-hot, so an AND-OR serves.
  for (genvar word = 0; word < 4; word++) begin : g_read_word
    logic [15:0] select;

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar col = 0; col < 8; col++) begin : g_col
        logic row_hit;
        logic column_hit;

        assign row_hit    = !read_column & (read_index[0] == 1'(row)) & (read_half == 1'(col / 4)) & (col % 4 == word);
        assign column_hit = read_column & (read_half == 1'(word / 2)) & (row == word % 2) & (read_index == 3'(col));

        assign select[8*row + col] = row_hit | column_hit;
      end
    end

    always_comb begin
      read_data_next[32*word +: 32] = '0;
      for (int lane = 0; lane < 16; lane++)
        read_data_next[32*word +: 32] = read_data_next[32*word +: 32] | ({32{select[lane]}} & read_tile_value[32*lane +: 32]);
    end
  end

  // The output word is zero whenever no read is shown. Its gate stays open
  // for the cycle after a read, and in reset, to clear it.
  assign read_data_enable = read_valid | read_data_valid | !rst_n;

  mxu_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    read_data <= read_data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_data_valid <= 1'b0;
    else
      read_data_valid <= read_valid;
  end

endmodule
