// LRU table reference model

class lru_model;

  typedef enum logic [2:0] {
    HIT      = 3'd0,
    MISS     = 3'd1,
    INSERTED = 3'd2,
    REPLACED = 3'd3,
    EXISTS   = 3'd4,
    DELETED  = 3'd5,
    FULL     = 3'd6,
    ERROR    = 3'd7
  } status_t;

  typedef enum logic [1:0] {
    OP_LOOKUP   = 2'd0,
    OP_INSERT   = 2'd1,
    OP_DELETE   = 2'd2,
    OP_RESERVED = 2'd3
  } op_t;

  typedef struct {
    int unsigned  shard;
    logic [7:0]   bucket;
    logic [12:0]  signature;
    status_t      status;
    logic [11:0]  handle;
    bit           evicted;
    logic [11:0]  evict_handle;
    logic [127:0] evict_key;
    int           way;
  } result_t;

  localparam int SHARD_COUNT = 4;
  localparam int BUCKETS = 256;
  localparam int WAYS = 8;
  localparam int ENTRIES = 1024;
  localparam int STACK_DEPTH = 512;
  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Configuration taken at core start
  logic [31:0] seed;
  logic [3:0]  shard_enable;
  int unsigned enabled_count;
  int unsigned enabled_shard [SHARD_COUNT];

  // Buckets
  bit          way_valid     [SHARD_COUNT][BUCKETS][WAYS];
  logic [12:0] way_signature [SHARD_COUNT][BUCKETS][WAYS];
  logic [9:0]  way_index     [SHARD_COUNT][BUCKETS][WAYS];
  logic [6:0]  tree          [SHARD_COUNT][BUCKETS];
  logic [7:0]  reference     [SHARD_COUNT][BUCKETS];
  logic [127:0] entry_key    [SHARD_COUNT][ENTRIES];

  // Free-index stacks
  logic [9:0]  stack_data [SHARD_COUNT][2][STACK_DEPTH];
  int unsigned stack_size [SHARD_COUNT][2];

  // Counters
  int unsigned occupancy [SHARD_COUNT];
  logic [31:0] evictions [SHARD_COUNT];

  function new();
    reset(32'hFFFF_FFFF, 4'hF);
  endfunction

  // Clear the table and take a new configuration
  function void reset(logic [31:0] seed_value, logic [3:0] enable_value);
    seed = seed_value;
    shard_enable = (enable_value == 4'h0) ? 4'hF : enable_value;

    enabled_count = 0;
    for (int k = 0; k < SHARD_COUNT; k++) begin
      enabled_shard[k] = 0;
    end
    for (int k = 0; k < SHARD_COUNT; k++) begin
      if (shard_enable[k]) begin
        enabled_shard[enabled_count] = k;
        enabled_count++;
      end
    end

    for (int s = 0; s < SHARD_COUNT; s++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_valid[s][b][w] = 0;
          way_signature[s][b][w] = '0;
          way_index[s][b][w] = '0;
        end
        tree[s][b] = '0;
        reference[s][b] = '0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        entry_key[s][i] = '0;
      end

      // Stack s gives out 512*s first, so it is stored with that index on top
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < STACK_DEPTH; j++) begin
          stack_data[s][t][j] = 10'(STACK_DEPTH * t + STACK_DEPTH - 1 - j);
        end
        stack_size[s][t] = STACK_DEPTH;
      end

      occupancy[s] = 0;
      evictions[s] = '0;
    end
  endfunction

  // Seeded CRC-32, MSB first, no reflection or final inversion
  function logic [31:0] crc(logic [127:0] key);
    logic [31:0] value;
    logic feedback;
    value = seed;
    for (int i = 127; i >= 0; i--) begin
      feedback = value[31] ^ key[i];
      value = {value[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  function int unsigned shard_of(logic [127:0] key);
    logic [31:0] value;
    int unsigned position;
    value = crc(key);
    position = (int'(value[31:24]) * enabled_count) >> 8;
    return enabled_shard[position];
  endfunction

  function logic [7:0] bucket_of(logic [127:0] key);
    logic [31:0] value;
    value = crc(key);
    return value[9:2];
  endfunction

  function logic [12:0] signature_of(logic [127:0] key);
    logic [31:0] value;
    value = crc(key);
    return value[22:10];
  endfunction

  // Point every node on the path away from the way
  function void touch(int unsigned s, int unsigned b, int unsigned w);
    logic [6:0] bits;
    bits = tree[s][b];
    bits[0] = (w < 4) ? 1'b1 : 1'b0;
    if (w < 4) begin
      bits[1] = (w < 2) ? 1'b1 : 1'b0;
    end else begin
      bits[2] = (w < 6) ? 1'b1 : 1'b0;
    end
    bits[3 + w / 2] = (w % 2 == 0) ? 1'b1 : 1'b0;
    tree[s][b] = bits;
    reference[s][b][w] = 1'b1;
  endfunction

  // Walk the tree, leaving a half that holds no candidate
  function int unsigned choose_victim(int unsigned s, int unsigned b, logic [7:0] candidates);
    logic [6:0] bits;
    int unsigned half;
    int unsigned quarter;
    int unsigned way;
    bits = tree[s][b];

    half = bits[0];
    if (candidates[4 * half +: 4] == 4'b0) begin
      half = 1 - half;
    end

    quarter = 2 * half + bits[1 + half];
    if (candidates[2 * quarter +: 2] == 2'b0) begin
      quarter = quarter ^ 1;
    end

    way = 2 * quarter + bits[3 + quarter];
    if (candidates[way] == 1'b0) begin
      way = way ^ 1;
    end
    return way;
  endfunction

  function int find_key(int unsigned s, int unsigned b, logic [12:0] signature, logic [127:0] key);
    for (int w = 0; w < WAYS; w++) begin
      if (way_valid[s][b][w] && way_signature[s][b][w] == signature
          && entry_key[s][way_index[s][b][w]] == key) begin
        return w;
      end
    end
    return -1;
  endfunction

  function logic [9:0] pop_index(int unsigned s);
    int unsigned t;
    t = (stack_size[s][1] > stack_size[s][0]) ? 1 : 0;
    stack_size[s][t]--;
    return stack_data[s][t][stack_size[s][t]];
  endfunction

  function void push_index(int unsigned s, logic [9:0] index);
    int unsigned t;
    t = index[9];
    stack_data[s][t][stack_size[s][t]] = index;
    stack_size[s][t]++;
  endfunction

  function int unsigned free_indices(int unsigned s);
    return stack_size[s][0] + stack_size[s][1];
  endfunction

  function int unsigned bucket_fill(int unsigned s, int unsigned b);
    int unsigned count;
    count = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_valid[s][b][w]) begin
        count++;
      end
    end
    return count;
  endfunction

  function bit contains(logic [127:0] key);
    int unsigned s;
    logic [7:0] b;
    s = shard_of(key);
    b = bucket_of(key);
    return find_key(s, b, signature_of(key), key) >= 0;
  endfunction

  // Execute one request
  function result_t execute(logic [127:0] key, logic [1:0] op);
    result_t result;
    logic [31:0] value;
    int unsigned s;
    int unsigned b;
    int found;
    int free_way;
    logic [7:0] valid_ways;
    logic [7:0] candidates;
    logic [9:0] index;
    int unsigned victim;

    value = crc(key);
    s = enabled_shard[(int'(value[31:24]) * enabled_count) >> 8];
    b = value[9:2];

    result.shard = s;
    result.bucket = value[9:2];
    result.signature = value[22:10];
    result.status = ERROR;
    result.handle = '0;
    result.evicted = 0;
    result.evict_handle = '0;
    result.evict_key = '0;
    result.way = -1;

    if (op == OP_RESERVED) begin
      return result;
    end

    found = find_key(s, b, result.signature, key);
    result.way = found;

    // Lookup
    if (op == OP_LOOKUP) begin
      if (found >= 0) begin
        touch(s, b, found);
        result.status = HIT;
        result.handle = {2'(s), way_index[s][b][found]};
      end else begin
        result.status = MISS;
      end
      return result;
    end

    // Delete
    if (op == OP_DELETE) begin
      if (found >= 0) begin
        index = way_index[s][b][found];
        way_valid[s][b][found] = 0;
        reference[s][b][found] = 1'b0;
        push_index(s, index);
        occupancy[s]--;
        result.status = DELETED;
        result.handle = {2'(s), index};
      end else begin
        result.status = MISS;
      end
      return result;
    end

    // Insert of a present key
    if (found >= 0) begin
      touch(s, b, found);
      result.status = EXISTS;
      result.handle = {2'(s), way_index[s][b][found]};
      return result;
    end

    free_way = -1;
    valid_ways = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_valid[s][b][w]) begin
        valid_ways[w] = 1'b1;
      end else begin
        free_way = w;
      end
    end

    // Insert into a free way with a new index
    if (free_way >= 0 && free_indices(s) > 0) begin
      index = pop_index(s);
      way_valid[s][b][free_way] = 1;
      way_signature[s][b][free_way] = result.signature;
      way_index[s][b][free_way] = index;
      entry_key[s][index] = key;
      touch(s, b, free_way);
      occupancy[s]++;
      result.status = INSERTED;
      result.handle = {2'(s), index};
      result.way = free_way;
      return result;
    end

    // Replace a victim
    if (valid_ways != 8'b0) begin
      candidates = valid_ways & ~reference[s][b];
      if (candidates == 8'b0) begin
        reference[s][b] = 8'b0;
        candidates = valid_ways;
      end
      victim = choose_victim(s, b, candidates);
      index = way_index[s][b][victim];
      result.evicted = 1;
      result.evict_handle = {2'(s), index};
      result.evict_key = entry_key[s][index];
      way_signature[s][b][victim] = result.signature;
      entry_key[s][index] = key;
      touch(s, b, victim);
      evictions[s]++;
      result.status = REPLACED;
      result.handle = {2'(s), index};
      result.way = victim;
      return result;
    end

    result.status = FULL;
    return result;
  endfunction

endclass
