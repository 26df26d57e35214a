// ============================================================================
// top_scan_tb.sv
// Scan shift through the sixteen chains of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module top_scan_tb;

  localparam int Chains     = 16;
  localparam int RingChain  = 15;
  localparam int Window     = 256;
  // Far above the scan flops of the whole design, which bound any chain
  localparam int MaxCycles  = 65536;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic [Chains-1:0]  scan_in = '0;
  logic [Chains-1:0]  scan_out;
  logic               link_in_credit;
  logic               link_out_valid;
  logic [127:0]       link_out_data;
  logic [5:0]         link_out_tag;
  logic               ring_out_valid;
  logic [31:0]        ring_out_data;

  logic [Chains-1:0]  clk_sent [$];
  logic [Chains-1:0]  clk_seen [$];
  logic [Chains-1:0]  ring_sent [$];
  logic [Chains-1:0]  ring_seen [$];

  int                 length [Chains];
  int                 inverted [Chains];
  int                 rejected [Chains];
  int                 found = 0;
  int                 failures = 0;

  mxu_top dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .link_in_valid  (1'b0),
    .link_in_cmd    ('0),
    .link_in_data   ('0),
    .link_in_credit (link_in_credit),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_tag   (link_out_tag),
    .link_out_credit(1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks of 10 ns, ring_clk 3 ns behind clk
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Lag search
  // ==========================================================================

  function automatic bit repeats(int k, int lag, int polarity);
    automatic int cycles = (k == RingChain) ? ring_seen.size() : clk_seen.size();
    for (int t = lag; t < cycles; t++) begin
      automatic logic seen = (k == RingChain) ? ring_seen[t][k] : clk_seen[t][k];
      automatic logic sent = (k == RingChain) ? ring_sent[t - lag][k] : clk_sent[t - lag][k];
      if (seen !== (sent ^ polarity[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Smallest lag above FIRST at which scan_out[k] repeats scan_in[k], true
  // or inverted, over every cycle from the lag on and over Window cycles at
  // least. A lag once rejected stays rejected as the record grows.
  function automatic void search(int k, int first);
    automatic int cycles = (k == RingChain) ? ring_seen.size() : clk_seen.size();
    length[k] = -1;
    for (int lag = first + 1; lag + Window <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (repeats(k, lag, polarity)) begin
          length[k] = lag;
          inverted[k] = polarity;
          return;
        end
      end
      rejected[k] = lag;
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Random bits in 1 ns after each edge, scan outputs sampled 1 ns before
  // the next edge
  initial begin
    forever begin
      @(posedge ring_clk);
      #1 scan_in[RingChain] = $urandom;
      ring_sent.push_back(scan_in);
      #8 ring_seen.push_back(scan_out);
    end
  end

  initial begin
    for (int k = 0; k < Chains; k++) begin
      length[k] = -1;
      rejected[k] = 0;
    end

    while (clk_seen.size() < MaxCycles && found < Chains) begin
      @(posedge clk);
      #1 scan_in[RingChain-1:0] = $urandom;
      clk_sent.push_back(scan_in);
      #8 clk_seen.push_back(scan_out);
      if (clk_seen.size() % Window == 0) begin
        found = 0;
        for (int k = 0; k < Chains; k++) begin
          if (length[k] < 0) begin
            search(k, rejected[k]);
          end
          found += (length[k] > 0);
        end
      end
    end

    // Lengths over the whole record
    for (int k = 0; k < Chains; k++) begin
      search(k, 0);
      if (length[k] < 0) begin
        $display("CHAIN %0d BROKEN", k);
        failures++;
      end else begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d", k, length[k], inverted[k]);
      end
    end
    $display("SHIFT CYCLES %0d clk %0d ring_clk", clk_seen.size(), ring_seen.size());

    if (failures != 0) begin
      $error("scan shift failed on %0d chains", failures);
    end
    $finish;
  end

endmodule
