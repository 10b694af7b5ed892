// Phyllite-LRU top level

module phyllite_lru #(
  parameter int         SHARDS  = 4,
  parameter logic [7:0] NODE_ID = 8'h05
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_key,
  input  logic [1:0]   req_op,
  input  logic [15:0]  req_tag,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [11:0]  rsp_handle,
  output logic [2:0]   rsp_status,
  output logic [15:0]  rsp_tag,

  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [11:0]  evict_handle,
  output logic [127:0] evict_key,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,

  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic ring_clock;
  logic core_rst;
  logic ring_rst;

  clock_mux u_ring_clock_mux (
    .clk_func (ring_clk),
    .clk_test (clk),
    .select   (scan_mode),
    .clk_out  (ring_clock)
  );

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (core_rst)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // The chains are stitched in the layout, so the ports only reserve pins here
  assign scan_out = 8'd0;

  // Start-up
  logic              run;
  logic              swept;
  logic [31:0]       seed;
  logic [3:0][1:0]   shard_table;
  logic [2:0]        shard_count;
  logic [SHARDS-1:0] shard_init_done;
  logic              config_valid;
  logic [31:0]       config_seed;
  logic [3:0]        config_enable;

  core_start #(
    .SHARDS (SHARDS)
  ) u_core_start (
    .clk           (clk),
    .rst           (core_rst),
    .init_done     (shard_init_done),
    .config_valid  (config_valid),
    .config_seed   (config_seed),
    .config_enable (config_enable),
    .swept         (swept),
    .run           (run),
    .seed          (seed),
    .shard_table   (shard_table),
    .shard_count   (shard_count)
  );

  // Request path
  logic         head_valid;
  logic         head_pop;
  logic [127:0] head_key;
  logic [1:0]   head_op;
  logic [15:0]  head_tag;
  logic         hash_valid;
  logic         hash_take;
  logic [127:0] hash_key;
  logic [1:0]   hash_op;
  logic [15:0]  hash_tag;
  logic [7:0]   hash_select;
  logic [12:0]  hash_signature;
  logic [7:0]   hash_bucket;

  req_stage u_req_stage (
    .clk        (clk),
    .rst        (core_rst),
    .run        (run),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_key    (req_key),
    .req_op     (req_op),
    .req_tag    (req_tag),
    .head_valid (head_valid),
    .head_pop   (head_pop),
    .head_key   (head_key),
    .head_op    (head_op),
    .head_tag   (head_tag)
  );

  hash_unit u_hash_unit (
    .clk            (clk),
    .rst            (core_rst),
    .seed           (seed),
    .head_valid     (head_valid),
    .head_pop       (head_pop),
    .head_key       (head_key),
    .head_op        (head_op),
    .head_tag       (head_tag),
    .hash_valid     (hash_valid),
    .hash_take      (hash_take),
    .hash_key       (hash_key),
    .hash_op        (hash_op),
    .hash_tag       (hash_tag),
    .hash_select    (hash_select),
    .hash_signature (hash_signature),
    .hash_bucket    (hash_bucket)
  );

  logic [SHARDS-1:0] push_valid;
  logic [SHARDS-1:0] push_ready;

  dispatch #(
    .SHARDS (SHARDS)
  ) u_dispatch (
    .hash_valid  (hash_valid),
    .hash_take   (hash_take),
    .hash_select (hash_select),
    .shard_table (shard_table),
    .shard_count (shard_count),
    .push_valid  (push_valid),
    .push_ready  (push_ready)
  );

  // Shards
  logic [SHARDS-1:0]        shard_rsp_valid;
  logic [SHARDS-1:0]        shard_rsp_pop;
  logic [SHARDS-1:0][9:0]   shard_rsp_index;
  logic [SHARDS-1:0][2:0]   shard_rsp_status;
  logic [SHARDS-1:0][15:0]  shard_rsp_tag;
  logic [SHARDS-1:0]        shard_evict_valid;
  logic [SHARDS-1:0]        shard_evict_pop;
  logic [SHARDS-1:0][9:0]   shard_evict_index;
  logic [SHARDS-1:0][127:0] shard_evict_key;
  logic [SHARDS-1:0]        shard_evict_held;
  logic [SHARDS-1:0][10:0]  shard_occupancy;
  logic [SHARDS-1:0][31:0]  shard_evictions;

  for (genvar k = 0; k < SHARDS; k++) begin : g_shard
    shard #(
      .SHARD_ID (2'(k))
    ) u_shard (
      .clk            (clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .run            (run),
      .init_done      (shard_init_done[k]),
      .push_valid     (push_valid[k]),
      .push_ready     (push_ready[k]),
      .push_key       (hash_key),
      .push_op        (hash_op),
      .push_tag       (hash_tag),
      .push_bucket    (hash_bucket),
      .push_signature (hash_signature),
      .rsp_valid      (shard_rsp_valid[k]),
      .rsp_pop        (shard_rsp_pop[k]),
      .rsp_index      (shard_rsp_index[k]),
      .rsp_status     (shard_rsp_status[k]),
      .rsp_tag        (shard_rsp_tag[k]),
      .evict_valid    (shard_evict_valid[k]),
      .evict_pop      (shard_evict_pop[k]),
      .evict_index    (shard_evict_index[k]),
      .evict_key      (shard_evict_key[k]),
      .evict_held     (shard_evict_held[k]),
      .occupancy      (shard_occupancy[k]),
      .evictions      (shard_evictions[k])
    );
  end

  // Output merges
  rsp_merge #(
    .SHARDS (SHARDS)
  ) u_rsp_merge (
    .clk          (clk),
    .rst          (core_rst),
    .shard_valid  (shard_rsp_valid),
    .shard_pop    (shard_rsp_pop),
    .shard_index  (shard_rsp_index),
    .shard_status (shard_rsp_status),
    .shard_tag    (shard_rsp_tag),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_handle   (rsp_handle),
    .rsp_status   (rsp_status),
    .rsp_tag      (rsp_tag)
  );

  evict_merge #(
    .SHARDS (SHARDS)
  ) u_evict_merge (
    .clk          (clk),
    .rst          (core_rst),
    .shard_valid  (shard_evict_valid),
    .shard_pop    (shard_evict_pop),
    .shard_index  (shard_evict_index),
    .shard_key    (shard_evict_key),
    .shard_held   (shard_evict_held),
    .evict_valid  (evict_valid),
    .evict_ready  (evict_ready),
    .evict_handle (evict_handle),
    .evict_key    (evict_key)
  );

  // Ring node
  logic [31:0]       ring_seed;
  logic [3:0]        ring_shard_enable;
  logic              running;
  logic              snapshot_valid;
  logic [3:0][10:0]  snapshot_occupancy;
  logic [3:0][31:0]  snapshot_evictions;

  ring_node #(
    .SHARDS  (SHARDS),
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .clk            (ring_clock),
    .rst            (ring_rst),
    .test_enable    (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .seed           (ring_seed),
    .shard_enable   (ring_shard_enable),
    .running        (running),
    .snapshot_valid (snapshot_valid),
    .occupancy      (snapshot_occupancy),
    .evictions      (snapshot_evictions)
  );

  // STATUS bit 0 follows the core only while the counter transfer's sample
  // of rst_n is high: before the core's first reset, run holds its power-up
  // value.
  logic running_sync;
  logic core_released;

  sync_cell u_running_sync (
    .clk (ring_clock),
    .rst (ring_rst),
    .d   (run),
    .q   (running_sync)
  );

  assign running = running_sync & core_released;

  // Seed and shard enables to the core
  // The core needs no sample of ring_rst_n beyond the one that gates the
  // capture here.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(
    .WIDTH (36)
  ) u_config_cdc (
    .test_enable (scan_en),
    .src_clk     (ring_clock),
    .src_rst     (ring_rst),
    .src_reset_n (ring_rst_n),
    .src_enable  (1'b1),
    .src_data    ({ring_seed, ring_shard_enable}),
    .dst_clk     (clk),
    .dst_rst     (core_rst),
    .dst_valid   (config_valid),
    .dst_data    ({config_seed, config_enable}),
    .dst_source_released ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Counter snapshot to the ring, with the counters of absent shards at 0.
  // The source stays idle until the sweep ends. A core reset shorter than a
  // ring cycle can leave extra transitions in the handshake loop, which then
  // reloads the holding register just before the ring side captures it. The
  // idle time lets the loop drain first.
  logic [3:0][10:0] core_occupancy;
  logic [3:0][31:0] core_evictions;

  always_comb begin
    core_occupancy = '0;
    core_evictions = '0;
    for (int k = 0; k < SHARDS; k++) begin
      core_occupancy[k] = shard_occupancy[k];
      core_evictions[k] = shard_evictions[k];
    end
  end

  cdc_handshake #(
    .WIDTH                (172),
    .ACKNOWLEDGE_IN_RESET (1'b1)
  ) u_counter_cdc (
    .test_enable (scan_en),
    .src_clk     (clk),
    .src_rst     (core_rst),
    .src_reset_n (rst_n),
    .src_enable  (swept),
    .src_data    ({core_occupancy, core_evictions}),
    .dst_clk     (ring_clock),
    .dst_rst     (ring_rst),
    .dst_valid   (snapshot_valid),
    .dst_data    ({snapshot_occupancy, snapshot_evictions}),
    .dst_source_released (core_released)
  );

endmodule
