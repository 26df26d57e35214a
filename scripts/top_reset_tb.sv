// ============================================================================
// top_reset_tb.sv
// Control outputs of the top netlist after both resets
// ============================================================================

`timescale 1ns / 1ps

module top_reset_tb;

  localparam int ResetCycles     = 8;
  localparam int RingResetCycles = 4;
  localparam int CheckCycles     = 40;
  localparam int RingCheckCycles = 16;
  localparam int Credits         = 8;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         link_in_credit;
  logic         link_out_valid;
  logic [127:0] link_out_data;
  logic [5:0]   link_out_tag;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  int           unknown_credit = 0;
  int           unknown_valid = 0;
  int           unknown_ring_valid = 0;
  int           credits = 0;

  mxu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_in_valid  (1'b0),
    .link_in_cmd    ('0),
    .link_in_data   ('0),
    .link_in_credit (link_in_credit),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_tag   (link_out_tag),
    .link_out_credit(1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Functional clocks, 941 ps and 4.0 ns, with ring_clk out of phase
  always #0.4705 clk = ~clk;

  initial begin
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Each reset is held for its minimum low time from an unknown state, with
  // every request input low. The outputs of its domain are then sampled at
  // each falling edge of its clock.
  initial begin
    fork
      begin
        repeat (ResetCycles) @(posedge clk);
        #0.1 rst_n = 1'b1;
        for (int t = 0; t < CheckCycles; t++) begin
          @(negedge clk);
          unknown_credit += $isunknown(link_in_credit);
          unknown_valid += $isunknown(link_out_valid);
          credits += (link_in_credit === 1'b1);
        end
      end
      begin
        repeat (RingResetCycles) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
        for (int t = 0; t < RingCheckCycles; t++) begin
          @(negedge ring_clk);
          unknown_ring_valid += $isunknown(ring_out_valid);
        end
      end
    join

    $display("UNKNOWN link_in_credit %0d link_out_valid %0d CYCLES %0d", unknown_credit, unknown_valid, CheckCycles);
    $display("UNKNOWN ring_out_valid %0d RING CYCLES %0d", unknown_ring_valid, RingCheckCycles);
    $display("CREDITS %0d", credits);
    if (unknown_credit + unknown_valid + unknown_ring_valid != 0) begin
      $error("control outputs unknown after reset");
    end
    // The interface grants one pulse for each input queue entry after reset
    if (credits != Credits) begin
      $error("%0d link_in_credit pulses after reset, not %0d", credits, Credits);
    end
    $finish;
  end

endmodule
