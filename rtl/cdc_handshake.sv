// Four-phase clock-domain transfer

module cdc_handshake #(
  parameter int   WIDTH                = 32,
  parameter logic ACKNOWLEDGE_IN_RESET = 1'b0
) (
  input  logic             test_enable,

  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_reset_n,
  input  logic             src_enable,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_source_released
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             acknowledge_seen;
  logic             load;
  logic             capture;
  logic             hold_clk;
  logic             data_clk;
  logic [WIDTH-1:0] hold;

  // Load the holding register only between transfers. It also stays
  // still during a source reset, because the destination can still be
  // capturing on a request that the reset has just cleared. A short
  // destination reset without ACKNOWLEDGE_IN_RESET can drop an acknowledge
  // for a single source edge, so a new transfer starts only after two low
  // samples of it.
  assign load = src_enable & ~src_rst & ~request & ~acknowledge_sync & ~acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else begin
      request <= load | (request & ~acknowledge_sync);
    end
  end

  // Clock the holding register on a load alone. Unlike every other gate,
  // this one stays shut in the source reset, for the reason given above.
  clock_gate u_hold_gate (
    .clk         (src_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= src_data;
  end

  // The source's reset pin, sampled by two destination flops, must be high
  // for a capture, so that nothing is taken from a source that its reset
  // has not reached yet, whose request and holding register hold their
  // power-up values. A request seen while the sample is low is
  // acknowledged and dropped. The pin's rise reaches the capture only after
  // the source's reset has taken effect when the pin stays low for three
  // source clock edges, the two of the source's reset synchronizer and one
  // for its registers.
  //
  // With ACKNOWLEDGE_IN_RESET, a destination reset leaves the request
  // synchronizer and the acknowledge at 1, as if a request had just been
  // acknowledged: a request still up from before the reset is acknowledged
  // and dropped, so the first transfer captured after the reset loaded its
  // holding register after it. Without it they reset to 0, and the first
  // capture after the reset can be of a transfer loaded before it.
  sync_cell #(
    .RESET_VALUE (ACKNOWLEDGE_IN_RESET)
  ) u_request_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_sync)
  );

  sync_cell u_source_reset_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_reset_n),
    .q   (dst_source_released)
  );

  // Capture on the rising request, acknowledge until it falls
  assign capture = request_sync & ~acknowledge & dst_source_released;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= ACKNOWLEDGE_IN_RESET;
      dst_valid   <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      dst_valid   <= capture;
    end
  end

  // Clock the destination register on a capture, and open in reset
  clock_gate u_data_gate (
    .clk         (dst_clk),
    .enable      (capture || dst_rst),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
    end else begin
      dst_data <= hold;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

endmodule
