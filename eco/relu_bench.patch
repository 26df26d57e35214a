--- a/tb/mxu_top_tb.sv
+++ b/tb/mxu_top_tb.sv
@@ -2083,6 +2083,275 @@
   endtask
 
   // ==========================================================================
+  // relu
+  // ==========================================================================
+
+  function automatic logic [15:0] relu_field(channel_t entry, bit relu, logic [1:0] upper);
+    return {upper, relu, entry.shift, entry.zero_point};
+  endfunction
+
+  // Bits 15:14 of every shift and zero point write are random, because
+  // the node must ignore them.
+  function automatic void write_relu_table(channel_t entry[8], bit relu[8], bit scales = 1'b1);
+    for (int channel = 0; channel < 8; channel++) begin
+      if (scales)
+        ring_send(ring_flit(0, 0, 0, channel, 1'b0, entry[channel].scale));
+      ring_send(ring_flit(0, 0, 0, channel, 1'b1, relu_field(entry[channel], relu[channel], 2'(random32()))));
+    end
+  endfunction
+
+  task automatic program_relu_table(channel_t entry[8], bit relu[8], bit scales = 1'b1);
+    int status;
+    write_relu_table(entry, relu, scales);
+    ring_commit(status);
+    if (status != 1)
+      fail("6.2", $sformatf("commit returned status %0d with no reset near it", status));
+  endtask
+
+  task automatic read_whole_table();
+    for (int channel = 0; channel < 8; channel++)
+      for (int field = 0; field < 2; field++)
+        ring_send(ring_flit(0, 1, 0, channel, field[0], 16'(random32())));
+    ring_wait_sent();
+  endtask
+
+  function automatic void relu_mask(output bit relu[8], input logic [7:0] mask);
+    for (int channel = 0; channel < 8; channel++)
+      relu[channel] = mask[channel];
+  endfunction
+
+  // Value whose product lies near half_steps halves of 2**shift, offset by
+  // a few units of the value
+  function automatic int value_near(channel_t entry, int half_steps, int offset);
+    longint target;
+    if (entry.scale == 16'd0)
+      return half_steps * 1000 + offset;
+    target = (longint'(half_steps) <<< entry.shift) >>> 1;
+    target = target / longint'(entry.scale) + longint'(offset);
+    if (target > 64'sh7fffffff)
+      target = 64'sh7fffffff;
+    if (target < -64'sh80000000)
+      target = -64'sh80000000;
+    return int'(target);
+  endfunction
+
+  // Rows 1 to 7 and 13 put q next to 0, -1 and -2 and on their ties, the
+  // rest give small, extreme and random values.
+  function automatic int relu_edge_value(channel_t entry, int row);
+    case (row)
+      0:       return value_near(entry, -600, 0);
+      1:       return value_near(entry, -1, -1);
+      2:       return value_near(entry, -1, 1);
+      3:       return value_near(entry, -2, 0);
+      4:       return value_near(entry, -3, 0);
+      5:       return value_near(entry, -3, 1);
+      6:       return value_near(entry, 1, 0);
+      7:       return value_near(entry, 3, 0);
+      8:       return -1;
+      9:       return 0;
+      10:      return 1;
+      11:      return 32'h80000000;
+      12:      return 32'h7fffffff;
+      13:      return value_near(entry, -1, 0);
+      14:      return value_near(entry, 600, 0);
+      default: return int'(random32());
+    endcase
+  endfunction
+
+  task automatic relu_scaler_pass(channel_t entry[8], bit relu[8]);
+    program_relu_table(entry, relu);
+    read_whole_table();
+    for (int row = 0; row < 16; row++) begin
+      int value[8];
+      foreach (value[col])
+        value[col] = relu_edge_value(entry[col], row);
+      write_row(0, row, row_data(value));
+    end
+    void'(slice_read(0, 1'b0, 0, 15, 1'b0));
+    void'(slice_read(0, 1'b1, 0, 7, 1'b0));
+    wait_drain();
+  endtask
+
+  function automatic void relu_edge_table(int set, output channel_t entry[8]);
+    if (set == 0) begin
+      entry[0] = '{scale: 16'd1,     shift: 5'd0,  zero_point: 8'd0};
+      entry[1] = '{scale: 16'd1,     shift: 5'd1,  zero_point: 8'd127};
+      entry[2] = '{scale: 16'd1,     shift: 5'd31, zero_point: 8'h80};
+      entry[3] = '{scale: 16'd2,     shift: 5'd31, zero_point: 8'd127};
+      entry[4] = '{scale: 16'd2,     shift: 5'd3,  zero_point: 8'hff};
+      entry[5] = '{scale: 16'd65535, shift: 5'd0,  zero_point: 8'h80};
+      entry[6] = '{scale: 16'd1,     shift: 5'd2,  zero_point: 8'd100};
+      entry[7] = '{scale: 16'd4,     shift: 5'd5,  zero_point: 8'hce};
+    end else begin
+      entry[0] = '{scale: 16'd65535, shift: 5'd31, zero_point: 8'h80};
+      entry[1] = '{scale: 16'd32768, shift: 5'd16, zero_point: 8'd1};
+      entry[2] = '{scale: 16'd8,     shift: 5'd4,  zero_point: 8'h81};
+      entry[3] = '{scale: 16'd1,     shift: 5'd0,  zero_point: 8'd127};
+      entry[4] = '{scale: 16'd0,     shift: 5'd9,  zero_point: 8'd40};
+      entry[5] = '{scale: 16'd3,     shift: 5'd2,  zero_point: 8'h80};
+      entry[6] = '{scale: 16'd65535, shift: 5'd16, zero_point: 8'd127};
+      entry[7] = '{scale: 16'd16,    shift: 5'd30, zero_point: 8'hf0};
+    end
+  endfunction
+
+  function automatic void relu_random_table(output channel_t entry[8], output bit relu[8]);
+    for (int channel = 0; channel < 8; channel++) begin
+      entry[channel].scale = random_range(0, 3) == 0 ? 16'(1 << random_range(0, 15)) : 16'(random32());
+      entry[channel].shift = 5'(random_range(0, 31));
+      entry[channel].zero_point = 8'(random32());
+      relu[channel] = random32() % 2 == 1;
+    end
+  endfunction
+
+  // Signed rows around zero in every tile. The bound is a variable so that
+  // the loop is not unrolled at each call.
+  function automatic void relu_rows(int low, int high);
+    int rows;
+    rows = 16 * ACC_TILES;
+    for (int index = 0; index < rows; index++) begin
+      int value[8];
+      foreach (value[col])
+        value[col] = random_range(low, high);
+      write_row(index / 16, index % 16, row_data(value));
+    end
+  endfunction
+
+  // Read-back of bits 15:13 in every combination
+  task automatic relu_read_back();
+    for (int upper = 0; upper < 8; upper++) begin
+      for (int channel = 0; channel < 8; channel++) begin
+        ring_send(ring_flit(0, 0, 0, channel, 1'b1, {3'(upper + channel), 13'(random32())}), random_range(0, 1));
+        ring_send(ring_flit(0, 1, 0, channel, 1'b1, 16'hffff));
+        ring_send(ring_flit(0, 0, 0, channel, 1'b0, 16'(random32())));
+      end
+      read_whole_table();
+    end
+  endtask
+
+  task automatic relu_readout_stream(ref bit running);
+    while (running) begin
+      wait_queue_below(4);
+      if (random_range(0, 2) == 0)
+        void'(slice_read(random_range(0, ACC_TILES - 1), 1'b1, 0, 7, 1'b0));
+      else
+        void'(slice_read(random_range(0, ACC_TILES - 1), 1'b0, 0, 15, 1'b0));
+    end
+  endtask
+
+  typedef enum int {
+    RELU_TOGGLE,
+    RELU_LINK_RESET,
+    RELU_RING_RESET
+  } relu_event_e;
+
+  // One event while reads run back to back with a ReLU table in use. A
+  // toggle commits tables that differ in relu alone. A reset may cut a
+  // commit of another relu mask, and the unit must then use the reset
+  // table, and the working table once it is committed again. A link reset
+  // with window 0 or more falls that many clk cycles after the commit flit
+  // is sent, and so can come before the node samples it.
+  task automatic relu_event(relu_event_e kind, channel_t entry[8], int window = -1);
+    bit relu[8];
+    bit running;
+    int returned_before;
+    int commits;
+
+    // pass 0 runs the event, pass 1 reads under the table left by it, and
+    // pass 2 under the working table once it is committed again
+    relu_mask(relu, 8'hff);
+    for (int pass = 0; pass < 3; pass++) begin
+      if (pass == 0)
+        program_relu_table(entry, relu);
+      if (pass == 2 && kind != RELU_TOGGLE)
+        commit_again();
+      relu_rows(-1000, 1000);
+      if (pass > 0)
+        for (int tile = 0; tile < ACC_TILES; tile++)
+          void'(slice_read(tile, tile[0], 0, tile[0] ? 7 : 15, 1'b0));
+      wait_drain();
+      model.settle();
+      if (pass > 0)
+        continue;
+
+      returned_before = commit_returned_count;
+      case (kind)
+        RELU_TOGGLE:     commits = 4;
+        RELU_RING_RESET: commits = 1;
+        default:         commits = window >= 0 ? 1 : random_range(0, 1);
+      endcase
+      running = 1'b1;
+      fork
+        relu_readout_stream(running);
+        begin
+          wait_cycles(random_range(10, 80));
+          for (int index = 0; index < commits; index++) begin
+            relu_mask(relu, index % 2 == 0 ? 8'(random32()) : 8'h00);
+            write_relu_table(entry, relu, 1'b0);
+            ring_wait_sent();
+            commit_id = commit_id + 1;
+            ring_send(ring_flit(0, 2, 0, 0, 1'b0, commit_id));
+            wait (commit_held);
+
+            case (kind)
+              RELU_TOGGLE:     wait (!commit_held);
+              RELU_LINK_RESET: begin
+                if (window >= 0)
+                  repeat (window) @(posedge clk);
+                else
+                  repeat (random_range(0, 6)) @(posedge ring_clk);
+              end
+              default:         repeat (random_range(0, 6)) @(posedge ring_clk);
+            endcase
+          end
+          case (kind)
+            RELU_LINK_RESET: begin
+              if (window < 0)
+                wait_cycles(random_range(0, 20));
+              link_reset(random_range(-4, 4));
+            end
+            RELU_RING_RESET: begin
+              ring_reset();
+              repeat (6) @(posedge ring_clk);
+              read_whole_table();
+            end
+            default: ;
+          endcase
+          wait_cycles(random_range(10, 60));
+          running = 1'b0;
+        end
+      join
+      wait_commit_over(returned_before);
+    end
+  endtask
+
+  task automatic test_relu();
+    channel_t   entry[8];
+    bit         relu[8];
+    logic [7:0] patterns[6] = '{8'hff, 8'h00, 8'h55, 8'haa, 8'h0f, 8'hf0};
+
+    // edge tables under six relu masks, then random tables
+    clear_tiles();
+    for (int pass = 0; pass < 18; pass++) begin
+      if (pass < 12) begin
+        relu_edge_table(pass / 6, entry);
+        relu_mask(relu, patterns[pass % 6]);
+      end else begin
+        relu_random_table(entry, relu);
+      end
+      relu_scaler_pass(entry, relu);
+    end
+    relu_read_back();
+
+    random_table(entry, 2, 6);
+    for (int trial = 0; trial < 12; trial++)
+      relu_event(relu_event_e'(trial % 3), entry);
+
+    // rst_n in each clk cycle between sending a commit and its sampling
+    for (int window = 0; window <= 4; window++)
+      relu_event(RELU_LINK_RESET, entry, window);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2127,6 +2396,7 @@
       "reset_link": test_reset_link();
       "reset_ring": test_reset_ring();
       "ring_table": test_ring_table();
+      "relu":       test_relu();
       default:      fail("-", {"unknown test ", test_name});
     endcase
     wait_cycles(20);
