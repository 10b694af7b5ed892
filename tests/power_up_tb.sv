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
  localparam int REPORT_LIMIT = 20;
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

  // Unknown values
  int    core_edges;
  int    ring_edges;
  int    unknowns;
  int    checks;
  string first_unknown;

  function automatic void check(input string name, input logic unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s at %0t", name, $time);
      end
      if (unknowns <= REPORT_LIMIT) begin
        $display("power-up: %s is unknown at %0t", name, $time);
      end
    end
  endfunction

  // Core domain, checked once the reset has reached every flop
  always @(negedge clk) begin
    core_edges++;
    if (core_edges > CORE_SETTLE) begin
      check("req_ready", $isunknown(req_ready));
      check("rsp_valid", $isunknown(rsp_valid));
      check("evict_valid", $isunknown(evict_valid));
      check("run", $isunknown(dut.u_core_start.run));
      check("request head_valid", $isunknown(dut.u_req_stage.head_valid));
      check("request spare_valid", $isunknown(dut.u_req_stage.spare_valid));
      check("hash_valid", $isunknown(dut.u_hash_unit.hash_valid));
      check("response merge valid", $isunknown(dut.u_rsp_merge.valid_q));
      check("eviction merge valid", $isunknown(dut.u_evict_merge.valid_q));
      check("config transfer valid", $isunknown(dut.u_config_cdc.dst_valid));
      check("config acknowledge", $isunknown(dut.u_config_cdc.acknowledge));
      check("counter request", $isunknown(dut.u_counter_cdc.request));
    end
  end

  for (genvar k = 0; k < SHARDS; k++) begin : g_shard_watch
    always @(negedge clk) begin
      if (core_edges > CORE_SETTLE) begin
        check($sformatf("shard %0d sweep_count", k), $isunknown(dut.g_shard[k].u_shard.sweep_count));
        check($sformatf("shard %0d read_cycle", k), $isunknown(dut.g_shard[k].u_shard.read_cycle));
        check($sformatf("shard %0d queue count", k), $isunknown(dut.g_shard[k].u_shard.u_queue.count));
        check($sformatf("shard %0d queue head_valid", k), $isunknown(dut.g_shard[k].u_shard.head_valid));
        check($sformatf("shard %0d s0_valid", k), $isunknown(dut.g_shard[k].u_shard.s0_valid));
        check($sformatf("shard %0d s1_valid", k), $isunknown(dut.g_shard[k].u_shard.s1_valid));
        check($sformatf("shard %0d wb_valid", k), $isunknown(dut.g_shard[k].u_shard.wb_valid));
        check($sformatf("shard %0d replay_valid", k), $isunknown(dut.g_shard[k].u_shard.replay_valid));
        check($sformatf("shard %0d response FIFO count", k), $isunknown(dut.g_shard[k].u_shard.u_rsp_fifo.count));
        check($sformatf("shard %0d eviction FIFO count", k),
              $isunknown(dut.g_shard[k].u_shard.u_evict_fifo.count));
        check($sformatf("shard %0d response credit", k), $isunknown(dut.g_shard[k].u_shard.u_hazard.rsp_credit));
        check($sformatf("shard %0d eviction credit", k),
              $isunknown(dut.g_shard[k].u_shard.u_hazard.evict_credit));
        check($sformatf("shard %0d free stack 0 count", k),
              $isunknown(dut.g_shard[k].u_shard.u_free_list.count[0]));
        check($sformatf("shard %0d free stack 1 count", k),
              $isunknown(dut.g_shard[k].u_shard.u_free_list.count[1]));
        check($sformatf("shard %0d free stack 0 size", k),
              $isunknown(dut.g_shard[k].u_shard.u_free_list.size[0]));
        check($sformatf("shard %0d free stack 1 size", k),
              $isunknown(dut.g_shard[k].u_shard.u_free_list.size[1]));
      end
    end
  end

  // Ring domain
  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges > RING_SETTLE) begin
      check("ring_out_valid", $isunknown(ring_out_valid));
      check("ring_out_ack", $isunknown(ring_out_ack));
      check("ring_out_write", $isunknown(ring_out_write));
      check("ring running", $isunknown(dut.u_running_sync.q));
      check("config request", $isunknown(dut.u_config_cdc.request));
      check("counter acknowledge", $isunknown(dut.u_counter_cdc.acknowledge));
      check("snapshot valid", $isunknown(dut.u_counter_cdc.dst_valid));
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
    @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_key = key;
    req_tag = req_tag + 16'd1;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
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
    void'($urandom(seed));
    first_key = {$urandom(), $urandom(), $urandom(), $urandom()};
    second_key = {$urandom(), $urandom(), $urandom(), $urandom()};

    // Hold both resets from power-up for several cycles of each clock
    $display("power-up: both resets asserted for %0d ring cycles", RESET_RING_CYCLES);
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

    $display("power-up: %0d core and %0d ring cycles watched, %0d signal samples", core_edges, ring_edges, checks);
    if (unknowns != 0) begin
      $display("power-up: FAIL, %0d unknown samples, the first %s", unknowns, first_unknown);
      $error("unknown control values after reset");
    end else if (responses != REQUESTS) begin
      $display("power-up: FAIL, %0d responses to %0d requests", responses, REQUESTS);
      $error("responses missing");
    end else begin
      $display("power-up: PASS, no control signal unknown after reset");
    end
    $finish;
  end

endmodule
