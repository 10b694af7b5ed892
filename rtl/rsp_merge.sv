// Response merge

module rsp_merge #(
  parameter int SHARDS = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [SHARDS-1:0]       shard_valid,
  output logic [SHARDS-1:0]       shard_pop,
  input  logic [SHARDS-1:0][9:0]  shard_index,
  input  logic [SHARDS-1:0][2:0]  shard_status,
  input  logic [SHARDS-1:0][15:0] shard_tag,

  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [11:0]             rsp_handle,
  output logic [2:0]              rsp_status,
  output logic [15:0]             rsp_tag
);

  localparam logic [2:0] MISS  = 3'd1;
  localparam logic [2:0] FULL  = 3'd6;
  localparam logic [2:0] ERROR = 3'd7;

  logic       valid_q;
  logic [1:0] last;
  logic [1:0] grant;
  logic [2:0] sum;
  logic [1:0] candidate;
  logic       found;
  logic       load;
  logic [2:0] status;
  logic       has_handle;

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
  assign load = found & (~valid_q | rsp_ready);

  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      shard_pop[k] = load & (grant == k[1:0]);
    end
  end

  assign rsp_valid = valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      last    <= 2'(SHARDS - 1);
    end else begin
      valid_q <= load | (valid_q & ~rsp_ready);
      if (load) begin
        last <= grant;
      end
    end
  end

  // Give a handle only with the statuses that carry one
  assign status     = shard_status[grant];
  assign has_handle = (status != MISS) & (status != FULL) & (status != ERROR);

  always_ff @(posedge clk) begin
    if (load) begin
      rsp_handle <= has_handle ? {grant, shard_index[grant]} : 12'd0;
      rsp_status <= status;
      rsp_tag    <= shard_tag[grant];
    end
  end

endmodule
