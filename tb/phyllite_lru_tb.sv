// Phyllite-LRU testbench

`timescale 1ns/1ps

module phyllite_lru_tb #(
  // Shards of the build under test, which the design's own default sets
  parameter int SHARDS = 4
);

  localparam logic [7:0] NODE_ID = 8'h05;
  localparam logic [7:0] LATER_NODE = 8'h07;
  localparam logic [31:0] ID_VALUE = 32'h4C52_0104;
  localparam logic [127:0] POLYNOMIAL_KEY = 128'h1_04C1_1DB7;
  localparam real RING_PERIOD = 10.0;
  localparam int SWEEP_CYCLES = 256;
  localparam int SNAPSHOT_AGE_NS = 170;

  localparam logic [1:0] LOOKUP = 2'd0;
  localparam logic [1:0] INSERT = 2'd1;
  localparam logic [1:0] DELETE = 2'd2;
  localparam logic [1:0] PEEK = 2'd3;

  localparam int HIT = 0;
  localparam int MISS = 1;
  localparam int INSERTED = 2;
  localparam int REPLACED = 3;
  localparam int EXISTS = 4;
  localparam int DELETED = 5;
  localparam int FULL = 6;
  localparam int ERROR = 7;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_WINDOW = 2;
  localparam int CHECK_ZERO_ENABLE = 3;
  localparam int CHECK_FRESH = 4;

  localparam int RESET_NONE = 0;
  localparam int RESET_ASSERT = 1;
  localparam int RESET_RELEASE = 2;

  typedef struct {
    logic [127:0] key;
    logic [1:0]   op;
    logic [15:0]  tag;
    int           gap;
    bit           wait_ready;
    bit           first_after_start;
    int           expect_status;
    int           expect_handle;
    bit           timed;
  } request_t;

  typedef struct {
    logic [15:0]  tag;
    logic [1:0]   op;
    logic [127:0] key;
    logic [2:0]   status;
    logic [11:0]  handle;
    int           evict_number;
    longint       accept_cycle;
    bit           timed;
  } expected_t;

  typedef struct {
    logic [11:0]  handle;
    logic [127:0] key;
    int           number;
  } expected_evict_t;

  typedef struct {
    logic        valid;
    logic        write;
    logic        ack;
    logic [15:0] addr;
    logic [31:0] data;
    int          check;
    logic [31:0] check_value;
    logic [31:0] check_mask;
    int          reset_action;
  } ring_frame_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_key = '0;
  logic [1:0]   req_op = '0;
  logic [15:0]  req_tag = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [11:0]  rsp_handle;
  logic [2:0]   rsp_status;
  logic [15:0]  rsp_tag;
  logic         evict_valid;
  logic         evict_ready = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .rsp_ready      (rsp_ready),
    .rsp_handle     (rsp_handle),
    .rsp_status     (rsp_status),
    .rsp_tag        (rsp_tag),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run selection
  string test_name = "directed";
  int    seed = 1;
  real   period = 1.0;

  // Core clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock, off the core's edges
  // Keep the ring edges off the core's rising and falling edges, with an
  // offset that is no multiple of half a core period. Coinciding edges
  // leave the order of the samplers, and of the drivers that share the
  // random stream, to the simulator. Every other delay in the bench also
  // ends off both clocks' edges, because Verilator 5.046 misses an edge in
  // the processes waiting for it when a delay ends in the same time step.
  real ring_offset = 3.3;

  // Runs with a slow or a late ring clock set these at time 0, before the
  // offset ends. Any whole number of nanoseconds as the period keeps the
  // edges at 0.3 or 0.8 ns past a whole nanosecond. A stopped clock stays
  // low and gives its first rising edge half a period after it restarts.
  real ring_period = RING_PERIOD;
  bit  ring_clock_stopped = 1'b0;

  initial begin
    void'($value$plusargs("ring_offset_ns=%f", ring_offset));
    #(ring_offset);
    forever begin
      if (ring_clock_stopped) begin
        wait (!ring_clock_stopped);
      end
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Draw one word per statement here and below, because simulators evaluate
  // the operands of a concatenation or the arguments of a call in different
  // orders
  function automatic logic [127:0] random_key();
    logic [127:0] key;
    for (int n = 0; n < 4; n++) begin
      key = {key[95:0], random_word()};
    end
    return key;
  endfunction

  // Bench state
  lru_model model;

  request_t        stimulus [$];
  expected_t       expected_response [4][$];
  expected_evict_t expected_eviction [4][$];
  int              evict_issued [4];
  int              evict_taken [4];

  longint cycle = 0;
  int     error_count = 0;
  int     reset_samples = 0;
  bit     monitor_on = 1'b0;
  bit     core_starting = 1'b0;
  longint release_edge = -1;
  longint start_edge = -1;
  longint model_start_edge = -1;
  realtime start_time = 0;

  bit     presenting = 1'b0;
  bit     head_loaded = 1'b0;
  int     gap_left = 0;
  logic [15:0] next_tag = 16'h0;

  int     rsp_mode = READY_HIGH;
  int     evict_mode = READY_HIGH;
  int     rsp_percent = 100;
  int     evict_percent = 100;

  bit          rsp_hold = 1'b0;
  logic [30:0] rsp_hold_payload = '0;
  bit          evict_hold = 1'b0;
  logic [139:0] evict_hold_payload = '0;

  longint accepted_total = 0;
  longint answered_total = 0;
  longint evicted_total = 0;
  int     status_seen [8];
  int     accepted_ops [4];
  int     answered_by_shard_window [4];
  int     max_timed_latency = 0;
  int     last_latency = 0;
  int     edge_transfers [3];

  // Counter history since core start, for snapshot checks
  int unsigned occupancy_history [4][$];
  logic [31:0] eviction_history [4][$];
  realtime     answered_time [4][$];
  realtime     accepted_time [4][$];

  // Ring register model
  logic [31:0] register_seed = 32'hFFFF_FFFF;
  logic [3:0]  register_enable = 4'hF;
  ring_frame_t ring_stimulus [$];
  ring_frame_t ring_current;
  ring_frame_t ring_expected;
  bit          ring_armed = 1'b0;
  int          ring_pending_check = CHECK_NONE;
  logic [31:0] ring_pending_value = '0;
  logic [31:0] ring_pending_mask = '0;
  int          ring_pending_counter = -1;
  realtime     ring_pending_time = 0;
  int          ring_executed = 0;
  int          ring_passed = 0;

  // Error reporting
  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      $display("%t stopping after %0d errors", $realtime, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string status_name(int status);
    case (status)
      HIT:      return "HIT";
      MISS:     return "MISS";
      INSERTED: return "INSERTED";
      REPLACED: return "REPLACED";
      EXISTS:   return "EXISTS";
      DELETED:  return "DELETED";
      FULL:     return "FULL";
      ERROR:    return "ERROR";
      default:  return "?";
    endcase
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      LOOKUP:  return "lookup";
      INSERT:  return "insert";
      DELETE:  return "delete";
      default: return "peek";
    endcase
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      count += expected_response[k].size() + expected_eviction[k].size();
    end
    return count;
  endfunction

  // Core reset seen at E3
  function automatic void enter_core_reset();
    int dropped;
    dropped = 0;
    for (int k = 0; k < 4; k++) begin
      dropped += expected_response[k].size();
      expected_response[k].delete();
      expected_eviction[k].delete();
      evict_issued[k] = 0;
      evict_taken[k] = 0;
    end
    if (monitor_on) begin
      $display("%t core reset reached E3, %0d requests dropped", $realtime, dropped);
    end
    monitor_on = 1'b1;
    core_starting = 1'b1;
    release_edge = -1;
    model_start_edge = -1;
    rsp_hold = 1'b0;
    evict_hold = 1'b0;
  endfunction

  // Enables of the shards that the build has, none counting as all
  function automatic logic [3:0] built_enable(logic [3:0] enable);
    logic [3:0] built;
    built = 4'((1 << SHARDS) - 1);
    return ((enable & built) == 4'h0) ? built : (enable & built);
  endfunction

  // Core start, at the first edge with req_ready high
  function automatic void enter_core_start();
    if (cycle - release_edge < SWEEP_CYCLES) begin
      fail($sformatf("req_ready rose %0d cycles after the core reset ended, before the table was cleared",
                     cycle - release_edge));
    end
    core_starting = 1'b0;
    start_edge = cycle;
    start_time = $realtime;
    model.reset(register_seed, built_enable(register_enable));
    for (int k = 0; k < 4; k++) begin
      occupancy_history[k].delete();
      eviction_history[k].delete();
      answered_time[k].delete();
      accepted_time[k].delete();
      occupancy_history[k].push_back(0);
      eviction_history[k].push_back(32'h0);
      accepted_ops[k] = 0;
    end
    $display("%t core running, %0d cycles after reset release, seed %h, shard enables %h",
             $realtime, cycle - release_edge, model.seed, model.shard_enable);
  endfunction

  // Request accepted
  function automatic void accept_request();
    lru_model::result_t result;
    expected_t expected;
    expected_evict_t record;
    request_t request;

    request = stimulus[0];
    result = model.execute(req_key, req_op);

    if (request.expect_status >= 0 && int'(result.status) != request.expect_status) begin
      fail($sformatf("case set-up: %s of key %h gives %s in the model, the case expects %s",
                     op_name(req_op), req_key, status_name(int'(result.status)), status_name(request.expect_status)));
    end
    if (request.expect_handle >= 0 && int'(result.handle) != request.expect_handle) begin
      fail($sformatf("case set-up: %s of key %h gives handle %h in the model, the case expects %h",
                     op_name(req_op), req_key, result.handle, request.expect_handle[11:0]));
    end
    if (request.first_after_start && cycle != start_edge) begin
      fail($sformatf("request presented after req_ready rose was accepted %0d cycles after the first edge with req_ready high",
                     cycle - start_edge));
    end

    expected.tag = req_tag;
    expected.op = req_op;
    expected.key = req_key;
    expected.status = result.status;
    expected.handle = result.handle;
    expected.evict_number = -1;
    expected.accept_cycle = cycle;
    expected.timed = request.timed;
    if (result.evicted) begin
      record.handle = result.evict_handle;
      record.key = result.evict_key;
      record.number = evict_issued[result.shard];
      evict_issued[result.shard]++;
      expected_eviction[result.shard].push_back(record);
      expected.evict_number = record.number;
    end
    expected_response[result.shard].push_back(expected);

    accepted_total++;
    accepted_ops[result.shard]++;
    occupancy_history[result.shard].push_back(model.occupancy[result.shard]);
    eviction_history[result.shard].push_back(model.evictions[result.shard]);
    accepted_time[result.shard].push_back($realtime);

    void'(stimulus.pop_front());
    presenting = 1'b0;
    head_loaded = 1'b0;
  endfunction

  function automatic int shard_of_head_tag(logic [15:0] tag);
    for (int k = 0; k < 4; k++) begin
      if (expected_response[k].size() > 0 && expected_response[k][0].tag == tag) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic string head_tags();
    string text;
    text = "";
    for (int k = 0; k < 4; k++) begin
      if (expected_response[k].size() > 0) begin
        text = {text, $sformatf(" shard %0d head tag %h", k, expected_response[k][0].tag)};
      end else begin
        text = {text, $sformatf(" shard %0d empty", k)};
      end
    end
    return text;
  endfunction

  // REPLACED presented only after its eviction was taken
  function automatic void check_presented_response();
    int k;
    if (rsp_status !== 3'(REPLACED)) begin
      return;
    end
    k = shard_of_head_tag(rsp_tag);
    if (k < 0) begin
      return;
    end
    if (expected_response[k][0].evict_number >= evict_taken[k]) begin
      fail($sformatf("REPLACED response tag %h (key %h) presented before its eviction record was taken",
                     rsp_tag, expected_response[k][0].key));
    end
  endfunction

  // Response taken
  // Round-robin check: a shard with a response waiting is passed over at
  // most three times
  bit fairness_on = 1'b0;
  int passed_over [4];

  function automatic void check_turn();
    int served;
    served = -1;
    for (int k = 0; k < 4; k++) begin
      if (expected_response[k].size() > 0 && expected_response[k][0].tag == rsp_tag) begin
        served = k;
      end
    end
    if (served < 0) begin
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (k == served) begin
        passed_over[k] = 0;
      end else if (expected_response[k].size() > 0) begin
        passed_over[k]++;
        if (passed_over[k] > 3) begin
          fail($sformatf("shard %0d passed over %0d times by the response merge", k, passed_over[k]));
        end
      end
    end
  endfunction

  function automatic void take_response();
    expected_t expected;
    int k;
    int latency;

    answered_total++;
    k = shard_of_head_tag(rsp_tag);
    if (k < 0) begin
      fail($sformatf("response tag %h %s handle %h matches no request at the head of a shard:%s",
                     rsp_tag, status_name(int'(rsp_status)), rsp_handle, head_tags()));
      return;
    end
    expected = expected_response[k].pop_front();
    if (rsp_status !== expected.status || rsp_handle !== expected.handle) begin
      fail($sformatf("%s of key %h (tag %h, accepted at cycle %0d): expected %s handle %h, seen %s handle %h",
                     op_name(expected.op), expected.key, expected.tag, expected.accept_cycle,
                     status_name(int'(expected.status)), expected.handle,
                     status_name(int'(rsp_status)), rsp_handle));
    end
    if (expected.status == 3'(REPLACED) && expected.evict_number >= evict_taken[k]) begin
      fail($sformatf("REPLACED response tag %h taken before its eviction record", rsp_tag));
    end

    latency = int'(cycle - expected.accept_cycle);
    last_latency = latency;
    if (expected.timed) begin
      if (latency > max_timed_latency) begin
        max_timed_latency = latency;
      end
      if (latency < 9 || latency > 10) begin
        fail($sformatf("uncontended %s tag %h took %0d cycles", op_name(expected.op), expected.tag, latency));
      end
    end

    status_seen[expected.status]++;
    answered_by_shard_window[k]++;
    answered_time[k].push_back($realtime);
  endfunction

  // Eviction taken
  function automatic void take_eviction();
    expected_evict_t record;
    int k;

    evicted_total++;
    k = int'(evict_handle[11:10]);
    if (expected_eviction[k].size() == 0) begin
      fail($sformatf("eviction of handle %h key %h with no REPLACED insert pending in shard %0d",
                     evict_handle, evict_key, k));
      return;
    end
    record = expected_eviction[k].pop_front();
    if (evict_handle !== record.handle || evict_key !== record.key) begin
      fail($sformatf("eviction in shard %0d: expected handle %h key %h, seen handle %h key %h",
                     k, record.handle, record.key, evict_handle, evict_key));
    end
    evict_taken[k]++;
  endfunction

  // Port checks while the core runs, and at E1 and E2
  function automatic void check_core_ports();
    if (req_ready === 1'bx || rsp_valid === 1'bx || evict_valid === 1'bx) begin
      fail("req_ready, rsp_valid or evict_valid unknown while the core runs");
    end

    if (rsp_hold && (rsp_valid !== 1'b1 || {rsp_handle, rsp_status, rsp_tag} !== rsp_hold_payload)) begin
      fail("response withdrawn or changed before it was taken");
    end
    if (evict_hold && (evict_valid !== 1'b1 || {evict_handle, evict_key} !== evict_hold_payload)) begin
      fail("eviction record withdrawn or changed before it was taken");
    end

    if (rsp_valid === 1'b1) begin
      check_presented_response();
    end

    if (req_valid && req_ready === 1'b1) begin
      if (reset_samples > 0) begin
        edge_transfers[0]++;
      end
      accept_request();
    end
    if (rsp_valid === 1'b1 && rsp_ready) begin
      if (reset_samples > 0) begin
        edge_transfers[1]++;
      end
      if (fairness_on) begin
        check_turn();
      end
      take_response();
    end
    if (evict_valid === 1'b1 && evict_ready) begin
      if (reset_samples > 0) begin
        edge_transfers[2]++;
      end
      take_eviction();
    end

    rsp_hold = (rsp_valid === 1'b1) && !rsp_ready;
    rsp_hold_payload = {rsp_handle, rsp_status, rsp_tag};
    evict_hold = (evict_valid === 1'b1) && !evict_ready;
    evict_hold_payload = {evict_handle, evict_key};
  endfunction

  // Start-up model
  // Follows both resets through their sampling flops, the four-phase
  // transfer of the seed and enables, the sweep and the start, so that the
  // edge at which req_ready first rises is known exactly. The transfer
  // repeats every seven ring cycles while nothing disturbs it.
  logic [1:0] model_core_reset = 2'b11;
  logic [1:0] model_ring_reset = 2'b11;
  logic       model_request = 1'b0;
  logic [1:0] model_acknowledge_sync = 2'b00;
  logic       model_acknowledge_seen = 1'b0;
  logic [1:0] model_request_sync = 2'b00;
  logic       model_acknowledge = 1'b0;
  logic       model_offer = 1'b0;
  int         model_sweep = 0;
  logic       model_run = 1'b0;
  logic       model_ready = 1'b0;

  always @(posedge ring_clk) begin
    model_ring_reset <= {model_ring_reset[0], ring_rst_n !== 1'b1};
    if (model_ring_reset[1]) begin
      model_request <= 1'b0;
      model_acknowledge_sync <= 2'b00;
      model_acknowledge_seen <= 1'b0;
    end else begin
      model_request <= !model_acknowledge_sync[1] && (model_request || !model_acknowledge_seen);
      model_acknowledge_sync <= {model_acknowledge_sync[0], model_acknowledge};
      model_acknowledge_seen <= model_acknowledge_sync[1];
    end
  end

  always @(posedge clk) begin
    model_core_reset <= {model_core_reset[0], rst_n !== 1'b1};
    if (model_core_reset[1]) begin
      model_request_sync <= 2'b00;
      model_acknowledge <= 1'b0;
      model_offer <= 1'b0;
      model_sweep <= 0;
      model_run <= 1'b0;
      model_ready <= 1'b0;
    end else begin
      model_request_sync <= {model_request_sync[0], model_request};
      model_acknowledge <= model_request_sync[1];
      model_offer <= model_request_sync[1] && !model_acknowledge;
      if (model_sweep < SWEEP_CYCLES) begin
        model_sweep <= model_sweep + 1;
      end
      if (model_sweep == SWEEP_CYCLES && model_offer) begin
        model_run <= 1'b1;
      end
      model_ready <= model_run;
    end
  end

  // Rise of req_ready against the model
  function automatic void check_start_edge();
    if (model_start_edge < 0 && model_ready && !model_core_reset[1]) begin
      model_start_edge = cycle;
    end
    if (req_ready === 1'b1 && model_start_edge != cycle) begin
      if (model_start_edge < 0) begin
        fail("req_ready rose earlier than the transfer of the seed and enables allows");
      end else begin
        fail($sformatf("req_ready rose %0d cycles after the edge that the transfer of the seed and enables gives",
                       cycle - model_start_edge));
      end
    end
  endfunction

  // Core port monitor
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      reset_samples++;
    end else begin
      reset_samples = 0;
    end
    if (reset_samples == 3) begin
      enter_core_reset();
    end

    if (monitor_on) begin
      if (reset_samples >= 3) begin
        if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || evict_valid !== 1'b0) begin
          fail($sformatf("handshake signal high %0d edges into the core reset (req_ready %b rsp_valid %b evict_valid %b)",
                         reset_samples, req_ready, rsp_valid, evict_valid));
        end
      end else if (core_starting) begin
        if (release_edge < 0) begin
          release_edge = cycle;
        end
        if (rsp_valid !== 1'b0 || evict_valid !== 1'b0) begin
          fail("rsp_valid or evict_valid high before the core started");
        end
        check_start_edge();
        if (req_ready === 1'b1) begin
          enter_core_start();
        end else if (req_ready !== 1'b0) begin
          fail("req_ready unknown after the core reset");
        end
      end
      if (!core_starting) begin
        check_core_ports();
      end
    end
  end

  // Core input drivers
  // Drive the request and both readies from one process, and step the test
  // tasks on inputs_driven rather than on the falling edge. Processes woken
  // by one edge run in an order that the simulator chooses, and these share
  // the random stream, the stimulus queue and the ready modes.
  event inputs_driven;

  always @(negedge clk) begin
    // Present the head request
    if (stimulus.size() == 0) begin
      req_valid = 1'b0;
    end else if (!presenting) begin
      if (!head_loaded) begin
        gap_left = stimulus[0].gap;
        head_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
        req_valid = 1'b0;
      end else if (stimulus[0].wait_ready && req_ready !== 1'b1) begin
        req_valid = 1'b0;
      end else begin
        req_valid = 1'b1;
        req_key = stimulus[0].key;
        req_op = stimulus[0].op;
        req_tag = stimulus[0].tag;
        presenting = 1'b1;
      end
    end
    if (!req_valid) begin
      req_key = random_key();
      req_op = random_word()[1:0];
      req_tag = random_word()[15:0];
    end

    // Set the readies
    case (rsp_mode)
      READY_HIGH: rsp_ready = 1'b1;
      READY_LOW:  rsp_ready = 1'b0;
      default:    rsp_ready = random_below(100) < rsp_percent;
    endcase
    case (evict_mode)
      READY_HIGH: evict_ready = 1'b1;
      READY_LOW:  evict_ready = 1'b0;
      default:    evict_ready = random_below(100) < evict_percent;
    endcase

    -> inputs_driven;
  end

  // Ring registers
  function automatic void ring_register_reset();
    register_seed = 32'hFFFF_FFFF;
    register_enable = 4'hF;
  endfunction

  function automatic void ring_register_write(logic [7:0] address, logic [31:0] data);
    case (address)
      8'h01:   register_seed = data;
      8'h02:   register_enable = data[3:0];
      default: ;
    endcase
  endfunction

  // Counter read against the history of its shard
  function automatic void check_counter_window(int counter, logic [31:0] value, realtime read_time);
    int k;
    int low;
    int high;
    bit found;
    logic [31:0] candidate;

    k = counter % 4;
    low = answered_time[k].size();
    while (low > 0 && answered_time[k][low - 1] > read_time - SNAPSHOT_AGE_NS) begin
      low--;
    end
    high = occupancy_history[k].size() - 1;
    found = 1'b0;
    for (int n = low; n <= high; n++) begin
      candidate = (counter < 4) ? 32'(occupancy_history[k][n]) : eviction_history[k][n];
      if (candidate == value) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("%s%0d read %0d at %t, the shard held %0d to %0d over the snapshot window",
                     (counter < 4) ? "OCCUPANCY" : "EVICTIONS", k, value, read_time,
                     (counter < 4) ? 32'(occupancy_history[k][low]) : eviction_history[k][low],
                     (counter < 4) ? 32'(occupancy_history[k][high]) : eviction_history[k][high]));
    end
  endfunction

  // OCCUPANCY against the 16-cycle rule, with the node's reset value
  // From the node's reset on, OCCUPANCY reads its reset value 0 until a
  // snapshot arrives, and from then on a snapshot at most 16 ring cycles
  // old. Value n of the shard's history, the occupancy after its n-th
  // accepted request, stands in the shard from the edge at which request n
  // takes effect until request n + 1 does. The bench sees neither edge, so
  // it bounds them: a request takes effect no earlier than the edge at
  // which it is accepted, and no later than the edge at which its response
  // is taken, since a shard answers a request only after its update and the
  // run that uses this check holds rsp_ready high. Value n may therefore
  // have stood within the window [read - SNAPSHOT_AGE_NS, read] only if
  // request n was accepted by the read and request n + 1 was not answered
  // before the window began. SNAPSHOT_AGE_NS is 16 ring cycles and one more
  // for the sampling of the snapshot into the ring domain. With one insert
  // every six cycles and about ten cycles from acceptance to response, the
  // check takes up to about two values that the shard did not yet or no
  // longer hold at the window's ends; a snapshot from before a ring reset
  // of 30 ring cycles is at least 33 cycles old and some 50 inserts behind.
  bit fresh_snapshot_seen = 1'b0;
  int fresh_reads = 0;
  int fresh_zero_reads = 0;
  realtime fresh_first_time = 0;

  function automatic void check_fresh_occupancy(int counter, logic [31:0] value, realtime read_time);
    int k;
    int low;
    int high;
    bit found;
    string note;

    k = counter % 4;
    low = 0;
    while (low < answered_time[k].size() && answered_time[k][low] <= read_time - SNAPSHOT_AGE_NS) begin
      low++;
    end
    high = 0;
    while (high < accepted_time[k].size() && accepted_time[k][high] <= read_time) begin
      high++;
    end
    found = 1'b0;
    for (int n = low; n <= high && n < occupancy_history[k].size(); n++) begin
      if (32'(occupancy_history[k][n]) == value) begin
        found = 1'b1;
      end
    end
    fresh_reads++;
    if (found) begin
      if (!fresh_snapshot_seen) begin
        fresh_first_time = read_time;
      end
      fresh_snapshot_seen = 1'b1;
    end else if (value == 32'h0 && !fresh_snapshot_seen) begin
      fresh_zero_reads++;
    end else begin
      if (high >= occupancy_history[k].size()) begin
        high = occupancy_history[k].size() - 1;
      end
      note = "";
      if (value == 32'h0) begin
        note = ", and a snapshot had arrived since the ring reset";
      end
      fail($sformatf("OCCUPANCY%0d read %0d at %t, the shard held %0d to %0d in the 16 ring cycles before%s",
                     k, value, read_time, occupancy_history[k][low], occupancy_history[k][high], note));
    end
  endfunction

  // Ring driver
  always @(negedge ring_clk) begin
    ring_frame_t frame;
    if (ring_stimulus.size() > 0) begin
      frame = ring_stimulus.pop_front();
    end else begin
      frame.valid = 1'b0;
      frame.write = random_word()[0];
      frame.ack = random_word()[0];
      frame.addr = random_word()[15:0];
      frame.data = random_word();
      frame.check = CHECK_NONE;
      frame.check_value = '0;
      frame.check_mask = '0;
      frame.reset_action = RESET_NONE;
    end
    if (frame.reset_action == RESET_ASSERT) begin
      ring_rst_n = 1'b0;
    end else if (frame.reset_action == RESET_RELEASE) begin
      ring_rst_n = 1'b1;
    end
    ring_in_valid = frame.valid;
    ring_in_write = frame.write;
    ring_in_ack = frame.ack;
    ring_in_addr = frame.addr;
    ring_in_data = frame.data;
    ring_current = frame;
  end

  // Ring monitor
  // The node sees ring_rst_n through two flops, so a frame sampled at an
  // edge follows the pin as it was two edges earlier.
  logic ring_reset_seen1 = 1'b1;
  logic ring_reset_seen2 = 1'b1;

  always @(posedge ring_clk) begin
    ring_frame_t frame;
    logic [7:0] address;

    // Check the frame of the previous edge
    if (ring_armed) begin
      if (ring_out_valid !== ring_expected.valid || ring_out_write !== ring_expected.write
          || ring_out_ack !== ring_expected.ack || ring_out_addr !== ring_expected.addr) begin
        fail($sformatf("ring frame out valid %b write %b ack %b addr %h, expected valid %b write %b ack %b addr %h",
                       ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr,
                       ring_expected.valid, ring_expected.write, ring_expected.ack, ring_expected.addr));
      end else if (ring_pending_check == CHECK_VALUE) begin
        if ((ring_out_data & ring_pending_mask) !== (ring_pending_value & ring_pending_mask)) begin
          fail($sformatf("ring read of register %h returned %h, expected %h under mask %h",
                         ring_expected.addr[7:0], ring_out_data, ring_pending_value, ring_pending_mask));
        end
      end else if (ring_pending_check == CHECK_WINDOW) begin
        check_counter_window(ring_pending_counter, ring_out_data, ring_pending_time);
      end else if (ring_pending_check == CHECK_FRESH) begin
        check_fresh_occupancy(ring_pending_counter, ring_out_data, ring_pending_time);
      end else if (ring_pending_check == CHECK_ZERO_ENABLE) begin
        if (ring_out_data !== 32'h0 && ring_out_data !== 32'hF) begin
          fail($sformatf("SHARD_EN written 0 reads %h", ring_out_data));
        end
      end else if (ring_out_data !== ring_expected.data) begin
        fail($sformatf("ring frame out addr %h data %h, expected data %h",
                       ring_out_addr, ring_out_data, ring_expected.data));
      end
    end

    // Expected output of the frame sampled now
    frame = ring_current;
    frame.valid = ring_in_valid;
    frame.write = ring_in_write;
    frame.ack = ring_in_ack;
    frame.addr = ring_in_addr;
    frame.data = ring_in_data;
    ring_expected = frame;
    ring_pending_check = CHECK_NONE;
    address = frame.addr[7:0];

    if (ring_reset_seen2) begin
      ring_register_reset();
      fresh_snapshot_seen = 1'b0;
      ring_passed++;
    end else if (frame.valid && !frame.ack && frame.addr[15:8] == NODE_ID) begin
      ring_executed++;
      ring_expected.ack = 1'b1;
      if (frame.write) begin
        ring_register_write(address, frame.data);
      end else begin
        case (address)
          8'h00: ring_expected.data = ID_VALUE;
          8'h01: ring_expected.data = register_seed;
          8'h02: ring_expected.data = {28'h0, register_enable};
          8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B: begin
            ring_pending_check = frame.check;
            ring_pending_value = frame.check_value;
            ring_pending_mask = frame.check_mask;
            ring_pending_counter = int'(address) - 4;
            ring_pending_time = $realtime;
            if (address == 8'h03 && frame.check == CHECK_NONE) begin
              ring_pending_check = CHECK_VALUE;
              ring_pending_value = 32'h0;
              ring_pending_mask = 32'hFFFF_FFFC;
            end else if (frame.check == CHECK_NONE) begin
              ring_pending_check = CHECK_VALUE;
              ring_pending_mask = 32'h0;
            end
          end
          default: ring_expected.data = 32'h0;
        endcase
        // Accept a zero enable read back as written or as all enabled
        if (address == 8'h02 && register_enable == 4'h0) begin
          ring_pending_check = CHECK_ZERO_ENABLE;
        end
      end
    end else begin
      ring_passed++;
    end
    ring_reset_seen2 = ring_reset_seen1;
    ring_reset_seen1 = (ring_rst_n !== 1'b1);
    ring_armed = 1'b1;
  end

  // Frame helpers
  function automatic ring_frame_t make_frame(logic [7:0] node, logic [7:0] address, logic write, logic [31:0] data);
    ring_frame_t frame;
    frame.valid = 1'b1;
    frame.write = write;
    frame.ack = 1'b0;
    frame.addr = {node, address};
    frame.data = data;
    frame.check = CHECK_NONE;
    frame.check_value = '0;
    frame.check_mask = '0;
    frame.reset_action = RESET_NONE;
    return frame;
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_stimulus.push_back(make_frame(NODE_ID, address, 1'b1, data));
  endtask

  task automatic ring_read(logic [7:0] address);
    ring_stimulus.push_back(make_frame(NODE_ID, address, 1'b0, random_word()));
  endtask

  task automatic ring_read_value(logic [7:0] address, logic [31:0] value, logic [31:0] mask);
    ring_frame_t frame;
    frame = make_frame(NODE_ID, address, 1'b0, random_word());
    frame.check = CHECK_VALUE;
    frame.check_value = value;
    frame.check_mask = mask;
    ring_stimulus.push_back(frame);
  endtask

  task automatic ring_read_window(logic [7:0] address);
    ring_frame_t frame;
    frame = make_frame(NODE_ID, address, 1'b0, random_word());
    frame.check = CHECK_WINDOW;
    ring_stimulus.push_back(frame);
  endtask

  task automatic ring_wait();
    int limit;
    limit = 0;
    while (ring_stimulus.size() > 0) begin
      @(posedge ring_clk);
      limit++;
      if (limit > 10000) begin
        fail("ring frames not sent");
        return;
      end
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // Request helpers
  function automatic request_t make_request(logic [127:0] key, logic [1:0] op);
    request_t request;
    request.key = key;
    request.op = op;
    request.tag = next_tag;
    next_tag++;
    request.gap = 0;
    request.wait_ready = 1'b0;
    request.first_after_start = 1'b0;
    request.expect_status = -1;
    request.expect_handle = -1;
    request.timed = 1'b0;
    return request;
  endfunction

  task automatic send(logic [127:0] key, logic [1:0] op, int expect_status = -1, int expect_handle = -1, int gap = 0);
    request_t request;
    request = make_request(key, op);
    request.expect_status = expect_status;
    request.expect_handle = expect_handle;
    request.gap = gap;
    stimulus.push_back(request);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (stimulus.size() > 0 || outstanding() > 0) begin
      @(inputs_driven);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d requests unsent, %0d responses or evictions outstanding:%s",
                       stimulus.size(), outstanding(), head_tags()));
        return;
      end
    end
  endtask

  task automatic wait_stimulus(int depth, int limit = 20000);
    int waited;
    waited = 0;
    while (stimulus.size() > depth) begin
      @(inputs_driven);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not accepted for %0d cycles, %0d queued", limit, stimulus.size()));
        return;
      end
    end
  endtask

  task automatic drain();
    rsp_mode = READY_HIGH;
    evict_mode = READY_HIGH;
    wait_idle();
    repeat (30) @(inputs_driven);
    if (outstanding() > 0) begin
      fail("responses outstanding after the drain");
    end
  endtask

  task automatic wait_running(int limit = 5000);
    int waited;
    waited = 0;
    @(inputs_driven);
    while (core_starting || rst_n !== 1'b1) begin
      @(inputs_driven);
      waited++;
      if (waited > limit) begin
        fail("the core did not start");
        return;
      end
    end
  endtask

  // Drop rst_n at a fraction of a cycle after an edge
  // Let held records go at the edge before the fall, so that the next
  // falling edge raises their ready for E1 whatever the fall point.
  task automatic core_reset(real fall_point, real rise_point, int low_cycles, bit take_eviction_late = 1'b0,
                            bit take_response_late = 1'b0);
    @(posedge clk);
    if (take_eviction_late) begin
      evict_mode = READY_HIGH;
    end
    if (take_response_late) begin
      rsp_mode = READY_HIGH;
    end
    #(fall_point * period);
    rst_n = 1'b0;
    $display("%t rst_n low", $realtime);
    repeat (low_cycles) @(posedge clk);
    #(rise_point * period);
    rst_n = 1'b1;
    $display("%t rst_n high", $realtime);
  endtask

  task automatic power_up(bit ring_first = 1'b1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    if (ring_first) begin
      ring_rst_n = 1'b1;
    end
    repeat (6) @(posedge clk);
    #(0.3 * period);
    rst_n = 1'b1;
  endtask

  // Key search on the model's configuration
  function automatic logic [127:0] key_in(int shard, int bucket);
    logic [127:0] key;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      key = random_key();
      if ((shard < 0 || int'(model.shard_of(key)) == shard) && (bucket < 0 || int'(model.bucket_of(key)) == bucket)) begin
        return key;
      end
    end
    fail("no key found for the shard and bucket");
    return key;
  endfunction

  // Keys of one bucket with distinct signatures
  task automatic bucket_keys(int shard, int bucket, int count, output logic [127:0] keys [$]);
    logic [127:0] key;
    logic [12:0] used [$];
    bit clash;
    keys.delete();
    while (keys.size() < count) begin
      key = key_in(shard, bucket);
      clash = 1'b0;
      foreach (used[j]) begin
        if (used[j] == model.signature_of(key)) begin
          clash = 1'b1;
        end
      end
      if (!clash) begin
        used.push_back(model.signature_of(key));
        keys.push_back(key);
      end
    end
  endtask

  function automatic bit bucket_used(logic [127:0] keys [$], logic [127:0] key);
    foreach (keys[j]) begin
      if (model.bucket_of(keys[j]) == model.bucket_of(key)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [127:0] twin_key(logic [127:0] key, int shift);
    return key ^ (POLYNOMIAL_KEY << shift);
  endfunction

  function automatic int handle_of(logic [127:0] key);
    int unsigned s;
    int way;
    s = model.shard_of(key);
    way = model.find_key(s, int'(model.bucket_of(key)), model.signature_of(key), key);
    if (way < 0) begin
      return -1;
    end
    return int'({2'(s), model.way_index[s][model.bucket_of(key)][way]});
  endfunction

  // Way that the next replacement in a full bucket takes
  function automatic int next_victim(int shard, int bucket);
    logic [7:0] valid;
    logic [7:0] candidates;
    for (int w = 0; w < 8; w++) begin
      valid[w] = model.way_valid[shard][bucket][w];
    end
    candidates = valid & ~model.reference[shard][bucket];
    if (candidates == 8'h0) begin
      candidates = valid;
    end
    return int'(model.choose_victim(shard, bucket, candidates));
  endfunction

  function automatic logic [127:0] way_key(int shard, int bucket, int way);
    return model.entry_key[shard][model.way_index[shard][bucket][way]];
  endfunction

  function automatic int store_of(logic [127:0] key);
    return (handle_of(key) >> 9) & 1;
  endfunction

  function automatic int empty_bucket(int shard);
    int bucket;
    bucket = random_below(256);
    while (model.bucket_fill(shard, bucket) != 0) begin
      bucket = (bucket + 1) % 256;
    end
    return bucket;
  endfunction

  // Fill one shard until its free list is empty, leaving one bucket untouched
  task automatic fill_shard(int shard, int spare_bucket, output logic [127:0] keys [$]);
    int count [256];
    logic [127:0] key;
    int placed;
    int b;
    for (int j = 0; j < 256; j++) begin
      count[j] = int'(model.bucket_fill(shard, j));
    end
    placed = 1024 - int'(model.free_indices(shard));
    keys.delete();
    $display("%t filling shard %0d from %0d entries", $realtime, shard, placed);
    while (placed < 1024) begin
      key = key_in(shard, -1);
      b = int'(model.bucket_of(key));
      if (b != spare_bucket && count[b] < 8) begin
        count[b]++;
        placed++;
        keys.push_back(key);
        send(key, INSERT, INSERTED);
        wait_stimulus(8);
      end
    end
    wait_idle();
    if (model.free_indices(shard) != 0) begin
      fail($sformatf("shard %0d still has %0d free indices after the fill", shard, model.free_indices(shard)));
    end
    $display("%t shard %0d full, occupancy %0d", $realtime, shard, model.occupancy[shard]);
  endtask

  // Random traffic over a small key set
  task automatic small_traffic(int count, logic [127:0] keys [$], int max_gap, int lookups = 40, int inserts = 35);
    int r;
    logic [1:0] op;
    logic [127:0] key;
    int gap;
    for (int n = 0; n < count; n++) begin
      r = random_below(100);
      op = (r < lookups) ? LOOKUP : (r < lookups + inserts) ? INSERT : (r < 96) ? DELETE : PEEK;
      key = keys[random_below(keys.size())];
      gap = 0;
      if (max_gap > 0) begin
        gap = random_below(max_gap + 1);
      end
      send(key, op, -1, -1, gap);
      wait_stimulus(6);
    end
  endtask

  // Key set with crowded buckets, twins of equal hash, and loose keys
  task automatic crowded_keys(output logic [127:0] keys [$]);
    logic [127:0] group [$];
    logic [127:0] base;
    keys.delete();
    for (int g = 0; g < 4; g++) begin
      bucket_keys(int'(model.enabled_shard[g % model.enabled_count]), random_below(256), 11, group);
      foreach (group[j]) begin
        keys.push_back(group[j]);
      end
    end
    base = key_in(-1, -1);
    for (int j = 0; j < 5; j++) begin
      keys.push_back(twin_key(base, 3 * j));
    end
    for (int j = 0; j < 12; j++) begin
      keys.push_back(random_key());
    end
  endtask

  // Counters read once the core is quiet
  task automatic check_counters();
    repeat (SNAPSHOT_AGE_NS / 10 * 2) @(posedge ring_clk);
    for (int k = 0; k < 4; k++) begin
      ring_read_value(8'(4 + k), 32'(model.occupancy[k]), 32'hFFFF_FFFF);
      ring_read_value(8'(8 + k), model.evictions[k], 32'hFFFF_FFFF);
    end
    ring_wait();
    $display("%t counters: occupancy %0d %0d %0d %0d, evictions %0d %0d %0d %0d", $realtime,
             model.occupancy[0], model.occupancy[1], model.occupancy[2], model.occupancy[3],
             model.evictions[0], model.evictions[1], model.evictions[2], model.evictions[3]);
  endtask

  // Workload mix with a key pool
  logic [127:0] pool [8192];
  int           pool_size = 0;

  function automatic void pool_add(logic [127:0] key);
    if (pool_size < 8192) begin
      pool[pool_size] = key;
      pool_size++;
    end else begin
      pool[random_below(8192)] = key;
    end
  endfunction

  task automatic send_mixed();
    int r;
    logic [127:0] key;
    r = random_below(100);
    if (r < 80 && pool_size > 0) begin
      send(pool[random_below(pool_size)], LOOKUP);
    end else if (r < 95 || pool_size == 0) begin
      key = random_key();
      pool_add(key);
      send(key, INSERT);
    end else begin
      send(pool[random_below(pool_size)], DELETE);
    end
  endtask

  task automatic fill_table();
    logic [127:0] key;
    bit empty;
    empty = 1'b0;
    while (!empty) begin
      key = random_key();
      pool_add(key);
      send(key, INSERT);
      wait_stimulus(6);
      empty = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (model.shard_enable[k] && model.free_indices(k) > 0) begin
          empty = 1'b0;
        end
      end
    end
    wait_idle();
    $display("%t table filled: occupancy %0d %0d %0d %0d, evictions %0d", $realtime,
             model.occupancy[0], model.occupancy[1], model.occupancy[2], model.occupancy[3], evicted_total);
  endtask

  task automatic measure_mix(int cycles, output real ops_per_cycle);
    longint first_cycle;
    longint first_count;
    for (int n = 0; n < 8; n++) begin
      send_mixed();
    end
    @(inputs_driven);
    first_cycle = cycle;
    first_count = accepted_total;
    $display("%t measuring %0d cycles", $realtime, cycles);
    for (int n = 0; n < cycles; n++) begin
      while (stimulus.size() < 8) begin
        send_mixed();
      end
      @(inputs_driven);
      if (n % 2000 == 1999) begin
        $display("%t %0d cycles, %0d operations", $realtime, cycle - first_cycle, accepted_total - first_count);
      end
    end
    ops_per_cycle = real'(accepted_total - first_count) / real'(cycle - first_cycle);
    $display("%t measured %0d operations in %0d cycles", $realtime, accepted_total - first_count, cycle - first_cycle);
  endtask

  // Latency of one request alone in the block
  // Accept it at a cycle of the given parity, so that a lookup and a peek
  // measured at one parity meet the same parity wait in the shard.
  task automatic latency_alone(logic [127:0] key, logic [1:0] op, int parity, int expect_status, output int latency);
    wait_idle();
    repeat (4) @(inputs_driven);
    while (cycle % 2 != parity) begin
      @(inputs_driven);
    end
    send(key, op, expect_status);
    wait_idle();
    latency = last_latency;
  endtask

  // Measure a peek against a lookup of the same key at both parities
  task automatic compare_latency(logic [127:0] key, int expect_status, string name, output int worst);
    int lookup_latency;
    int peek_latency;
    worst = 0;
    for (int parity = 0; parity < 2; parity++) begin
      latency_alone(key, LOOKUP, parity, expect_status, lookup_latency);
      latency_alone(key, PEEK, parity, expect_status, peek_latency);
      $display("%t %s at parity %0d: lookup %0d cycles, peek %0d cycles", $realtime, name, parity,
               lookup_latency, peek_latency);
      if (peek_latency != lookup_latency) begin
        fail($sformatf("%s: peek took %0d cycles, lookup %0d", name, peek_latency, lookup_latency));
      end
      if (peek_latency > worst) begin
        worst = peek_latency;
      end
    end
  endtask

  // Peek of the next victim, then a lookup of the next one
  // The insert after the peek must replace the peeked way, and the insert
  // after the lookup another way.
  task automatic replace_after_peek(int shard, int bucket, logic [127:0] first_key, logic [127:0] second_key);
    logic [127:0] victim_key;
    int victim;
    int handle;

    // Peek leaves the victim in place
    victim = next_victim(shard, bucket);
    victim_key = way_key(shard, bucket, victim);
    handle = handle_of(victim_key);
    $display("%t shard %0d bucket %0d: peek of victim way %0d, handle %h", $realtime, shard, bucket, victim,
             handle[11:0]);
    send(victim_key, PEEK, HIT, handle);
    send(first_key, INSERT, REPLACED, handle);
    wait_idle();

    // Lookup moves it
    victim = next_victim(shard, bucket);
    victim_key = way_key(shard, bucket, victim);
    handle = handle_of(victim_key);
    send(victim_key, LOOKUP, HIT, handle);
    send(second_key, INSERT, REPLACED);
    wait_idle();
    if (handle_of(victim_key) != handle) begin
      fail($sformatf("case set-up: the insert replaced the way of shard %0d bucket %0d that was looked up",
                     shard, bucket));
    end
  endtask

  // Victim cases in a full bucket whose victim sits in the given key store
  // Lookups first move the victim into that store, so that the peek hits
  // through the store's own compare.
  task automatic peek_and_replace(int shard, int store);
    logic [127:0] keys [$];
    int bucket;
    int victim;

    bucket = empty_bucket(shard);
    bucket_keys(shard, bucket, 10, keys);
    for (int j = 0; j < 8; j++) begin
      send(keys[j], INSERT, INSERTED);
    end
    wait_idle();

    // Steer the victim into the key store
    victim = next_victim(shard, bucket);
    for (int n = 0; n < 8 && store_of(way_key(shard, bucket, victim)) != store; n++) begin
      send(way_key(shard, bucket, victim), LOOKUP, HIT);
      wait_idle();
      victim = next_victim(shard, bucket);
    end
    if (store_of(way_key(shard, bucket, victim)) != store) begin
      fail($sformatf("case set-up: no victim in key store %0d of shard %0d bucket %0d", store, shard, bucket));
    end
    replace_after_peek(shard, bucket, keys[8], keys[9]);

    // Empty the bucket for the cases that follow
    foreach (keys[j]) begin
      send(keys[j], DELETE);
    end
    wait_idle();
  endtask

  // Directed operations
  task automatic test_directed();
    logic [127:0] key;
    logic [127:0] keys [$];
    logic [127:0] spare [$];
    logic [127:0] twins [$];
    int handle;
    int shard;
    int bucket;
    int worst;
    int latency;
    int second;
    request_t request;

    power_up();
    wait_running();

    $display("%t single operations", $realtime);
    key = key_in(1, -1);
    send(key, LOOKUP, MISS, 0);
    send(key, INSERT, INSERTED, {2'd1, 10'd0});
    send(key, LOOKUP, HIT, {2'd1, 10'd0});
    send(key, INSERT, EXISTS, {2'd1, 10'd0});
    send(key, DELETE, DELETED, {2'd1, 10'd0});
    send(key, DELETE, MISS, 0);
    send(key, LOOKUP, MISS, 0);
    send(key, PEEK, MISS, 0);
    wait_idle();
    send(key, INSERT, INSERTED, {2'd1, 10'd0});
    send(key_in(1, -1), INSERT, INSERTED, {2'd1, 10'd512});
    send(key_in(1, -1), INSERT, INSERTED, {2'd1, 10'd1});
    send(key_in(3, -1), INSERT, INSERTED, {2'd3, 10'd0});
    send(key, PEEK, HIT, {2'd1, 10'd0});
    send(key, LOOKUP, HIT, {2'd1, 10'd0});
    wait_idle();

    $display("%t uncontended lookups", $realtime);
    for (int n = 0; n < 16; n++) begin
      repeat (random_below(4)) @(inputs_driven);
      // Keep the draw out of a conditional operator, since Verilator also
      // evaluates a call in its unselected branch
      if (n % 3 == 0) begin
        request = make_request(key, LOOKUP);
      end else begin
        request = make_request(key_in(n % 4, -1), LOOKUP);
      end
      request.timed = 1'b1;
      stimulus.push_back(request);
      wait_idle();
      repeat (12 + n % 2) @(inputs_driven);
    end
    $display("FIGURE lookup_latency_cycles %0d", max_timed_latency);

    $display("%t peeks against lookups, one and two passes", $realtime);
    compare_latency(key, HIT, "hit in one pass", worst);
    compare_latency(key_in(2, -1), MISS, "miss in one pass", latency);
    if (latency > worst) begin
      worst = latency;
    end
    $display("FIGURE peek_latency_cycles %0d", worst);
    // Three keys of one signature in an empty bucket put two ways in one key
    // store, so the later of those two is found in the second pass
    bucket = empty_bucket(3);
    key = key_in(3, bucket);
    twins.delete();
    for (int j = 0; j < 10; j++) begin
      twins.push_back(twin_key(key, 5 * j + 1));
    end
    for (int j = 0; j < 3; j++) begin
      send(twins[j], INSERT, INSERTED);
    end
    wait_idle();
    second = -1;
    for (int j = 1; j < 3; j++) begin
      for (int i = 0; i < j; i++) begin
        if (store_of(twins[i]) == store_of(twins[j])) begin
          second = j;
        end
      end
    end
    compare_latency(twins[second], HIT, "hit in the second pass", latency);
    if (latency <= worst) begin
      fail($sformatf("hit in the second pass took %0d cycles, no more than one pass", latency));
    end
    $display("FIGURE peek_two_pass_latency_cycles %0d", latency);
    compare_latency(twins[3], MISS, "miss after two passes", latency);
    if (latency <= worst) begin
      fail($sformatf("miss after two passes took %0d cycles, no more than one pass", latency));
    end

    // Fill the bucket with the one signature, so that each insert of a new
    // key takes at least four passes. The recency row must not change before
    // the last pass, which reads the bucket afresh.
    for (int j = 3; j < 8; j++) begin
      send(twins[j], INSERT, INSERTED);
    end
    wait_idle();
    replace_after_peek(3, bucket, twins[8], twins[9]);
    foreach (twins[j]) begin
      send(twins[j], DELETE);
    end
    wait_idle();

    $display("%t replacement order in one bucket", $realtime);
    shard = 2;
    bucket = random_below(256);
    bucket_keys(shard, bucket, 12, keys);
    for (int j = 0; j < 8; j++) begin
      send(keys[j], INSERT, INSERTED);
    end
    wait_idle();
    // Every way is referenced, so all bits clear and the tree, all zero, gives way 0
    send(keys[8], INSERT, REPLACED, handle_of(keys[0]));
    wait_idle();
    // Way 0 alone is referenced now, and the tree points to way 4
    send(keys[9], INSERT, REPLACED, handle_of(keys[4]));
    send(keys[0], LOOKUP, MISS, 0);
    send(keys[4], LOOKUP, MISS, 0);
    send(keys[9], LOOKUP, HIT, handle_of(keys[4]));
    wait_idle();
    send(keys[1], LOOKUP, HIT);
    send(keys[6], LOOKUP, HIT);
    send(keys[10], INSERT, REPLACED);
    send(keys[11], INSERT, REPLACED);
    send(keys[8], DELETE, DELETED);
    send(keys[0], INSERT, INSERTED);
    send(keys[5], INSERT);
    send(keys[2], DELETE);
    send(keys[2], INSERT);
    wait_idle();
    foreach (keys[j]) begin
      send(keys[j], LOOKUP);
    end
    wait_idle();

    $display("%t peek and lookup before a replacement, every shard and key store", $realtime);
    for (int k = 0; k < model.enabled_count; k++) begin
      for (int store = 0; store < 2; store++) begin
        peek_and_replace(int'(model.enabled_shard[k]), store);
      end
    end

    $display("%t FULL in an empty bucket of a full shard", $realtime);
    shard = 0;
    bucket = random_below(256);
    fill_shard(shard, bucket, spare);
    bucket_keys(shard, bucket, 3, keys);
    send(keys[0], INSERT, FULL, 0);
    send(keys[0], LOOKUP, MISS, 0);
    send(keys[0], DELETE, MISS, 0);
    handle = handle_of(spare[17]);
    send(spare[17], DELETE, DELETED, handle);
    send(keys[0], INSERT, INSERTED, handle);
    send(keys[1], INSERT, REPLACED, handle);
    send(keys[0], LOOKUP, MISS, 0);
    send(keys[1], LOOKUP, HIT, handle);
    send(keys[2], INSERT, REPLACED, handle);
    wait_idle();
    // Any used bucket of the full shard replaces
    send(key_in(shard, int'(model.bucket_of(spare[3]))), INSERT);
    send(spare[3], LOOKUP);
    wait_idle();

    // Forty deletes push both free-list stacks past their cache, so rows
    // spill to the macro, and forty inserts then take them back through
    // fills; every handle is checked against the model
    $display("%t free-list spills and fills in a full shard", $realtime);
    keys.delete();
    for (int j = 20; j < 60; j++) begin
      send(spare[j], DELETE);
      keys.push_back(key_in(shard, int'(model.bucket_of(spare[j]))));
    end
    wait_idle();
    $display("%t %0d indices free in shard %0d", $realtime, model.free_indices(shard), shard);
    foreach (keys[j]) begin
      send(keys[j], INSERT);
    end
    wait_idle();

    // In each other shard, indices taken through fills are given back in a
    // random order, so the spilled rows differ from the rows first read
    for (int k = 1; k < 4; k++) begin
      $display("%t free-list spills and fills in shard %0d", $realtime, k);
      keys.delete();
      for (int j = 0; j < 48; j++) begin
        keys.push_back(key_in(k, -1));
        send(keys[j], INSERT);
      end
      wait_idle();
      keys.shuffle();
      foreach (keys[j]) begin
        send(keys[j], DELETE, DELETED);
      end
      wait_idle();
      for (int j = 0; j < 48; j++) begin
        send(key_in(k, -1), INSERT);
      end
      wait_idle();
    end

    check_counters();
  endtask

  // Random traffic with backpressure
  task automatic test_random();
    logic [127:0] keys [$];
    logic [127:0] twins [$];
    int shard;

    // Start with a late ring clock at odd seeds and a slow one at even seeds
    // The slow ring clock keeps its period for the rest of the run. The
    // interface sets only a lower bound on the ring clock's period, ten core
    // periods, and gives no rule for changing it while the core runs. The
    // counter reads at the end of the run wait and judge in ring cycles, so
    // they hold at any ring period.
    if ((seed & 1) != 0) begin
      start_late_ring_clock();
    end else begin
      start_slow_ring_clock();
    end
    crowded_keys(keys);

    $display("%t random traffic, both readies random", $realtime);
    rsp_mode = READY_RANDOM;
    evict_mode = READY_RANDOM;
    rsp_percent = 70;
    evict_percent = 50;
    small_traffic(1500, keys, 2);

    $display("%t random traffic, back to back, sparse readies", $realtime);
    rsp_percent = 30;
    evict_percent = 20;
    small_traffic(800, keys, 0);

    $display("%t random traffic, eviction port slow", $realtime);
    rsp_percent = 95;
    evict_percent = 5;
    small_traffic(400, keys, 0);

    $display("%t random traffic, mostly inserts", $realtime);
    rsp_percent = 60;
    evict_percent = 40;
    small_traffic(1000, keys, 1, 20, 65);

    // Two signatures of one bucket, many keys each, so that most operations need extra passes
    $display("%t random traffic on keys of equal hash", $realtime);
    shard = random_below(4);
    bucket_keys(shard, random_below(256), 2, twins);
    for (int j = 0; j < 2; j++) begin
      for (int shift = 0; shift < 8; shift++) begin
        twins.push_back(twin_key(twins[j], 11 * shift + 2));
      end
    end
    rsp_percent = 80;
    evict_percent = 60;
    small_traffic(800, twins, 0, 35, 45);
    drain();

    foreach (keys[j]) begin
      send(keys[j], LOOKUP);
    end
    foreach (twins[j]) begin
      send(twins[j], LOOKUP);
    end
    drain();
    check_counters();
  endtask

  // Hazards
  task automatic test_hazard();
    logic [127:0] keys [$];
    logic [127:0] twins [$];
    logic [127:0] filled [$];
    logic [127:0] neighbours [$];
    logic [127:0] key;
    logic [127:0] fresh;
    int handle;
    int shard;

    power_up();
    wait_running();

    $display("%t back-to-back operations on one bucket", $realtime);
    bucket_keys(1, random_below(256), 10, keys);
    send(keys[0], INSERT, INSERTED);
    send(keys[0], LOOKUP, HIT);
    send(keys[1], INSERT, INSERTED);
    send(keys[0], DELETE, DELETED);
    send(keys[0], LOOKUP, MISS);
    send(keys[0], INSERT, INSERTED);
    send(keys[2], INSERT, INSERTED);
    send(keys[1], LOOKUP, HIT);
    send(keys[1], DELETE, DELETED);
    send(keys[1], DELETE, MISS);
    send(keys[2], LOOKUP, HIT);
    send(keys[1], INSERT, INSERTED);
    wait_idle();
    for (int n = 0; n < 300; n++) begin
      key = keys[random_below(keys.size())];
      send(key, 2'(random_below(3)));
    end
    wait_idle();

    $display("%t back-to-back peeks on one bucket", $realtime);
    keys.delete();
    bucket_keys(1, empty_bucket(1), 10, keys);
    send(keys[0], PEEK, MISS);
    send(keys[0], INSERT, INSERTED);
    send(keys[0], PEEK, HIT);
    send(keys[1], INSERT, INSERTED);
    send(keys[1], PEEK, HIT);
    send(keys[0], LOOKUP, HIT);
    send(keys[0], PEEK, HIT);
    send(keys[0], DELETE, DELETED);
    send(keys[0], PEEK, MISS);
    send(keys[1], PEEK, HIT);
    send(keys[1], DELETE, DELETED);
    send(keys[1], PEEK, MISS);
    wait_idle();
    for (int n = 0; n < 150; n++) begin
      key = keys[random_below(keys.size())];
      send(key, 2'(random_below(4)));
    end
    wait_idle();

    $display("%t two buckets on one key-store row", $realtime);
    shard = 3;
    // Two deletes leave stack 0 two ahead, so the next inserts take entries 1 and 0
    keys.delete();
    while (keys.size() < 6) begin
      key = key_in(shard, -1);
      if (model.bucket_fill(shard, model.bucket_of(key)) == 0 && !bucket_used(keys, key)) begin
        keys.push_back(key);
      end
    end
    send(keys[0], INSERT, INSERTED, {2'(shard), 10'd0});
    send(keys[1], INSERT, INSERTED, {2'(shard), 10'd512});
    send(keys[2], INSERT, INSERTED, {2'(shard), 10'd1});
    send(keys[3], INSERT, INSERTED, {2'(shard), 10'd513});
    send(keys[0], DELETE, DELETED, {2'(shard), 10'd0});
    send(keys[2], DELETE, DELETED, {2'(shard), 10'd1});
    wait_idle();
    send(keys[4], INSERT, INSERTED, {2'(shard), 10'd1});
    send(keys[5], INSERT, INSERTED, {2'(shard), 10'd0});
    send(keys[4], LOOKUP, HIT, {2'(shard), 10'd1});
    send(keys[5], LOOKUP, HIT, {2'(shard), 10'd0});
    send(keys[4], LOOKUP, HIT, {2'(shard), 10'd1});
    wait_idle();
    // Insert into one half and look up the other half's key one slot later
    send(keys[4], DELETE, DELETED, {2'(shard), 10'd1});
    wait_idle();
    send(keys[0], INSERT, INSERTED, {2'(shard), 10'd1});
    send(keys[5], LOOKUP, HIT, {2'(shard), 10'd0});
    send(keys[0], LOOKUP, HIT, {2'(shard), 10'd1});
    send(keys[5], LOOKUP, HIT, {2'(shard), 10'd0});
    wait_idle();

    $display("%t keys of equal shard, bucket and signature", $realtime);
    key = key_in(2, -1);
    twins.delete();
    for (int j = 0; j < 10; j++) begin
      twins.push_back(twin_key(key, 7 * j + 1));
    end
    send(twins[0], INSERT, INSERTED);
    send(twins[1], INSERT, INSERTED);
    send(twins[0], LOOKUP, HIT);
    send(twins[1], LOOKUP, HIT);
    send(twins[2], INSERT, INSERTED);
    wait_idle();
    for (int j = 3; j < 8; j++) begin
      send(twins[j], INSERT, INSERTED);
    end
    send(twins[8], INSERT, REPLACED);
    foreach (twins[j]) begin
      send(twins[j], LOOKUP);
    end
    wait_idle();
    send(twins[3], DELETE, DELETED);
    send(twins[9], INSERT, INSERTED);
    send(twins[9], LOOKUP, HIT);
    send(twins[5], DELETE, DELETED);
    send(twins[5], INSERT, INSERTED);
    send(twins[2], INSERT, EXISTS);
    foreach (twins[j]) begin
      send(twins[j], LOOKUP);
    end
    wait_idle();

    $display("%t insert one cycle after a delete, free list empty", $realtime);
    shard = 0;
    fill_shard(shard, -1, filled);
    for (int n = 0; n < 6; n++) begin
      key = filled[random_below(filled.size())];
      handle = handle_of(key);
      if (handle < 0) begin
        continue;
      end
      fresh = key_in(shard, -1);
      while (model.bucket_fill(shard, model.bucket_of(fresh)) == 8) begin
        fresh = key_in(shard, -1);
      end
      send(key, DELETE, DELETED, handle);
      send(fresh, INSERT, INSERTED, handle);
      send(fresh, LOOKUP, HIT, handle);
      send(key, LOOKUP, MISS, 0);
      wait_idle();
    end
    // Delete and insert of the same key, and into the same bucket
    key = filled[5];
    handle = handle_of(key);
    if (handle >= 0) begin
      send(key, DELETE, DELETED, handle);
      send(key, INSERT, INSERTED, handle);
      send(key, LOOKUP, HIT, handle);
    end
    key = filled[9];
    handle = handle_of(key);
    if (handle >= 0) begin
      send(key, DELETE, DELETED, handle);
      send(key_in(shard, int'(model.bucket_of(key))), INSERT, INSERTED, handle);
    end
    wait_idle();
    // Empty list and a bucket with room: the insert replaces
    key = key_in(shard, -1);
    while (model.bucket_fill(shard, model.bucket_of(key)) == 8 || model.bucket_fill(shard, model.bucket_of(key)) == 0) begin
      key = key_in(shard, -1);
    end
    send(key, INSERT, REPLACED);
    send(key, LOOKUP, HIT);
    wait_idle();
    for (int n = 0; n < 200; n++) begin
      key = filled[random_below(filled.size())];
      send(key, 2'(random_below(3)));
      if (n % 4 == 0) begin
        send(key_in(shard, -1), INSERT);
      end
    end
    wait_idle();

    $display("%t deletes that spill both stacks of a shard to the macro, then inserts that take the indices back", $realtime);
    shard = (shard + 1) % 4;
    keys.delete();
    for (int j = 0; j < 48; j++) begin
      keys.push_back(key_in(shard, -1));
    end
    foreach (keys[j]) begin
      send(keys[j], INSERT);
    end
    wait_idle();
    foreach (keys[j]) begin
      send(keys[j], DELETE);
    end
    wait_idle();
    for (int j = 0; j < 48; j++) begin
      send(key_in(shard, -1), INSERT);
    end
    wait_idle();

    // The shard issues one bucket's operation and the other's in consecutive
    // slots, so a recency select decoded from the younger operation's opcode
    // shows in the insert that follows
    $display("%t peek and lookup of buckets 5 and 9 in consecutive slots", $realtime);
    shard = 3;
    while (model.bucket_fill(shard, 5) != 0 || model.bucket_fill(shard, 9) != 0) begin
      shard--;
      if (shard < 0) begin
        fail("case set-up: no shard with buckets 5 and 9 empty");
        return;
      end
    end
    bucket_keys(shard, 5, 10, keys);
    bucket_keys(shard, 9, 1, neighbours);
    for (int j = 0; j < 8; j++) begin
      send(keys[j], INSERT, INSERTED);
    end
    send(neighbours[0], INSERT, INSERTED);
    wait_idle();

    // Lookup of the victim, then a peek
    key = way_key(shard, 5, next_victim(shard, 5));
    handle = handle_of(key);
    send(key, LOOKUP, HIT, handle);
    send(neighbours[0], PEEK, HIT);
    send(keys[8], INSERT, REPLACED);
    wait_idle();
    if (handle_of(key) != handle) begin
      fail("case set-up: the insert replaced the way that was looked up");
    end

    // Peek of the victim, then a lookup
    key = way_key(shard, 5, next_victim(shard, 5));
    handle = handle_of(key);
    send(key, PEEK, HIT, handle);
    send(neighbours[0], LOOKUP, HIT);
    send(keys[9], INSERT, REPLACED, handle);
    wait_idle();
    check_counters();
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    logic [127:0] keys [$];
    real fall_points [4];
    real rise_points [4];
    int low_cycles [4];
    int response_percents [4];
    int requests_before;
    int responses_before;
    request_t request;
    logic [127:0] key;

    fall_points = '{0.1, 0.45, 0.9, 0.2};
    rise_points = '{0.3, 0.7, 0.95, 0.4};
    low_cycles = '{5, 7, 5, 6};
    response_percents = '{60, 75, 90, 75};

    power_up();
    wait_running();
    crowded_keys(keys);

    for (int round = 0; round < 4; round++) begin
      $display("%t traffic before reset %0d", $realtime, round);
      rsp_mode = READY_RANDOM;
      evict_mode = READY_RANDOM;
      rsp_percent = response_percents[round];
      evict_percent = 40;
      small_traffic(250, keys, 0, 25, 55);
      if (round == 3) begin
        // Hold one response, then queue lookups in three shards to go in back to back over E1 and E2
        drain();
        rsp_mode = READY_LOW;
        send(keys[0], LOOKUP);
        for (int n = 0; n < 40 && rsp_valid !== 1'b1; n++) begin
          @(inputs_driven);
        end
        for (int n = 0; n < 3; n++) begin
          send(key_in(int'(model.enabled_shard[n % model.enabled_count]), -1), LOOKUP);
        end
      end else begin
        if (round == 1) begin
          wait_stimulus(0);
        end else begin
          for (int n = 0; n < 40; n++) begin
            send(keys[random_below(keys.size())], (n % 3 == 0) ? LOOKUP : INSERT);
          end
        end
        evict_mode = READY_LOW;
        for (int n = 0; n < 200 && evict_valid !== 1'b1; n++) begin
          @(inputs_driven);
        end
      end

      requests_before = edge_transfers[0];
      responses_before = edge_transfers[1];
      if (round == 1) begin
        // Reset with the port idle and responses in flight, then present the first request once req_ready is high
        core_reset(fall_points[round], rise_points[round], low_cycles[round], 1'b1);
        key = keys[0];
        request = make_request(key, INSERT);
        request.wait_ready = 1'b1;
        request.first_after_start = 1'b1;
        request.expect_status = INSERTED;
        request.expect_handle = int'({2'(model.shard_of(key)), 10'd0});
        stimulus.push_back(request);
      end else begin
        // Reset with a request held at the port, which goes first after the reset
        core_reset(fall_points[round], rise_points[round], low_cycles[round], 1'b1, round == 3);
        if (stimulus.size() > 0) begin
          stimulus[0].first_after_start = 1'b1;
        end
      end

      // Check the round with every port ready
      if (round == 3 && (edge_transfers[0] - requests_before != 2 || edge_transfers[1] - responses_before != 1)) begin
        fail($sformatf("reset of the idle block took %0d requests and %0d responses at E1 and E2, expected 2 and 1",
                       edge_transfers[0] - requests_before, edge_transfers[1] - responses_before));
      end
      wait_running();
      wait_idle();
      $display("%t transfers at E1 and E2 so far: %0d requests, %0d responses, %0d evictions",
               $realtime, edge_transfers[0], edge_transfers[1], edge_transfers[2]);

      // Counters restart
      drain();
      check_counters();
    end

    small_traffic(200, keys, 1);
    drain();
    if (edge_transfers[0] == 0 || edge_transfers[1] == 0 || edge_transfers[2] == 0) begin
      fail("no request, response or eviction transfer happened at E1 or E2");
    end
  endtask

  // Ring frames around a ring reset pulse
  task automatic ring_pulse(bit write_at_release, logic [31:0] value);
    ring_frame_t frame;
    for (int n = 0; n < 6; n++) begin
      ring_stimulus.push_back(make_frame((n % 2 == 0) ? NODE_ID : LATER_NODE, 8'(n % 3), n % 4 == 3, random_word()));
    end
    frame = make_frame(LATER_NODE, 8'h01, 1'b0, random_word());
    frame.reset_action = RESET_ASSERT;
    ring_stimulus.push_back(frame);
    for (int n = 0; n < 4; n++) begin
      ring_stimulus.push_back(make_frame(NODE_ID, 8'h01, n % 2 == 0, random_word()));
      ring_stimulus.push_back(make_frame(LATER_NODE, 8'h02, 1'b1, random_word()));
    end
    frame = make_frame(NODE_ID, 8'h01, 1'b1, random_word());
    frame.reset_action = RESET_RELEASE;
    ring_stimulus.push_back(frame);
    ring_stimulus.push_back(make_frame(NODE_ID, 8'h02, 1'b1, random_word()));
    ring_stimulus.push_back(make_frame(NODE_ID, 8'h01, write_at_release, value));
    ring_stimulus.push_back(make_frame(NODE_ID, 8'h01, 1'b0, random_word()));
    for (int n = 0; n < 6; n++) begin
      ring_stimulus.push_back(make_frame((n % 2 == 0) ? LATER_NODE : NODE_ID, 8'(n % 3), 1'b0, random_word()));
    end
  endtask

  task automatic test_ring_reset();
    logic [127:0] keys [$];
    int executed_before;

    $display("%t core reset released while the ring stays in reset", $realtime);
    power_up(1'b0);
    repeat (700) @(inputs_driven);
    if (!core_starting) begin
      fail("the core started while the ring was in reset");
    end
    if (req_ready !== 1'b0) begin
      fail("req_ready high while the ring is in reset");
    end
    @(negedge ring_clk);
    #(1.8);
    ring_rst_n = 1'b1;
    wait_ring_last_start();
    crowded_keys(keys);
    small_traffic(100, keys, 0);
    wait_idle();

    $display("%t new seed through a core reset", $realtime);
    ring_write(8'h01, 32'h1234_5678);
    ring_read(8'h01);
    ring_wait();
    repeat (10) @(posedge ring_clk);
    core_reset(0.4, 0.6, 6);
    wait_running();
    if (model.seed != 32'h1234_5678) begin
      fail("the core did not take the written seed");
    end
    crowded_keys(keys);

    for (int pulse = 0; pulse < 2; pulse++) begin
      $display("%t ring reset pulse %0d in mid-traffic", $realtime, pulse);
      executed_before = ring_executed;
      rsp_mode = READY_RANDOM;
      evict_mode = READY_RANDOM;
      rsp_percent = 80;
      evict_percent = 60;
      ring_pulse(pulse == 1, 32'hCAFE_F00D);
      fork
        small_traffic(400, keys, 0);
        ring_wait();
      join
      if (ring_executed == executed_before) begin
        fail("no ring frame executed around the pulse");
      end
      if (model.seed != 32'h1234_5678) begin
        fail("the model lost its seed");
      end
    end
    ring_read_value(8'h01, 32'hCAFE_F00D, 32'hFFFF_FFFF);
    ring_wait();
    drain();
    foreach (keys[j]) begin
      send(keys[j], LOOKUP);
    end
    drain();

    // Snapshots resume after the ring reset
    repeat (30) @(posedge ring_clk);
    ring_read_value(8'h03, 32'h3, 32'hFFFF_FFFF);
    check_counters();

    $display("%t seed written at the first ring edge that executes after the reset, taken at a core reset", $realtime);
    core_reset(0.2, 0.8, 5);
    wait_running();
    if (model.seed != 32'hCAFE_F00D) begin
      fail("the model did not take the seed written at the ring reset release");
    end
    crowded_keys(keys);
    small_traffic(300, keys, 0);
    drain();
    check_counters();

    // Kept last, because its ring reset returns SEED to its reset value
    $display("%t OCCUPANCY of a growing shard around a ring reset of 30 ring cycles", $realtime);
    snapshot_around_ring_reset();
  endtask

  // Start with ring_rst_n released last
  // The node leaves its reset at G3 and sends the seed and enables at once.
  // The core captures them at the third clk edge after G3 and starts at the
  // fourth, and req_ready is high from the fifth, so the first request is
  // accepted at the sixth.
  localparam int RING_LAST_EDGES = 6;

  task automatic wait_ring_last_start();
    realtime release_time;
    longint g3_cycle;
    release_time = $realtime;
    repeat (3) @(posedge ring_clk);
    g3_cycle = cycle;
    if (!core_starting || release_edge < 0 || g3_cycle < release_edge + SWEEP_CYCLES + 2) begin
      fail("ring_rst_n not released last, after the sweep");
    end
    wait_running();
    $display("%t req_ready first high at clk edge %0d after G3, %.1f ns after ring_rst_n rose",
             $realtime, start_edge - g3_cycle, start_time - release_time);
    if (start_edge - g3_cycle != RING_LAST_EDGES) begin
      fail($sformatf("req_ready first high at clk edge %0d after G3, expected edge %0d",
                     start_edge - g3_cycle, RING_LAST_EDGES));
    end
  endtask

  // Start-up with the ring reset released last, then short core resets
  task automatic test_start();
    logic [127:0] keys [$];
    real release_delays [3];
    request_t request;

    release_delays = '{0.3, 5.1, 9.6};
    $display("%t ring clock offset %.2f ns", $realtime, ring_offset);
    power_up(1'b0);

    for (int round = 0; round < 3; round++) begin
      repeat (SWEEP_CYCLES + 40) @(inputs_driven);
      if (!core_starting || req_ready !== 1'b0) begin
        fail("the core started while the ring was in reset");
      end

      // Hold a request at the port through the release, to be taken first
      request = make_request(random_key(), INSERT);
      request.first_after_start = 1'b1;
      stimulus.push_back(request);
      @(posedge ring_clk);
      #(release_delays[round]);
      $display("%t ring_rst_n released %.1f ns after a ring edge", $realtime, release_delays[round]);
      ring_rst_n = 1'b1;
      wait_ring_last_start();
      crowded_keys(keys);
      small_traffic(40, keys, 0);
      wait_idle();

      // Put the ring back into reset, then restart the core under it
      if (round < 2) begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        core_reset(0.45, 0.55, 8);
      end
    end

    // Short core resets that hide one ring sample of the acknowledge. The
    // sample after the first must not start a new transfer.
    for (int hidden = 1; hidden <= 3; hidden++) begin
      $display("%t core reset over ring edge %0d of a transfer", $realtime, hidden);
      @(posedge model_request);
      #(RING_PERIOD * hidden - 7.0);
      core_reset(0.45, 0.55, 5);
      wait_running();
      crowded_keys(keys);
      small_traffic(40, keys, 0);
      wait_idle();
    end
  endtask

  // Start-up from random power-up states, with the ring node's reset and
  // clock last (Phyllite-LRU interface, section "Resets")
  // The ring node's flops hold random values until ring_clk has run into
  // its reset, so the core must not start on anything that the node sends
  // before G3. Inserts of random keys wait at the port from the first cycle;
  // the first is accepted at the first edge with req_ready high, and the
  // answers must follow the reset values of SEED and SHARD_EN.
  task automatic queue_startup_inserts(int count);
    request_t request;
    for (int n = 0; n < count; n++) begin
      request = make_request(random_key(), INSERT);
      request.first_after_start = (n == 0);
      request.expect_status = INSERTED;
      stimulus.push_back(request);
    end
  endtask

  // From the release of ring_rst_n: req_ready low through G3 and first seen
  // high at the sixth clk edge after it, where the request held at the port
  // is accepted; then the answers, and the registers from their reset
  task automatic check_startup_after_ring(string name, realtime clock_start, realtime ring_release);
    longint g3_cycle;
    realtime g3_time;
    logic [127:0] keys [$];

    repeat (3) @(posedge ring_clk);
    g3_cycle = cycle;
    g3_time = $realtime;
    $display("%t G3, %0d clk edges after rst_n was sampled high", $realtime, g3_cycle - release_edge + 1);
    if (release_edge < 0 || g3_cycle < release_edge + SWEEP_CYCLES + 2) begin
      fail("case set-up: G3 came before the sweep was over");
    end
    if (!core_starting) begin
      fail($sformatf("%s: req_ready rose at %t, clk edge %0d after rst_n was sampled high and %0d clk edges before G3 at %t (ring clock started at %t, ring_rst_n rose at %t)",
                     name, start_time, start_edge - release_edge + 1, g3_cycle - start_edge, g3_time,
                     clock_start, ring_release));
    end else begin
      wait_running();
      $display("%t req_ready first high at clk edge %0d after G3, %.1f ns after ring_rst_n rose",
               $realtime, start_edge - g3_cycle, start_time - ring_release);
      if (start_edge - g3_cycle != RING_LAST_EDGES) begin
        fail($sformatf("%s: req_ready first high at clk edge %0d after G3, expected edge %0d",
                       name, start_edge - g3_cycle, RING_LAST_EDGES));
      end
    end
    if (model.seed != 32'hFFFF_FFFF || model.shard_enable != built_enable(4'hF)) begin
      fail("case set-up: the model did not start from the reset values of SEED and SHARD_EN");
    end

    // Answers of the inserts waiting at the port, then lookups of every key
    wait_idle();
    for (int j = 0; j < 8; j++) begin
      keys.push_back(random_key());
      send(keys[j], INSERT, INSERTED);
    end
    foreach (keys[j]) begin
      send(keys[j], (j % 2 == 0) ? LOOKUP : PEEK, HIT);
    end
    wait_idle();

    // The node's registers from their reset
    ring_read_value(8'h00, ID_VALUE, 32'hFFFF_FFFF);
    ring_read_value(8'h01, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    ring_read_value(8'h02, 32'h0000_000F, 32'hFFFF_FFFF);
    ring_read_value(8'h03, 32'h1, 32'hFFFF_FFFD);
    ring_wait();
  endtask

  // Case A: ring_clk stopped until long after the sweep, ring_rst_n low
  // rst_n rises after 40 clk cycles, ring_clk starts 600 to 2,600 clk cycles
  // later with ring_rst_n still low, and ring_rst_n rises 4 to 8 ring cycles
  // after that, at a point of the ring cycle drawn from +seed.
  task automatic start_late_ring_clock();
    int clock_delay;
    int ring_low;
    real phase;
    realtime clock_start;
    realtime ring_release;

    // Before the ring clock's offset ends
    ring_clock_stopped = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clock_delay = 600 + random_below(2001);
    ring_low = 4 + random_below(5);
    // Past a rising clk edge, so that every ring edge falls 0.1 to 0.4 ns
    // off a clk edge
    phase = 0.1 * real'(1 + random_below(4));
    $display("%t ring clock stopped, to start %0d clk cycles after rst_n rises; ring_rst_n low for %0d ring cycles",
             $realtime, clock_delay, ring_low);
    queue_startup_inserts(16);

    repeat (40) @(posedge clk);
    #(0.3 * period);
    rst_n = 1'b1;
    $display("%t rst_n high", $realtime);
    repeat (clock_delay) @(posedge clk);
    #(phase * period);
    ring_clock_stopped = 1'b0;
    clock_start = $realtime;
    $display("%t ring clock started", $realtime);
    // Within the next ring cycle after the last of them, off every edge
    repeat (ring_low) @(posedge ring_clk);
    #(5.25 + real'(random_below(5)));
    ring_rst_n = 1'b1;
    ring_release = $realtime;
    $display("%t ring_rst_n high", $realtime);
    check_startup_after_ring("late ring clock", clock_start, ring_release);
  endtask

  // Case B: both clocks from power-up, ring_clk at 220 to 400 ns
  // rst_n is low for 4 to 20 clk cycles and ring_rst_n for 4 to 8 ring
  // cycles, so the ring node leaves its reset long after the sweep.
  task automatic start_slow_ring_clock();
    int core_low;
    int ring_low;
    realtime ring_release;

    // Before the ring clock's offset ends; a whole number of nanoseconds
    ring_period = real'(220 + random_below(181));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_low = 4 + random_below(17);
    ring_low = 4 + random_below(5);
    $display("%t ring clock period %.0f ns, rst_n low for %0d clk cycles, ring_rst_n for %0d ring cycles",
             $realtime, ring_period, core_low, ring_low);
    queue_startup_inserts(16);

    repeat (core_low) @(posedge clk);
    #(0.3 * period);
    rst_n = 1'b1;
    $display("%t rst_n high", $realtime);
    // In the second half of the ring cycle after the last of them, off
    // every edge of both clocks
    repeat (ring_low) @(posedge ring_clk);
    #(ring_period / 2.0 + 0.25 + real'(random_below(int'(ring_period / 2.0) - 1)));
    ring_rst_n = 1'b1;
    ring_release = $realtime;
    $display("%t ring_rst_n high", $realtime);
    check_startup_after_ring("slow ring clock", 0, ring_release);
  endtask

  // OCCUPANCY in every ring cycle around a ring reset of 30 ring cycles
  // Inserts into one shard, one every sixth cycle, make its occupancy
  // grow at every insert. From the node's reset on, every read must give 0
  // until a snapshot arrives, and then a value that the shard held in the
  // 16 ring cycles before the read (check_fresh_occupancy).
  task automatic snapshot_around_ring_reset();
    logic [127:0] keys [$];
    int fill [256];
    logic [127:0] key;
    int shard;
    int b;
    int waited;
    ring_frame_t frame;
    realtime g3_time;

    // Pick an enabled shard with room for every insert
    rsp_mode = READY_HIGH;
    evict_mode = READY_HIGH;
    shard = int'(model.enabled_shard[random_below(model.enabled_count)]);
    for (int j = 0; j < 256; j++) begin
      fill[j] = int'(model.bucket_fill(shard, j));
    end
    if (model.free_indices(shard) < 360) begin
      fail($sformatf("case set-up: shard %0d has %0d free indices, fewer than the inserts", shard,
                     model.free_indices(shard)));
    end
    fresh_reads = 0;
    fresh_zero_reads = 0;

    // Eight ways a bucket and 1,024 indices a shard: every insert stores
    while (keys.size() < 360) begin
      key = key_in(shard, -1);
      b = int'(model.bucket_of(key));
      if (fill[b] < 8) begin
        fill[b]++;
        keys.push_back(key);
      end
    end
    $display("%t %0d inserts into shard %0d, one every sixth cycle", $realtime, keys.size(), shard);
    foreach (keys[j]) begin
      send(keys[j], INSERT, INSERTED, -1, 5);
    end
    waited = 0;
    while (model.occupancy[shard] < 100 && waited < 2000) begin
      @(inputs_driven);
      waited++;
    end

    // Reads in every ring cycle: 20 before the reset, 30 under it, 60 after
    fresh_snapshot_seen = 1'b0;
    for (int n = 0; n < 110; n++) begin
      frame = make_frame(NODE_ID, 8'(4 + shard), 1'b0, random_word());
      frame.check = CHECK_FRESH;
      if (n == 20) begin
        frame.reset_action = RESET_ASSERT;
      end else if (n == 50) begin
        frame.reset_action = RESET_RELEASE;
      end
      ring_stimulus.push_back(frame);
    end
    fork
      ring_wait();
      begin
        @(negedge ring_rst_n);
        $display("%t ring_rst_n low, shard %0d occupancy %0d in the model", $realtime, shard,
                 model.occupancy[shard]);
        if (!fresh_snapshot_seen || fresh_zero_reads != 0) begin
          fail("case set-up: no snapshot read before the ring reset");
        end
        fresh_zero_reads = 0;
        @(posedge ring_rst_n);
        repeat (3) @(posedge ring_clk);
        g3_time = $realtime;
        $display("%t G3, shard %0d occupancy %0d in the model", $realtime, shard, model.occupancy[shard]);
      end
    join
    if (stimulus.size() == 0) begin
      fail("case set-up: the inserts ended before the reads");
    end
    if (!fresh_snapshot_seen || fresh_first_time < g3_time) begin
      fail("no snapshot arrived after the ring reset");
    end else begin
      $display("%t %0d reads of OCCUPANCY%0d checked; after G3, %0d gave the reset value 0, and the first snapshot was read %.0f ring cycles after G3",
               $realtime, fresh_reads, shard, fresh_zero_reads, (fresh_first_time - g3_time) / RING_PERIOD);
    end
    wait_idle();
    ring_read_value(8'h03, 32'h3, 32'hFFFF_FFFF);
    ring_wait();
    check_counters();
  endtask

  task automatic test_snapshot_after_ring_reset();
    power_up();
    wait_running();
    snapshot_around_ring_reset();
  endtask

  // Register access
  task automatic test_ring();
    logic [127:0] keys [$];
    ring_frame_t frame;

    power_up();
    wait_running();
    repeat (30) @(posedge ring_clk);

    $display("%t register reads and writes", $realtime);
    ring_read(8'h00);
    ring_write(8'h00, 32'h0);
    ring_read(8'h00);
    ring_read(8'h01);
    ring_read(8'h02);
    ring_read_value(8'h03, 32'h3, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      ring_read_value(8'(4 + k), 32'h0, 32'hFFFF_FFFF);
    end
    ring_read(8'h0C);
    ring_read(8'h0F);
    ring_read(8'h10);
    ring_read(8'h7F);
    ring_read(8'hFF);
    ring_write(8'h0C, 32'hDEAD_BEEF);
    ring_write(8'h03, 32'hFFFF_FFFF);
    ring_write(8'h04, 32'hFFFF_FFFF);
    ring_read(8'h0C);
    ring_read_value(8'h03, 32'h3, 32'hFFFF_FFFF);
    ring_read_value(8'h04, 32'h0, 32'hFFFF_FFFF);

    $display("%t frames that pass the node", $realtime);
    frame = make_frame(NODE_ID, 8'h01, 1'b0, 32'h1111_2222);
    frame.ack = 1'b1;
    ring_stimulus.push_back(frame);
    frame = make_frame(NODE_ID, 8'h01, 1'b1, 32'h3333_4444);
    frame.ack = 1'b1;
    ring_stimulus.push_back(frame);
    frame = make_frame(NODE_ID, 8'h01, 1'b1, 32'h5555_6666);
    frame.valid = 1'b0;
    ring_stimulus.push_back(frame);
    ring_stimulus.push_back(make_frame(8'h04, 8'h01, 1'b1, 32'h7777_8888));
    ring_stimulus.push_back(make_frame(8'h06, 8'h00, 1'b0, 32'h9999_AAAA));
    ring_stimulus.push_back(make_frame(8'hFF, 8'h01, 1'b0, 32'hBBBB_CCCC));
    ring_read_value(8'h01, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    ring_wait();

    $display("%t counters during traffic", $realtime);
    crowded_keys(keys);
    rsp_mode = READY_RANDOM;
    evict_mode = READY_RANDOM;
    rsp_percent = 80;
    evict_percent = 50;
    // Queue the reads before the fork, whose branches start in an order that
    // the simulator chooses and would both draw from the random stream
    for (int n = 0; n < 96; n++) begin
      ring_read_window(8'(4 + n % 8));
    end
    fork
      small_traffic(1200, keys, 0);
      ring_wait();
    join
    drain();
    check_counters();

    $display("%t seed and enables written, used from the next core reset", $realtime);
    ring_write(8'h01, 32'h9E37_79B9);
    ring_write(8'h02, 32'hFFFF_FFF5);
    ring_read(8'h01);
    ring_read(8'h02);
    ring_wait();
    small_traffic(200, keys, 0);
    drain();
    foreach (keys[j]) begin
      send(keys[j], LOOKUP);
    end
    drain();
    repeat (20) @(posedge ring_clk);

    // Hold the core in reset while the last snapshot is read
    fork
      core_reset(0.6, 0.2, 250);
      begin
        repeat (5) @(posedge ring_clk);
        ring_read_value(8'h03, 32'h2, 32'hFFFF_FFFF);
        for (int k = 0; k < 4; k++) begin
          ring_read_value(8'(4 + k), 32'(model.occupancy[k]), 32'hFFFF_FFFF);
          ring_read_value(8'(8 + k), model.evictions[k], 32'hFFFF_FFFF);
        end
        ring_wait();
      end
    join
    wait_running();
    if (model.seed != 32'h9E37_79B9 || model.shard_enable != 4'h5) begin
      fail("the model did not take the written seed and enables");
    end
    crowded_keys(keys);
    repeat (20) @(posedge ring_clk);
    for (int k = 0; k < 8; k++) begin
      ring_read_value(8'(4 + k), 32'h0, 32'hFFFF_FFFF);
    end
    ring_wait();
    small_traffic(600, keys, 0);
    drain();
    check_counters();
    ring_read_value(8'h03, 32'h3, 32'hFFFF_FFFF);
    ring_wait();

    $display("%t no shard enabled is taken as all enabled", $realtime);
    ring_write(8'h02, 32'h0);
    ring_read(8'h02);
    ring_wait();
    repeat (10) @(posedge ring_clk);
    core_reset(0.45, 0.55, 8);
    wait_running();
    if (model.shard_enable != 4'hF) begin
      fail("zero enables not taken as all enabled");
    end
    crowded_keys(keys);
    small_traffic(400, keys, 0);
    drain();
    check_counters();
  endtask

  // Workload with shard 3 disabled
  task automatic test_three_shards();
    real ops_per_cycle;
    power_up();
    wait_running();
    ring_write(8'h02, 32'h7);
    ring_read(8'h02);
    ring_wait();
    repeat (10) @(posedge ring_clk);
    core_reset(0.45, 0.55, 6);
    wait_running();
    if (model.shard_enable != 4'h7) begin
      fail("the model did not take the three-shard enables");
    end
    fill_table();
    measure_mix(4000, ops_per_cycle);
    $display("FIGURE ops_per_cycle_three_shards %.4f", ops_per_cycle);
    if (ops_per_cycle < 0.95) begin
      fail($sformatf("three shards sustain %.4f operations a cycle, below 0.95", ops_per_cycle));
    end
    if (accepted_ops[3] != 0) begin
      fail("requests reached the disabled shard");
    end
    drain();
    check_counters();
  endtask

  // Responses behind an eviction held at the port
  task automatic test_order();
    logic [127:0] keys [$];
    logic [127:0] others [$];
    logic [127:0] key;
    int held_shard;
    int answered_before [4];

    power_up();
    wait_running();

    for (int round = 0; round < 3; round++) begin
      held_shard = round;
      $display("%t eviction of shard %0d held", $realtime, held_shard);
      bucket_keys(held_shard, random_below(256), 9, keys);
      for (int j = 0; j < 8; j++) begin
        send(keys[j], INSERT, INSERTED);
      end
      others.delete();
      for (int j = 0; j < 24; j++) begin
        others.push_back(key_in((held_shard + 1 + j % 3) % 4, -1));
      end
      wait_idle();

      evict_mode = READY_LOW;
      repeat (3) @(inputs_driven);
      send(keys[8], INSERT, REPLACED);
      send(keys[1], LOOKUP);
      send(key_in(held_shard, -1), INSERT);
      for (int j = 0; j < 24; j++) begin
        send(others[j], (j % 2 == 0) ? INSERT : LOOKUP);
      end
      for (int k = 0; k < 4; k++) begin
        answered_before[k] = answered_by_shard_window[k];
      end
      repeat (150) @(inputs_driven);
      if (stimulus.size() != 0) begin
        fail("requests of other shards held behind the eviction");
      end
      // Another shard may stop too, but only at a REPLACED insert of its own,
      // whose eviction waits behind the held one
      for (int k = 0; k < 4; k++) begin
        if (k != held_shard && expected_response[k].size() != 0
            && expected_response[k][0].status != 3'd3) begin
          fail($sformatf("shard %0d responses stopped behind the eviction of shard %0d", k, held_shard));
        end
      end
      if (expected_response[held_shard].size() != 3) begin
        fail($sformatf("shard %0d answered past its REPLACED insert while the eviction was held", held_shard));
      end
      if (answered_by_shard_window[held_shard] != answered_before[held_shard]) begin
        fail("the held shard answered while its eviction was held");
      end
      evict_mode = (round == 2) ? READY_RANDOM : READY_HIGH;
      evict_percent = 10;
      wait_idle();
      evict_mode = READY_HIGH;
    end

    $display("%t round-robin over four shards with their responses queued", $realtime);
    rsp_mode = READY_LOW;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        send(key_in(k, -1), INSERT, INSERTED);
      end
    end
    wait_stimulus(0);
    repeat (60) @(inputs_driven);
    for (int k = 0; k < 4; k++) begin
      passed_over[k] = 0;
    end
    fairness_on = 1'b1;
    rsp_mode = READY_HIGH;
    wait_idle();
    fairness_on = 1'b0;

    $display("%t replacements in every shard with both readies toggling", $realtime);
    keys.delete();
    for (int k = 0; k < 4; k++) begin
      bucket_keys(k, random_below(256), 10, others);
      foreach (others[j]) begin
        keys.push_back(others[j]);
      end
    end
    rsp_mode = READY_RANDOM;
    evict_mode = READY_RANDOM;
    rsp_percent = 50;
    evict_percent = 15;
    for (int n = 0; n < 600; n++) begin
      key = keys[random_below(keys.size())];
      send(key, (random_below(4) == 0) ? LOOKUP : INSERT);
      wait_stimulus(6);
    end
    drain();
    check_counters();
  endtask

  // Sustained workload
  task automatic test_workload();
    real ops_per_cycle;
    power_up();
    wait_running();
    $display("%t filling the table", $realtime);
    fill_table();
    $display("FIGURE measure_start_ns %.1f", $realtime);
    measure_mix(10000, ops_per_cycle);
    $display("FIGURE measure_end_ns %.1f", $realtime);
    $display("FIGURE ops_per_cycle %.4f", ops_per_cycle);
    if (ops_per_cycle < 0.95) begin
      fail($sformatf("the workload sustains %.4f operations a cycle, below 0.95", ops_per_cycle));
    end
    drain();
  endtask

  // Watchdog
  realtime watchdog_limit = 2000000.0;

  initial begin
    #(0.25);
    forever begin
      #(10000.0);
      if ($realtime > watchdog_limit) begin
        $display("%t watchdog: run not finished", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Main
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int n = 0; n < 8; n++) begin
      void'(random_word());
    end
    for (int s = 0; s < 8; s++) begin
      status_seen[s] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      evict_issued[k] = 0;
      evict_taken[k] = 0;
      accepted_ops[k] = 0;
      answered_by_shard_window[k] = 0;
    end
    for (int j = 0; j < 3; j++) begin
      edge_transfers[j] = 0;
    end
    ring_current = make_frame(8'h00, 8'h00, 1'b0, 32'h0);
    ring_current.valid = 1'b0;
    ring_expected = ring_current;
    model = new();

    $display("%t test %s, seed %0d, core period %.3f ns", $realtime, test_name, seed, period);
    case (test_name)
      "directed":     begin watchdog_limit = 200000.0; test_directed(); end
      "random":       begin watchdog_limit = 200000.0; test_random(); end
      "hazard":       begin watchdog_limit = 200000.0; test_hazard(); end
      "core_reset":   begin watchdog_limit = 200000.0; test_core_reset(); end
      "ring_reset":   begin watchdog_limit = 200000.0; test_ring_reset(); end
      "start":        begin watchdog_limit = 200000.0; test_start(); end
      "ring":         begin watchdog_limit = 200000.0; test_ring(); end
      "three_shards": begin watchdog_limit = 200000.0; test_three_shards(); end
      "order":        begin watchdog_limit = 200000.0; test_order(); end
      "workload":     begin watchdog_limit = 200000.0; test_workload(); end
      "late_ring_clock":           begin watchdog_limit = 200000.0; start_late_ring_clock(); end
      "slow_ring_clock":           begin watchdog_limit = 200000.0; start_slow_ring_clock(); end
      "snapshot_after_ring_reset": begin watchdog_limit = 200000.0; test_snapshot_after_ring_reset(); end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("%t %0d requests, %0d responses, %0d evictions, %0d ring frames executed, %0d passed",
             $realtime, accepted_total, answered_total, evicted_total, ring_executed, ring_passed);
    $display("%t statuses: HIT %0d MISS %0d INSERTED %0d REPLACED %0d EXISTS %0d DELETED %0d FULL %0d ERROR %0d",
             $realtime, status_seen[0], status_seen[1], status_seen[2], status_seen[3],
             status_seen[4], status_seen[5], status_seen[6], status_seen[7]);
    if (test_name == "directed") begin
      // Every status but ERROR, which no opcode gives
      for (int s = 0; s < ERROR; s++) begin
        if (status_seen[s] == 0) begin
          fail($sformatf("status %s never seen", status_name(s)));
        end
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%t %0d errors", $realtime, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
