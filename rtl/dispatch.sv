// Shard dispatch

module dispatch #(
  parameter int SHARDS = 4
) (
  input  logic              hash_valid,
  output logic              hash_take,
  input  logic [7:0]        hash_select,

  input  logic [3:0][1:0]   shard_table,
  input  logic [2:0]        shard_count,

  output logic [SHARDS-1:0] push_valid,
  input  logic [SHARDS-1:0] push_ready
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  position;
  logic [1:0]  target;

  // Scale the top hash byte onto the enabled shards
  assign product  = 10'(hash_select) * 10'(shard_count);
  assign position = product[9:8];
  assign target   = shard_table[position];

  // Push the chosen queue, and hold while it is full
  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      push_valid[k] = hash_valid & (target == k[1:0]);
    end
  end

  assign hash_take = |(push_valid & push_ready);

endmodule
