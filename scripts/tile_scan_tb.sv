// ============================================================================
// tile_scan_tb.sv
// Scan shift through the four chains of a tile netlist
// ============================================================================

`timescale 1ns / 1ps

module tile_scan_tb;

  localparam int Chains = 4;
  localparam int Cycles = 3000;
  localparam int LongestChain = 2000;

  logic               clk = 1'b0;
  logic               scan_en = 1'b1;
  logic [Chains-1:0]  scan_in = '0;
  logic [Chains-1:0]  scan_out;
  logic               sr_data_valid;
  logic [127:0]       sr_data;

  logic [Chains-1:0]  sent [Cycles];
  logic [Chains-1:0]  seen [Cycles];
  int                 failures = 0;

  mxu_tile dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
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

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // Random bits in, scan outputs sampled just before each edge
  initial begin
    for (int t = 0; t < Cycles; t++) begin
      sent[t] = $urandom;
      scan_in = sent[t];
      #9;
      seen[t] = scan_out;
      @(posedge clk);
      #1;
    end

    // Length and polarity of each chain
    for (int k = 0; k < Chains; k++) begin
      automatic int length = -1;
      automatic int inverted = 0;
      for (int lag = 1; lag <= LongestChain && length < 0; lag++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          automatic bit match = 1'b1;
          for (int t = lag; t < Cycles && match; t++) begin
            if (seen[t][k] !== (sent[t - lag][k] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            length = lag;
            inverted = polarity;
          end
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d BROKEN", k);
        failures++;
      end else begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d", k, length, inverted);
      end
    end

    if (failures != 0) begin
      $error("scan shift failed on %0d chains", failures);
    end
    $finish;
  end

endmodule
