// Register-ring node

module ring_node #(
  parameter int         SHARDS  = 4,
  parameter logic [7:0] NODE_ID = 8'h05
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             ring_in_valid,
  input  logic             ring_in_write,
  input  logic             ring_in_ack,
  input  logic [15:0]      ring_in_addr,
  input  logic [31:0]      ring_in_data,

  output logic             ring_out_valid,
  output logic             ring_out_write,
  output logic             ring_out_ack,
  output logic [15:0]      ring_out_addr,
  output logic [31:0]      ring_out_data,

  output logic [31:0]      seed,
  output logic [3:0]       shard_enable,
  input  logic             running,
  input  logic             snapshot_valid,
  input  logic [3:0][10:0] occupancy,
  input  logic [3:0][31:0] evictions
);

  localparam logic [31:0] ID = {16'h4C52, 8'h01, 8'(SHARDS)};

  logic        execute;
  logic        seed_write;
  logic        enable_write;
  logic        seed_clk;
  logic        enable_clk;
  logic        snapshot_seen;
  logic [31:0] read_data;

  // Execute unacknowledged frames for this node, none during reset
  assign execute = ~rst & ring_in_valid & ~ring_in_ack & (ring_in_addr[15:8] == NODE_ID);

  // Read registers
  always_comb begin
    read_data = 32'd0;
    case (ring_in_addr[7:0])
      8'h00: read_data = ID;
      8'h01: read_data = seed;
      8'h02: read_data = {28'd0, shard_enable};
      8'h03: read_data = {30'd0, snapshot_seen, running};
      8'h04: read_data = {21'd0, occupancy[0]};
      8'h05: read_data = {21'd0, occupancy[1]};
      8'h06: read_data = {21'd0, occupancy[2]};
      8'h07: read_data = {21'd0, occupancy[3]};
      8'h08: read_data = evictions[0];
      8'h09: read_data = evictions[1];
      8'h0A: read_data = evictions[2];
      8'h0B: read_data = evictions[3];
      default: read_data = 32'd0;
    endcase
  end

  // Pass every frame on one cycle later. The frame register has no reset,
  // so that frames keep moving while the node is in reset.
  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_write <= ring_in_write;
    ring_out_ack   <= ring_in_ack | execute;
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= (execute & ~ring_in_write) ? read_data : ring_in_data;
  end

  // Write registers
  assign seed_write = execute & ring_in_write & (ring_in_addr[7:0] == 8'h01);
  assign enable_write = execute & ring_in_write & (ring_in_addr[7:0] == 8'h02);

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_write || rst),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (rst) begin
      seed <= 32'hFFFF_FFFF;
    end else begin
      seed <= ring_in_data;
    end
  end

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_write || rst),
    .test_enable (test_enable),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      shard_enable <= 4'hF;
    end else begin
      shard_enable <= ring_in_data[3:0];
    end
  end

  // Keep the snapshot flag on the ring clock, since a gate and its enable
  // would cost as many hold cells as the one loop that they remove
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_seen <= 1'b0;
    end else if (snapshot_valid) begin
      snapshot_seen <= 1'b1;
    end
  end

endmodule
