// ============================================================================
// ring_node.sv
// Register ring node and channel table crossing
// ============================================================================

module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         clk,
  input  logic         rst_n,
  output logic         shadow_pending,
  output logic [231:0] shadow_table,
  output logic [7:0]   shadow_relu,
  input  logic         shadow_take
);

  localparam logic [1:0]   OP_WRITE      = 2'd0;
  localparam logic [1:0]   OP_READ       = 2'd1;
  localparam logic [1:0]   OP_COMMIT     = 2'd2;
  localparam logic [1:0]   STATUS_DONE   = 2'd1;
  localparam logic [1:0]   STATUS_REFUSE = 2'd2;
  localparam logic [28:0]  RESET_ENTRY   = 29'h0000_2000;
  localparam logic [231:0] RESET_TABLE   = {8{RESET_ENTRY}};

  // Ring side
  logic         in_valid_q;
  logic [31:0]  in_data_q;
  logic [3:0]   flit_node;
  logic [1:0]   flit_op;
  logic [1:0]   flit_status;
  logic [2:0]   flit_channel;
  logic         flit_field;
  logic [15:0]  flit_data;
  logic         request;
  logic         write_request;
  logic         read_request;
  logic         commit_request;
  logic         write_accept;
  logic         commit_accept;
  logic [1:0]   served_status;
  logic [15:0]  served_data;
  logic [28:0]  read_entry;
  logic [31:0]  served_flit;
  logic [231:0] working_table;
  logic [7:0]   working_relu;
  logic         held;
  logic         req;
  logic         returning;
  logic         start;
  logic         finish;
  logic         return_now;
  logic [23:0]  commit_flit;
  logic         commit_loaded;
  logic [231:0] source_table;
  logic [7:0]   source_relu;
  logic         ack_ring;
  logic         clk_commit;
  logic         clk_source;
  logic         send;
  logic [31:0]  out_data_next;

  // Compute side
  logic         req_compute;
  logic         ack;
  logic         fresh;
  logic         loaded;
  logic         load;
  logic         shadow_enable;
  logic         clk_shadow;

  // ===========================================================================
  // Ring side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Input flit
  // ---------------------------------------------------------------------------

  // The valid bit takes the synchronized reset directly, so the second ring
  // cycle after the reset pin rises is the last one whose flit is dropped.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  assign flit_node    = in_data_q[31:28];
  assign flit_op      = in_data_q[27:26];
  assign flit_status  = in_data_q[25:24];
  assign flit_channel = in_data_q[23:21];
  assign flit_field   = in_data_q[20];
  assign flit_data    = in_data_q[15:0];

  assign request        = in_valid_q & (flit_node == 4'd0) & (flit_status == 2'd0);
  assign write_request  = request & (flit_op == OP_WRITE);
  assign read_request   = request & (flit_op == OP_READ);
  assign commit_request = request & (flit_op == OP_COMMIT);
  assign write_accept   = write_request & !held;
  assign commit_accept  = commit_request & !held;

  // ---------------------------------------------------------------------------
  // Service
  // ---------------------------------------------------------------------------

  assign read_entry = working_table[29*flit_channel +: 29];

  always_comb begin
    served_status = flit_status;
    served_data   = flit_data;
    if (request) begin
      served_status = STATUS_REFUSE;
      if (write_accept)
        served_status = STATUS_DONE;
      if (read_request) begin
        served_status = STATUS_DONE;
        served_data   = flit_field ? {2'd0, working_relu[flit_channel], read_entry[12:0]} : read_entry[28:13];
      end
    end
  end

  assign served_flit = {in_data_q[31:26], served_status, in_data_q[23:16], served_data};

  // ---------------------------------------------------------------------------
  // Working table
  // ---------------------------------------------------------------------------

  // One gate for each field, so a write clocks only the bits that it changes
  for (genvar channel = 0; channel < 8; channel++) begin : g_working
    logic        scale_enable;
    logic        offset_enable;
    logic        clk_scale;
    logic        clk_offset;
    logic [15:0] scale;
    logic [12:0] offset;
    logic        relu;

    assign scale_enable  = (write_accept & (flit_channel == 3'(channel)) & !flit_field) | !ring_rst_n;
    assign offset_enable = (write_accept & (flit_channel == 3'(channel)) & flit_field) | !ring_rst_n;

    mxu_clock_gate u_gate_scale (
      .clk       (ring_clk),
      .enable    (scale_enable),
      .scan_en   (scan_en),
      .gated_clk (clk_scale)
    );

    mxu_clock_gate u_gate_offset (
      .clk       (ring_clk),
      .enable    (offset_enable),
      .scan_en   (scan_en),
      .gated_clk (clk_offset)
    );

    always_ff @(posedge clk_scale) begin
      if (!ring_rst_n)
        scale <= RESET_ENTRY[28:13];
      else
        scale <= flit_data;
    end

    // Bits 15:14 of a shift and zero point write are dropped here
    always_ff @(posedge clk_offset) begin
      if (!ring_rst_n)
        offset <= RESET_ENTRY[12:0];
      else
        offset <= flit_data[12:0];
    end

    always_ff @(posedge clk_offset) begin
      if (!ring_rst_n)
        relu <= 1'b0;
      else
        relu <= flit_data[13];
    end

    assign working_table[29*channel +: 29] = {scale, offset};
    assign working_relu[channel]           = relu;
  end

  // ---------------------------------------------------------------------------
  // Held commit and request
  // ---------------------------------------------------------------------------

  // A new transfer starts only once the acknowledge of the last one has
  // fallen, also when a ring reset cut that transfer short.
  assign start      = held & !req & !returning & !ack_ring;
  assign finish     = req & ack_ring;
  assign return_now = returning & !in_valid_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held      <= 1'b0;
      req       <= 1'b0;
      returning <= 1'b0;
    end else begin
      if (commit_accept)
        held <= 1'b1;
      else if (return_now)
        held <= 1'b0;

      if (start)
        req <= 1'b1;
      else if (finish)
        req <= 1'b0;

      if (finish)
        returning <= 1'b1;
      else if (return_now)
        returning <= 1'b0;
    end
  end

  mxu_clock_gate u_gate_commit (
    .clk       (ring_clk),
    .enable    (commit_accept),
    .scan_en   (scan_en),
    .gated_clk (clk_commit)
  );

  always_ff @(posedge clk_commit) begin
    commit_flit <= in_data_q[23:0];
  end

  // The loaded flag is qualified by the synchronized acknowledge. It was set
  // with ack and holds while ack is high.
  always_ff @(posedge ring_clk) begin
    if (finish)
      commit_loaded <= loaded;
  end

  // The source has no reset, so a ring reset never changes the data that the
  // compute side may be capturing.
  mxu_clock_gate u_gate_source (
    .clk       (ring_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (clk_source)
  );

  always_ff @(posedge clk_source) begin
    source_table <= working_table;
    source_relu  <= working_relu;
  end

  mxu_sync u_sync_ack (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  // ---------------------------------------------------------------------------
  // Output flit
  // ---------------------------------------------------------------------------

  // Flits in passage go first, and the held commit takes the next idle cycle
  assign send = (in_valid_q & !commit_accept) | return_now;

  always_comb begin
    out_data_next = '0;
    if (in_valid_q)
      out_data_next = served_flit;
    else if (returning)
      out_data_next = {4'd0, OP_COMMIT, commit_loaded ? STATUS_DONE : STATUS_REFUSE, commit_flit};
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= send;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= send ? out_data_next : '0;
  end

  // ===========================================================================
  // Compute side
  // ===========================================================================

  // ring_clk runs at 4 ns against 941 ps here, and req stays high for at least
  // one ring cycle, so the compute side sees every request that was raised.
  mxu_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_compute)
  );

  // A transfer that is still open when rst_n ends is acknowledged but not
  // loaded, because its commit may predate the reset.
  assign load = req_compute & !ack & !fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      fresh <= 1'b1;
    end else begin
      ack <= req_compute;
      if (!req_compute)
        fresh <= 1'b0;
    end
  end

  // The ring side samples this flag once its synchronized ack is high. The
  // flag is set as ack rises, and rst_n clears it with ack, so an
  // acknowledge still in flight through the reset reports no load.
  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (req_compute & !ack)
      loaded <= !fresh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      shadow_pending <= 1'b0;
    else if (load)
      shadow_pending <= 1'b1;
    else if (shadow_take)
      shadow_pending <= 1'b0;
  end

  // The source is stable while req is high, so the shadow captures it as a
  // qualified crossing.
  assign shadow_enable = load | !rst_n;

  mxu_clock_gate u_gate_shadow (
    .clk       (clk),
    .enable    (shadow_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    if (!rst_n) begin
      shadow_table <= RESET_TABLE;
      shadow_relu  <= '0;
    end else begin
      shadow_table <= source_table;
      shadow_relu  <= source_relu;
    end
  end

endmodule
