// Power-up testbench

`timescale 1ns/1ps

module power_up_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.3;
  localparam int SHARDS = 4;
  localparam int RESET_RING_CYCLES = 6;
  localparam int CORE_SETTLE = 4;
  localparam int RING_SETTLE = 4;
  localparam int START_LIMIT = 2000;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int REQUESTS = 7;

  localparam logic [1:0] LOOKUP = 2'd0;
  localparam logic [1:0] INSERT = 2'd1;
  localparam logic [1:0] DELETE = 2'd2;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_key = '0;
  logic [1:0]   req_op = LOOKUP;
  logic [15:0]  req_tag = '0;
  logic         rsp_valid;
  logic [11:0]  rsp_handle;
  logic [2:0]   rsp_status;
  logic [15:0]  rsp_tag;
  logic         evict_valid;
  logic [11:0]  evict_handle;
  logic [127:0] evict_key;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  phyllite_lru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_key        (req_key),
    .req_op         (req_op),
    .req_tag        (req_tag),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_handle     (rsp_handle),
    .rsp_status     (rsp_status),
    .rsp_tag        (rsp_tag),
    .evict_valid    (evict_valid),
    .evict_ready    (1'b1),
    .evict_handle   (evict_handle),
    .evict_key      (evict_key),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Idle ring frames, with the other fields random
  always @(negedge ring_clk) begin
    ring_in_valid = 1'b0;
    ring_in_write = 1'($urandom());
    ring_in_ack = 1'($urandom());
    ring_in_addr = 16'($urandom());
    ring_in_data = $urandom();
  end

  // Unknown values, each signal reported at its first unknown sample
  int    core_edges;
  int    ring_edges;
  logic  core_armed = 1'b0;
  logic  gates_armed = 1'b0;
  logic  ring_gates_armed = 1'b0;
  bit    ring_gates_on_core_reset;
  int    unknowns;
  int    checks;
  int    gates;
  int    gate_samples;
  string first_unknown;
  bit    reported [string];

  function automatic void check(input string name, input logic unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s at %0t", name, $realtime);
      end
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("power-up: %s is unknown at %0t", name, $realtime);
      end
    end
  endfunction

  // Clock gates of the ring domain, armed on the ring reset. Their enables
  // hold the ring's synchronized reset, which is unknown until the second
  // ring_clk edge, long after the core reset has armed the core gates.
  string ring_gates [$] = '{
    "power_up_tb.dut.u_ring_node.u_seed_gate",
    "power_up_tb.dut.u_ring_node.u_enable_gate",
    "power_up_tb.dut.u_config_cdc.u_hold_gate",
    "power_up_tb.dut.u_counter_cdc.u_data_gate"
  };
  int    ring_gates_found;
  int    misclocked_gates;

  function automatic bit watch_gate(input string name);
    gates++;
    foreach (ring_gates[i]) begin
      if (ring_gates[i] == name) begin
        ring_gates_found++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A gate armed on one domain's reset must be clocked by that domain
  function automatic void check_gate_domain(input string name, input bit ring);
    logic domain_clock;
    domain_clock = ring ? dut.ring_clock : clk;
    if (domain_clock !== 1'b1) begin
      misclocked_gates++;
      if (!reported.exists({name, " domain"})) begin
        reported[{name, " domain"}] = 1'b1;
        $display("power-up: %s rose while the %s clock is low", name, ring ? "ring" : "core");
      end
    end
  endfunction

  function automatic void check_gate(input string name, input logic gated_clk);
    gate_samples++;
    check($sformatf("gated clock of %s", name), $isunknown(gated_clk));
  endfunction

  // Core domain, checked after four cycles of the reset, once it has
  // reached every flop, and gated clocks from the first falling edge with
  // the synchronized reset asserted
  always @(negedge clk) begin
    core_edges++;
    core_armed = core_edges > CORE_SETTLE;
    gates_armed = gates_armed || (dut.u_core_reset.rst === 1'b1);
    if (ring_gates_on_core_reset) begin
      ring_gates_armed = gates_armed;
    end
  end

  // Ring-domain gates, from the first falling ring_clk edge with the
  // synchronized ring reset asserted
  always @(negedge ring_clk) begin
    ring_gates_armed = ring_gates_armed || (dut.u_ring_reset.rst === 1'b1);
  end

  // Core outputs and the request path
  always @(negedge clk) begin
    if (core_armed) begin
      check("req_ready", $isunknown(req_ready));
      check("rsp_valid", $isunknown(rsp_valid));
      check("evict_valid", $isunknown(evict_valid));
      if (rsp_valid === 1'b1) begin
        check("response fields", $isunknown({rsp_handle, rsp_status, rsp_tag}));
      end
      if (evict_valid === 1'b1) begin
        check("eviction fields", $isunknown({evict_handle, evict_key}));
      end
      check("core reset synchronizer", $isunknown({dut.u_core_reset.meta, dut.u_core_reset.rst}));
      check("run", $isunknown(dut.u_core_start.run));
      check("shard table", $isunknown({dut.u_core_start.shard_table, dut.u_core_start.shard_count}));
      if (dut.u_core_start.run === 1'b1) begin
        check("seed", $isunknown(dut.u_core_start.seed));
      end
      check("request ready_q", $isunknown(dut.u_req_stage.ready_q));
      check("request head_valid", $isunknown(dut.u_req_stage.head_valid));
      check("request spare_valid", $isunknown(dut.u_req_stage.spare_valid));
      check("hash_valid", $isunknown(dut.u_hash_unit.hash_valid));
      check("dispatch", $isunknown({dut.hash_take, dut.push_valid, dut.push_ready}));
      check("shard init_done", $isunknown(dut.shard_init_done));
      check("shard responses", $isunknown({dut.shard_rsp_valid, dut.shard_rsp_pop}));
      check("shard evictions", $isunknown({dut.shard_evict_valid, dut.shard_evict_pop, dut.shard_evict_held}));
      check("response merge valid", $isunknown(dut.u_rsp_merge.valid_q));
      check("response merge last", $isunknown(dut.u_rsp_merge.last));
      check("eviction merge valid", $isunknown(dut.u_evict_merge.valid_q));
      check("eviction merge last", $isunknown(dut.u_evict_merge.last));
    end
  end

  // Core sides of both transfers
  always @(negedge clk) begin
    if (core_armed) begin
      check("config request synchronizer",
            $isunknown({dut.u_config_cdc.u_request_sync.meta, dut.u_config_cdc.u_request_sync.q}));
      check("config acknowledge", $isunknown(dut.u_config_cdc.acknowledge));
      check("config transfer valid", $isunknown(dut.u_config_cdc.dst_valid));
      check("config transfer data", $isunknown(dut.u_config_cdc.dst_data));
      check("counter request", $isunknown(dut.u_counter_cdc.request));
      check("counter acknowledge_seen", $isunknown(dut.u_counter_cdc.acknowledge_seen));
      check("counter acknowledge synchronizer",
            $isunknown({dut.u_counter_cdc.u_acknowledge_sync.meta, dut.u_counter_cdc.u_acknowledge_sync.q}));
    end
  end

  // Shards: sweep, queue, stage valids, write-back enables, FIFOs, credits
  // and macro enables
  for (genvar k = 0; k < SHARDS; k++) begin : g_shard_watch
    always @(negedge clk) begin
      if (core_armed) begin
        check($sformatf("shard %0d sweep_count", k), $isunknown(dut.g_shard[k].u_shard.sweep_count));
        check($sformatf("shard %0d read_cycle", k), $isunknown(dut.g_shard[k].u_shard.read_cycle));
        check($sformatf("shard %0d occupancy and eviction counters", k),
              $isunknown({dut.g_shard[k].u_shard.occupancy, dut.g_shard[k].u_shard.evictions}));
        check($sformatf("shard %0d queue count", k), $isunknown(dut.g_shard[k].u_shard.u_queue.count));
        check($sformatf("shard %0d queue pointers", k),
              $isunknown({dut.g_shard[k].u_shard.u_queue.write_slot, dut.g_shard[k].u_shard.u_queue.head_slot}));
        check($sformatf("shard %0d queue head_valid", k), $isunknown(dut.g_shard[k].u_shard.head_valid));
        check($sformatf("shard %0d replay_valid", k), $isunknown(dut.g_shard[k].u_shard.replay_valid));
        check($sformatf("shard %0d issue", k), $isunknown(dut.g_shard[k].u_shard.u_hazard.issue));
        check($sformatf("shard %0d s0_valid", k), $isunknown(dut.g_shard[k].u_shard.s0_valid));
        check($sformatf("shard %0d S0 replay and op", k),
              $isunknown({dut.g_shard[k].u_shard.s0_replay, dut.g_shard[k].u_shard.s0_op}));
        check($sformatf("shard %0d s1_valid", k), $isunknown(dut.g_shard[k].u_shard.s1_valid));
        check($sformatf("shard %0d S1 pass and reads", k),
              $isunknown({dut.g_shard[k].u_shard.s1_more_pass, dut.g_shard[k].u_shard.s1_read0,
                          dut.g_shard[k].u_shard.s1_read1}));
        check($sformatf("shard %0d wb_valid", k), $isunknown(dut.g_shard[k].u_shard.wb_valid));
        check($sformatf("shard %0d write-back enables", k),
              $isunknown({dut.g_shard[k].u_shard.wb_bucket_write, dut.g_shard[k].u_shard.wb_recency_write,
                          dut.g_shard[k].u_shard.wb_key_write0, dut.g_shard[k].u_shard.wb_key_write1,
                          dut.g_shard[k].u_shard.wb_push, dut.g_shard[k].u_shard.wb_inserted,
                          dut.g_shard[k].u_shard.wb_replaced, dut.g_shard[k].u_shard.wb_deleted,
                          dut.g_shard[k].u_shard.wb_evict_release}));
        check($sformatf("shard %0d response FIFO count", k), $isunknown(dut.g_shard[k].u_shard.u_rsp_fifo.count));
        check($sformatf("shard %0d response FIFO pointers", k),
              $isunknown({dut.g_shard[k].u_shard.u_rsp_fifo.write_slot, dut.g_shard[k].u_shard.u_rsp_fifo.read_slot}));
        check($sformatf("shard %0d eviction FIFO count", k),
              $isunknown(dut.g_shard[k].u_shard.u_evict_fifo.count));
        check($sformatf("shard %0d eviction FIFO pointers", k),
              $isunknown({dut.g_shard[k].u_shard.u_evict_fifo.write_slot,
                          dut.g_shard[k].u_shard.u_evict_fifo.read_slot}));
        check($sformatf("shard %0d response credit", k), $isunknown(dut.g_shard[k].u_shard.u_hazard.rsp_credit));
        check($sformatf("shard %0d eviction credit", k),
              $isunknown(dut.g_shard[k].u_shard.u_hazard.evict_credit));
        check($sformatf("shard %0d bucket and recency enables", k),
              $isunknown({dut.g_shard[k].u_shard.bucket_ce, dut.g_shard[k].u_shard.bucket_we,
                          dut.g_shard[k].u_shard.recency_ce, dut.g_shard[k].u_shard.recency_we}));
        check($sformatf("shard %0d key store enables", k),
              $isunknown({dut.g_shard[k].u_shard.u_key0.ce, dut.g_shard[k].u_shard.u_key0.we,
                          dut.g_shard[k].u_shard.u_key1.ce, dut.g_shard[k].u_shard.u_key1.we}));
        check($sformatf("shard %0d rsp_valid", k), $isunknown(dut.g_shard[k].u_shard.rsp_valid));
        check($sformatf("shard %0d evict_valid", k), $isunknown(dut.g_shard[k].u_shard.evict_valid));
      end
    end

    // Free list
    always @(negedge clk) begin
      if (core_armed) begin
        for (int s = 0; s < 2; s++) begin
          check($sformatf("shard %0d free stack %0d count", k, s),
                $isunknown(dut.g_shard[k].u_shard.u_free_list.count[s]));
          check($sformatf("shard %0d free stack %0d size", k, s),
                $isunknown(dut.g_shard[k].u_shard.u_free_list.size[s]));
          check($sformatf("shard %0d free stack %0d rows", k, s),
                $isunknown(dut.g_shard[k].u_shard.u_free_list.rows[s]));
        end
        check($sformatf("shard %0d free list turn", k), $isunknown(dut.g_shard[k].u_shard.u_free_list.turn));
        check($sformatf("shard %0d free list fill and spill", k),
              $isunknown({dut.g_shard[k].u_shard.u_free_list.spill_due, dut.g_shard[k].u_shard.u_free_list.spill_stack,
                          dut.g_shard[k].u_shard.u_free_list.fill_due, dut.g_shard[k].u_shard.u_free_list.fill_stack}));
        check($sformatf("shard %0d free list macro access", k),
              $isunknown({dut.g_shard[k].u_shard.u_free_list.store_ce, dut.g_shard[k].u_shard.u_free_list.store_we,
                          dut.g_shard[k].u_shard.u_free_list.store_addr}));
      end
    end
  end

  // Ring domain, its node, and the ring sides of both transfers
  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges > RING_SETTLE) begin
      check("ring_out_valid", $isunknown(ring_out_valid));
      check("ring_out_ack", $isunknown(ring_out_ack));
      check("ring_out_write", $isunknown(ring_out_write));
      check("ring_out_addr", $isunknown(ring_out_addr));
      check("ring_out_data", $isunknown(ring_out_data));
      check("ring reset synchronizer", $isunknown({dut.u_ring_reset.meta, dut.u_ring_reset.rst}));
      check("ring node registers",
            $isunknown({dut.u_ring_node.seed, dut.u_ring_node.shard_enable, dut.u_ring_node.snapshot_seen}));
      check("ring running", $isunknown({dut.u_running_sync.meta, dut.u_running_sync.q}));
      check("config request", $isunknown(dut.u_config_cdc.request));
      check("config acknowledge_seen", $isunknown(dut.u_config_cdc.acknowledge_seen));
      check("config acknowledge synchronizer",
            $isunknown({dut.u_config_cdc.u_acknowledge_sync.meta, dut.u_config_cdc.u_acknowledge_sync.q}));
      check("counter request synchronizer",
            $isunknown({dut.u_counter_cdc.u_request_sync.meta, dut.u_counter_cdc.u_request_sync.q}));
      check("counter acknowledge", $isunknown(dut.u_counter_cdc.acknowledge));
      check("snapshot valid", $isunknown(dut.u_counter_cdc.dst_valid));
      check("snapshot data", $isunknown(dut.u_counter_cdc.dst_data));
    end
  end

  // Responses, taken as soon as they are offered
  int responses;

  always @(negedge clk) begin
    if (rsp_valid === 1'b1) begin
      responses++;
      $display("power-up: response tag %0d status %0d at %0t", rsp_tag, rsp_status, $time);
    end
  end

  // Offer one request and wait until it is taken
  task automatic send(input logic [1:0] op, input logic [127:0] key);
    int waited;
    @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_key = key;
    req_tag = req_tag + 16'd1;
    waited = 0;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited == START_LIMIT) begin
        $display("power-up: FAIL, request %0d not taken within %0d cycles, after %0d unknown samples, the first %s",
                 req_tag, START_LIMIT, unknowns, first_unknown);
        $error("request not taken");
        $finish;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  initial begin
    logic [127:0] first_key;
    logic [127:0] second_key;
    int seed;
    int waited;

    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ring_gates_on_core_reset = $test$plusargs("ring_gates_on_core_reset");
    if (ring_gates_on_core_reset) begin
      $display("power-up: arming the ring-domain gates on the core reset");
    end
    void'($urandom(seed));
    first_key = {$urandom(), $urandom(), $urandom(), $urandom()};
    second_key = {$urandom(), $urandom(), $urandom(), $urandom()};

    // Hold both resets from power-up for several cycles of each clock
    $display("power-up: both resets asserted for %0d ring cycles", RESET_RING_CYCLES);
    #0 $display("power-up: watching the gated clocks of %0d clock gates, %0d of them on the ring reset",
                gates, ring_gates_found);
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("power-up: resets released at %0t after %0d core cycles", $time, core_edges);

    // Sweep and start
    waited = 0;
    while (req_ready !== 1'b1 && waited < START_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      $display("power-up: FAIL, req_ready did not rise within %0d cycles of the release", START_LIMIT);
      $error("core did not start");
      $finish;
    end
    $display("power-up: the core started %0d cycles after the release", waited);

    // A few requests through every stage
    $display("power-up: sending inserts, lookups and a delete");
    send(INSERT, first_key);
    send(LOOKUP, first_key);
    send(INSERT, second_key);
    send(LOOKUP, ~first_key);
    send(DELETE, first_key);
    send(LOOKUP, first_key);
    send(LOOKUP, second_key);
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    $display("power-up: %0d core and %0d ring cycles watched, %0d signal samples, %0d of them gated clocks",
             core_edges, ring_edges, checks, gate_samples);
    if (unknowns != 0) begin
      $display("power-up: FAIL, %0d unknown samples of %0d signals, the first %s", unknowns, reported.num(),
               first_unknown);
      $error("unknown control values after reset");
    end else if (gates == 0 || gate_samples == 0) begin
      $display("power-up: FAIL, no gated clock was watched");
      $error("gated clocks unchecked");
    end else if (ring_gates_found != ring_gates.size()) begin
      $display("power-up: FAIL, %0d of the %0d ring-domain gates found", ring_gates_found, ring_gates.size());
      $error("ring-domain gates missing");
    end else if (misclocked_gates != 0) begin
      $display("power-up: FAIL, %0d gated clock edges outside the domain of their reset", misclocked_gates);
      $error("gate armed on the wrong reset");
    end else if (responses != REQUESTS) begin
      $display("power-up: FAIL, %0d responses to %0d requests", responses, REQUESTS);
      $error("responses missing");
    end else begin
      $display("power-up: PASS, no control signal or gated clock unknown after reset");
    end
    $finish;
  end

endmodule

// Gated clock watch
// An unknown gated clock fails the run at its gate, from the first falling
// clock edge at which the synchronized reset of its domain is asserted
// (the ring reset for the gates listed in the bench, the core reset for
// the others). Before that
// the reset term of each enable is itself unknown, and the edges the reset
// gives afterwards load every gated flop again. The simulator takes a change
// from 0 to X or from X to 1 as a rising edge, so the flops behind the gate
// would load as if clocked, whereas the cell may or may not pulse and leave
// them holding either value. Their contents would then look clean, so the
// gate's output is checked instead, which covers every flop behind it. The
// gate model passes an unknown latched enable to its output while the clock
// is high, and holds it at 0 while the clock is low, so every unknown
// gated clock begins with a change that is sampled here.
module gated_clock_watch (
  input logic clk,
  input logic gated_clk
);

  string name;
  bit    ring;
  logic  armed;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 9);
    ring = power_up_tb.watch_gate(name);
  end

  assign armed = ring ? power_up_tb.ring_gates_armed : power_up_tb.gates_armed;

  // Sample every change, and each rising clock edge once the gate has settled
  always @(gated_clk) begin
    if (armed) begin
      power_up_tb.check_gate(name, gated_clk);
    end
  end

  always @(posedge clk) begin
    #0;
    if (armed) begin
      power_up_tb.check_gate(name, gated_clk);
      power_up_tb.check_gate_domain(name, ring);
    end
  end

endmodule

bind clock_gate gated_clock_watch u_watch (
  .clk       (clk),
  .gated_clk (gated_clk)
);
