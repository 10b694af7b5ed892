// Core start-up

module core_start #(
  parameter int SHARDS = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [SHARDS-1:0] init_done,
  input  logic              config_valid,
  input  logic [31:0]       config_seed,
  input  logic [3:0]        config_enable,

  output logic              swept,
  output logic              run,
  output logic [31:0]       seed,
  output logic [3:0][1:0]   shard_table,
  output logic [2:0]        shard_count
);

  logic [SHARDS-1:0] enabled;
  logic [3:0][1:0]   table_next;
  logic [2:0]        count_next;
  logic              start;

  assign swept = &init_done;

  // List the enabled shards in order, taking none enabled as all
  always_comb begin
    enabled = config_enable[SHARDS-1:0];
    if (enabled == '0) begin
      enabled = '1;
    end
    table_next = '0;
    count_next = '0;
    for (int k = 0; k < SHARDS; k++) begin
      if (enabled[k]) begin
        table_next[count_next[1:0]] = k[1:0];
        count_next = count_next + 3'd1;
      end
    end
  end

  // Take the first transfer that lands after the sweep, and only that one.
  // Its holding register was loaded after the reset, so a write to SEED or
  // SHARD_EN made just before the reset is seen.
  assign start = swept & config_valid & ~run;

  always_ff @(posedge clk) begin
    if (rst) begin
      run         <= 1'b0;
      shard_table <= '0;
      shard_count <= '0;
    end else if (start) begin
      run         <= 1'b1;
      shard_table <= table_next;
      shard_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seed <= config_seed;
    end
  end

endmodule
