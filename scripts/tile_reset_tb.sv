// ============================================================================
// tile_reset_tb.sv
// Control outputs of a tile netlist after reset
// ============================================================================

`timescale 1ns / 1ps

module tile_reset_tb;

  localparam int ResetCycles = 8;
  localparam int CheckCycles = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic         sr_data_valid;
  logic [127:0] sr_data;
  int           unknown_valid = 0;
  int           unknown_data = 0;

  mxu_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .mac_valid    (1'b0),
    .mac_acc      ('0),
    .mac_a        ('0),
    .mac_b        ('0),
    .sw_valid     (1'b0),
    .sw_acc       ('0),
    .sw_column    (1'b0),
    .sw_index     ('0),
    .sw_half      (1'b0),
    .sw_zero      (1'b0),
    .sw_data      ('0),
    .sr_valid     (1'b0),
    .sr_acc       ('0),
    .sr_column    (1'b0),
    .sr_index     ('0),
    .sr_half      (1'b0),
    .sr_data_valid(sr_data_valid),
    .sr_data      (sr_data)
  );

  // Functional clock, 941 ps
  always #0.4705 clk = ~clk;

  // Reset from an unknown state, with every request input low
  initial begin
    repeat (ResetCycles) @(posedge clk);
    #0.1 rst_n = 1'b1;
    for (int t = 0; t < CheckCycles; t++) begin
      @(negedge clk);
      if ($isunknown(sr_data_valid)) begin
        unknown_valid++;
      end
      if ($isunknown(sr_data)) begin
        unknown_data++;
      end
    end
    $display("UNKNOWN sr_data_valid %0d sr_data %0d CYCLES %0d", unknown_valid, unknown_data, CheckCycles);
    if (unknown_valid != 0) begin
      $error("sr_data_valid unknown in %0d cycles after reset", unknown_valid);
    end
    $finish;
  end

endmodule
