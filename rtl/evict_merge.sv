// Eviction merge

module evict_merge #(
  parameter int SHARDS = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [SHARDS-1:0]        shard_valid,
  output logic [SHARDS-1:0]        shard_pop,
  input  logic [SHARDS-1:0][9:0]   shard_index,
  input  logic [SHARDS-1:0][127:0] shard_key,
  output logic [SHARDS-1:0]        shard_held,

  output logic                     evict_valid,
  input  logic                     evict_ready,
  output logic [11:0]              evict_handle,
  output logic [127:0]             evict_key
);

  logic       valid_q;
  logic [1:0] last;
  logic [2:0] sum;
  logic [1:0] candidate;
  logic [1:0] grant;
  logic       found;
  logic       load;

  // Pick the next offering shard after the last one served
  always_comb begin
    grant = last;
    found = 1'b0;
    for (int offset = 1; offset <= SHARDS; offset++) begin
      sum = {1'b0, last} + 3'(offset);
      if (sum >= 3'(SHARDS)) begin
        sum = sum - 3'(SHARDS);
      end
      candidate = sum[1:0];
      if (~found & shard_valid[candidate]) begin
        grant = candidate;
        found = 1'b1;
      end
    end
  end

  // Load the output register whenever the port is free
  assign load = found & (~valid_q | evict_ready);

  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      shard_pop[k] = load & (grant == k[1:0]);
    end
  end

  assign evict_valid = valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      last    <= 2'(SHARDS - 1);
    end else begin
      valid_q <= load | (valid_q & ~evict_ready);
      if (load) begin
        last <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      evict_handle <= {grant, shard_index[grant]};
      evict_key    <= shard_key[grant];
    end
  end

  // Tell each shard whether the register holds one of its records
  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      shard_held[k] = valid_q & (evict_handle[11:10] == k[1:0]);
    end
  end

endmodule
