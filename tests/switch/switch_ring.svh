// ============================================================================
// switch_ring.svh : register ring access of the switch benches
// ============================================================================

  localparam int         RING_WAIT = 400;
  localparam logic [7:0] MODE      = 8'h01;

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  int bench_failures = 0;

  task automatic bench_failure(input string text);
    bench_failures++;
    $display("FAIL bench %0s at %0t ps", text, $time);
  endtask

  // One frame in flight, for the level at hop count hop. Inputs change on the
  // falling edge of ring_clk and the returning frame is sampled there too.
  // target names the level in messages, with a leading space.
  task automatic ring_access(input logic write, input int hop, input string target,
                             input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] reply);
    logic [31:0] frame;
    bit          returned;
    frame    = {1'b0, 1'b0, write, hop[2:0], 2'b00, address, data};
    returned = 1'b0;
    reply    = 'x;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    for (int cycle = 0; cycle < RING_WAIT && !returned; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        returned = 1'b1;
        reply    = ring_out_data[15:0];
        if (ring_out_data[31:30] !== 2'b01)
          bench_failure($sformatf("ring frame %h%0s came back as %h", frame, target, ring_out_data));
      end
    end
    if (!returned)
      bench_failure($sformatf("ring frame %h%0s did not come back", frame, target));
  endtask
