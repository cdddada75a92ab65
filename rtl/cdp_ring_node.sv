// ============================================================================
// cdp_ring_node.sv : register ring node and core register handshake
// ============================================================================

module cdp_ring_node
  import cdp_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  output logic                      reg_req,
  output logic                      reg_write,
  output logic [RING_ADDR_BITS-1:0] reg_addr,
  output logic [RING_DATA_BITS-1:0] reg_wdata,
  input  logic [RING_DATA_BITS-1:0] reg_rdata
);

  localparam int COUNT_BITS = $clog2(RING_TIMEOUT);

  logic                      req;
  logic                      req_synced;
  logic                      ack;
  logic                      ack_synced;
  logic                      core_ready;
  logic                      ring_ready;

  logic                      in_valid;
  logic [RING_BITS-1:0]      in_frame;
  logic                      in_done;
  logic [RING_HOP_BITS-1:0]  in_hop;
  logic                      in_target;

  logic                      hold_valid;
  logic                      hold_done;
  logic                      hold_error;
  logic                      hold_write;
  logic [RING_ADDR_BITS-1:0] hold_addr;
  logic [RING_DATA_BITS-1:0] hold_data;
  logic [COUNT_BITS-1:0]     wait_count;

  logic                      waiting;
  logic                      take;
  logic                      served;
  logic                      aborted;
  logic                      timeout;
  logic                      finish;
  logic                      finish_error;
  logic                      send_pass;
  logic                      send_response;
  logic [RING_BITS-1:0]      pass_frame;
  logic [RING_BITS-1:0]      response_frame;

  logic                      capture;
  logic                      idle;
  logic                      start;
  logic [RING_DATA_BITS-1:0] read_data;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  cdp_sync u_sync_req (
    .clk (core_clk),
    .d   (req),
    .q   (req_synced)
  );

  cdp_sync u_sync_ring_reset (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_ready)
  );

  cdp_sync u_sync_ack (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  cdp_sync u_sync_core_reset (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_ready)
  );

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // Input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_frame <= ring_in_data;
  end

  // Frame decode
  assign in_done   = in_frame[RING_DONE];
  assign in_hop    = in_frame[RING_HOP_LSB +: RING_HOP_BITS];
  assign in_target = in_valid & ~in_done & (in_hop == '0);

  // Frame for this node
  assign waiting      = hold_valid & ~hold_done;
  assign take         = in_target & ~hold_valid & core_ready;
  assign served       = waiting & req & ack_synced;
  assign aborted      = waiting & ~core_ready;
  assign timeout      = waiting & (wait_count == COUNT_BITS'(RING_TIMEOUT - 1));
  assign finish       = served | aborted | timeout;
  assign finish_error = aborted | (timeout & ~served);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_valid <= 1'b0;
      hold_done  <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
      hold_done  <= 1'b0;
    end else if (finish) begin
      hold_done  <= 1'b1;
    end else if (send_response) begin
      hold_valid <= 1'b0;
      hold_done  <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      hold_error <= 1'b0;
      hold_write <= in_frame[RING_WRITE];
      hold_addr  <= in_frame[RING_ADDR_LSB +: RING_ADDR_BITS];
      hold_data  <= in_frame[RING_DATA_BITS-1:0];
    end else if (finish) begin
      hold_error <= finish_error;
      if (served & ~hold_write) begin
        hold_data <= read_data;
      end
    end
  end

  // Timeout count, from the cycle the frame is taken
  always_ff @(posedge ring_clk) begin
    if (take) begin
      wait_count <= '0;
    end else if (waiting) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Request to the core. It rises a cycle after the frame is taken, so the
  // held fields are settled before the core can see it. It waits for the
  // acknowledge of an abandoned transfer to fall.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else begin
      req <= waiting & ~finish & ~ack_synced;
    end
  end

  // Frames to pass on. A frame for this node that cannot be taken, because
  // the node is busy or its core is in reset, is returned with an error.
  always_comb begin
    pass_frame = in_frame;
    if (in_target) begin
      pass_frame[RING_ERROR] = 1'b1;
      pass_frame[RING_DONE]  = 1'b1;
    end else if (!in_done) begin
      pass_frame[RING_HOP_LSB +: RING_HOP_BITS] = in_hop - 1'b1;
    end
  end

  assign response_frame = {hold_error, 1'b1, hold_write, RING_HOP_BITS'(0), 2'b00, hold_addr, hold_data};

  // Output register, passing frames first
  assign send_pass     = in_valid & ~take;
  assign send_response = hold_done & ~send_pass;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= send_pass | send_response;
      if (send_pass) begin
        ring_out_data <= pass_frame;
      end else if (send_response) begin
        ring_out_data <= response_frame;
      end else begin
        ring_out_data <= '0;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Handshake states, one flop each: reg_req, capture and ack. A request is
  // not started, and ack falls, once the ring reset is seen.
  assign idle  = ~reg_req & ~capture & ~ack;
  assign start = idle & req_synced & ring_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_req <= 1'b0;
      capture <= 1'b0;
      ack     <= 1'b0;
    end else begin
      reg_req <= start;
      capture <= reg_req;
      ack     <= ring_ready & req_synced & (capture | ack);
    end
  end

  // Request fields, held by the ring side while req is high
  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_write <= hold_write;
      reg_addr  <= hold_addr;
      reg_wdata <= hold_data;
    end
  end

  // Read data, held while ack is high
  always_ff @(posedge core_clk) begin
    if (capture) begin
      read_data <= reg_rdata;
    end
  end

endmodule
