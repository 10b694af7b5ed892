--- a/tb/phyllite_lru_tb.sv
+++ b/tb/phyllite_lru_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [1:0] LOOKUP = 2'd0;
   localparam logic [1:0] INSERT = 2'd1;
   localparam logic [1:0] DELETE = 2'd2;
-  localparam logic [1:0] RESERVED = 2'd3;
+  localparam logic [1:0] PEEK = 2'd3;
 
   localparam int HIT = 0;
   localparam int MISS = 1;
@@ -252,6 +252,7 @@
   int     accepted_ops [4];
   int     answered_by_shard_window [4];
   int     max_timed_latency = 0;
+  int     last_latency = 0;
   int     edge_transfers [3];
 
   // Counter history since core start, for snapshot checks
@@ -304,7 +305,7 @@
       LOOKUP:  return "lookup";
       INSERT:  return "insert";
       DELETE:  return "delete";
-      default: return "reserved";
+      default: return "peek";
     endcase
   endfunction
 
@@ -510,12 +511,13 @@
     end
 
     latency = int'(cycle - expected.accept_cycle);
+    last_latency = latency;
     if (expected.timed) begin
       if (latency > max_timed_latency) begin
         max_timed_latency = latency;
       end
       if (latency < 9 || latency > 10) begin
-        fail($sformatf("uncontended lookup tag %h took %0d cycles", expected.tag, latency));
+        fail($sformatf("uncontended %s tag %h took %0d cycles", op_name(expected.op), expected.tag, latency));
       end
     end
 
@@ -1125,6 +1127,37 @@
     return int'({2'(s), model.way_index[s][model.bucket_of(key)][way]});
   endfunction
 
+  // Way that the next replacement in a full bucket takes
+  function automatic int next_victim(int shard, int bucket);
+    logic [7:0] valid;
+    logic [7:0] candidates;
+    for (int w = 0; w < 8; w++) begin
+      valid[w] = model.way_valid[shard][bucket][w];
+    end
+    candidates = valid & ~model.reference[shard][bucket];
+    if (candidates == 8'h0) begin
+      candidates = valid;
+    end
+    return int'(model.choose_victim(shard, bucket, candidates));
+  endfunction
+
+  function automatic logic [127:0] way_key(int shard, int bucket, int way);
+    return model.entry_key[shard][model.way_index[shard][bucket][way]];
+  endfunction
+
+  function automatic int store_of(logic [127:0] key);
+    return (handle_of(key) >> 9) & 1;
+  endfunction
+
+  function automatic int empty_bucket(int shard);
+    int bucket;
+    bucket = random_below(256);
+    while (model.bucket_fill(shard, bucket) != 0) begin
+      bucket = (bucket + 1) % 256;
+    end
+    return bucket;
+  endfunction
+
   // Fill one shard until its free list is empty, leaving one bucket untouched
   task automatic fill_shard(int shard, int spare_bucket, output logic [127:0] keys [$]);
     int count [256];
@@ -1163,7 +1196,7 @@
     int gap;
     for (int n = 0; n < count; n++) begin
       r = random_below(100);
-      op = (r < lookups) ? LOOKUP : (r < lookups + inserts) ? INSERT : (r < 96) ? DELETE : RESERVED;
+      op = (r < lookups) ? LOOKUP : (r < lookups + inserts) ? INSERT : (r < 96) ? DELETE : PEEK;
       key = keys[random_below(keys.size())];
       gap = 0;
       if (max_gap > 0) begin
@@ -1279,14 +1312,116 @@
     $display("%t measured %0d operations in %0d cycles", $realtime, accepted_total - first_count, cycle - first_cycle);
   endtask
 
+  // Latency of one request alone in the block
+  // Accept it at a cycle of the given parity, so that a lookup and a peek
+  // measured at one parity meet the same parity wait in the shard.
+  task automatic latency_alone(logic [127:0] key, logic [1:0] op, int parity, int expect_status, output int latency);
+    wait_idle();
+    repeat (4) @(inputs_driven);
+    while (cycle % 2 != parity) begin
+      @(inputs_driven);
+    end
+    send(key, op, expect_status);
+    wait_idle();
+    latency = last_latency;
+  endtask
+
+  // Measure a peek against a lookup of the same key at both parities
+  task automatic compare_latency(logic [127:0] key, int expect_status, string name, output int worst);
+    int lookup_latency;
+    int peek_latency;
+    worst = 0;
+    for (int parity = 0; parity < 2; parity++) begin
+      latency_alone(key, LOOKUP, parity, expect_status, lookup_latency);
+      latency_alone(key, PEEK, parity, expect_status, peek_latency);
+      $display("%t %s at parity %0d: lookup %0d cycles, peek %0d cycles", $realtime, name, parity,
+               lookup_latency, peek_latency);
+      if (peek_latency != lookup_latency) begin
+        fail($sformatf("%s: peek took %0d cycles, lookup %0d", name, peek_latency, lookup_latency));
+      end
+      if (peek_latency > worst) begin
+        worst = peek_latency;
+      end
+    end
+  endtask
+
+  // Peek of the next victim, then a lookup of the next one
+  // The insert after the peek must replace the peeked way, and the insert
+  // after the lookup another way.
+  task automatic replace_after_peek(int shard, int bucket, logic [127:0] first_key, logic [127:0] second_key);
+    logic [127:0] victim_key;
+    int victim;
+    int handle;
+
+    // Peek leaves the victim in place
+    victim = next_victim(shard, bucket);
+    victim_key = way_key(shard, bucket, victim);
+    handle = handle_of(victim_key);
+    $display("%t shard %0d bucket %0d: peek of victim way %0d, handle %h", $realtime, shard, bucket, victim,
+             handle[11:0]);
+    send(victim_key, PEEK, HIT, handle);
+    send(first_key, INSERT, REPLACED, handle);
+    wait_idle();
+
+    // Lookup moves it
+    victim = next_victim(shard, bucket);
+    victim_key = way_key(shard, bucket, victim);
+    handle = handle_of(victim_key);
+    send(victim_key, LOOKUP, HIT, handle);
+    send(second_key, INSERT, REPLACED);
+    wait_idle();
+    if (handle_of(victim_key) != handle) begin
+      fail($sformatf("case set-up: the insert replaced the way of shard %0d bucket %0d that was looked up",
+                     shard, bucket));
+    end
+  endtask
+
+  // Victim cases in a full bucket whose victim sits in the given key store
+  // Lookups first move the victim into that store, so that the peek hits
+  // through the store's own compare.
+  task automatic peek_and_replace(int shard, int store);
+    logic [127:0] keys [$];
+    int bucket;
+    int victim;
+
+    bucket = empty_bucket(shard);
+    bucket_keys(shard, bucket, 10, keys);
+    for (int j = 0; j < 8; j++) begin
+      send(keys[j], INSERT, INSERTED);
+    end
+    wait_idle();
+
+    // Steer the victim into the key store
+    victim = next_victim(shard, bucket);
+    for (int n = 0; n < 8 && store_of(way_key(shard, bucket, victim)) != store; n++) begin
+      send(way_key(shard, bucket, victim), LOOKUP, HIT);
+      wait_idle();
+      victim = next_victim(shard, bucket);
+    end
+    if (store_of(way_key(shard, bucket, victim)) != store) begin
+      fail($sformatf("case set-up: no victim in key store %0d of shard %0d bucket %0d", store, shard, bucket));
+    end
+    replace_after_peek(shard, bucket, keys[8], keys[9]);
+
+    // Empty the bucket for the cases that follow
+    foreach (keys[j]) begin
+      send(keys[j], DELETE);
+    end
+    wait_idle();
+  endtask
+
   // Directed operations
   task automatic test_directed();
     logic [127:0] key;
     logic [127:0] keys [$];
     logic [127:0] spare [$];
+    logic [127:0] twins [$];
     int handle;
     int shard;
     int bucket;
+    int worst;
+    int latency;
+    int second;
     request_t request;
 
     power_up();
@@ -1301,13 +1436,13 @@
     send(key, DELETE, DELETED, {2'd1, 10'd0});
     send(key, DELETE, MISS, 0);
     send(key, LOOKUP, MISS, 0);
-    send(key, RESERVED, ERROR, 0);
+    send(key, PEEK, MISS, 0);
     wait_idle();
     send(key, INSERT, INSERTED, {2'd1, 10'd0});
     send(key_in(1, -1), INSERT, INSERTED, {2'd1, 10'd512});
     send(key_in(1, -1), INSERT, INSERTED, {2'd1, 10'd1});
     send(key_in(3, -1), INSERT, INSERTED, {2'd3, 10'd0});
-    send(key, RESERVED, ERROR, 0);
+    send(key, PEEK, HIT, {2'd1, 10'd0});
     send(key, LOOKUP, HIT, {2'd1, 10'd0});
     wait_idle();
 
@@ -1328,6 +1463,56 @@
     end
     $display("FIGURE lookup_latency_cycles %0d", max_timed_latency);
 
+    $display("%t peeks against lookups, one and two passes", $realtime);
+    compare_latency(key, HIT, "hit in one pass", worst);
+    compare_latency(key_in(2, -1), MISS, "miss in one pass", latency);
+    if (latency > worst) begin
+      worst = latency;
+    end
+    $display("FIGURE peek_latency_cycles %0d", worst);
+    // Three keys of one signature in an empty bucket put two ways in one key
+    // store, so the later of those two is found in the second pass
+    bucket = empty_bucket(3);
+    key = key_in(3, bucket);
+    twins.delete();
+    for (int j = 0; j < 10; j++) begin
+      twins.push_back(twin_key(key, 5 * j + 1));
+    end
+    for (int j = 0; j < 3; j++) begin
+      send(twins[j], INSERT, INSERTED);
+    end
+    wait_idle();
+    second = -1;
+    for (int j = 1; j < 3; j++) begin
+      for (int i = 0; i < j; i++) begin
+        if (store_of(twins[i]) == store_of(twins[j])) begin
+          second = j;
+        end
+      end
+    end
+    compare_latency(twins[second], HIT, "hit in the second pass", latency);
+    if (latency <= worst) begin
+      fail($sformatf("hit in the second pass took %0d cycles, no more than one pass", latency));
+    end
+    $display("FIGURE peek_two_pass_latency_cycles %0d", latency);
+    compare_latency(twins[3], MISS, "miss after two passes", latency);
+    if (latency <= worst) begin
+      fail($sformatf("miss after two passes took %0d cycles, no more than one pass", latency));
+    end
+
+    // Fill the bucket with the one signature, so that each insert of a new
+    // key takes at least four passes. The recency row must not change before
+    // the last pass, which reads the bucket afresh.
+    for (int j = 3; j < 8; j++) begin
+      send(twins[j], INSERT, INSERTED);
+    end
+    wait_idle();
+    replace_after_peek(3, bucket, twins[8], twins[9]);
+    foreach (twins[j]) begin
+      send(twins[j], DELETE);
+    end
+    wait_idle();
+
     $display("%t replacement order in one bucket", $realtime);
     shard = 2;
     bucket = random_below(256);
@@ -1360,6 +1545,13 @@
     end
     wait_idle();
 
+    $display("%t peek and lookup before a replacement, every shard and key store", $realtime);
+    for (int k = 0; k < model.enabled_count; k++) begin
+      for (int store = 0; store < 2; store++) begin
+        peek_and_replace(int'(model.enabled_shard[k]), store);
+      end
+    end
+
     $display("%t FULL in an empty bucket of a full shard", $realtime);
     shard = 0;
     bucket = random_below(256);
@@ -1481,6 +1673,7 @@
     logic [127:0] keys [$];
     logic [127:0] twins [$];
     logic [127:0] filled [$];
+    logic [127:0] neighbours [$];
     logic [127:0] key;
     logic [127:0] fresh;
     int handle;
@@ -1510,6 +1703,28 @@
     end
     wait_idle();
 
+    $display("%t back-to-back peeks on one bucket", $realtime);
+    keys.delete();
+    bucket_keys(1, empty_bucket(1), 10, keys);
+    send(keys[0], PEEK, MISS);
+    send(keys[0], INSERT, INSERTED);
+    send(keys[0], PEEK, HIT);
+    send(keys[1], INSERT, INSERTED);
+    send(keys[1], PEEK, HIT);
+    send(keys[0], LOOKUP, HIT);
+    send(keys[0], PEEK, HIT);
+    send(keys[0], DELETE, DELETED);
+    send(keys[0], PEEK, MISS);
+    send(keys[1], PEEK, HIT);
+    send(keys[1], DELETE, DELETED);
+    send(keys[1], PEEK, MISS);
+    wait_idle();
+    for (int n = 0; n < 150; n++) begin
+      key = keys[random_below(keys.size())];
+      send(key, 2'(random_below(4)));
+    end
+    wait_idle();
+
     $display("%t two buckets on one key-store row", $realtime);
     shard = 3;
     // Two deletes leave stack 0 two ahead, so the next inserts take entries 1 and 0
@@ -1642,6 +1857,45 @@
       send(key_in(shard, -1), INSERT);
     end
     wait_idle();
+
+    // The shard issues one bucket's operation and the other's in consecutive
+    // slots, so a recency select decoded from the younger operation's opcode
+    // shows in the insert that follows
+    $display("%t peek and lookup of buckets 5 and 9 in consecutive slots", $realtime);
+    shard = 3;
+    while (model.bucket_fill(shard, 5) != 0 || model.bucket_fill(shard, 9) != 0) begin
+      shard--;
+      if (shard < 0) begin
+        fail("case set-up: no shard with buckets 5 and 9 empty");
+        return;
+      end
+    end
+    bucket_keys(shard, 5, 10, keys);
+    bucket_keys(shard, 9, 1, neighbours);
+    for (int j = 0; j < 8; j++) begin
+      send(keys[j], INSERT, INSERTED);
+    end
+    send(neighbours[0], INSERT, INSERTED);
+    wait_idle();
+
+    // Lookup of the victim, then a peek
+    key = way_key(shard, 5, next_victim(shard, 5));
+    handle = handle_of(key);
+    send(key, LOOKUP, HIT, handle);
+    send(neighbours[0], PEEK, HIT);
+    send(keys[8], INSERT, REPLACED);
+    wait_idle();
+    if (handle_of(key) != handle) begin
+      fail("case set-up: the insert replaced the way that was looked up");
+    end
+
+    // Peek of the victim, then a lookup
+    key = way_key(shard, 5, next_victim(shard, 5));
+    handle = handle_of(key);
+    send(key, PEEK, HIT, handle);
+    send(neighbours[0], LOOKUP, HIT);
+    send(keys[9], INSERT, REPLACED, handle);
+    wait_idle();
     check_counters();
   endtask
 
@@ -2246,7 +2500,8 @@
              $realtime, status_seen[0], status_seen[1], status_seen[2], status_seen[3],
              status_seen[4], status_seen[5], status_seen[6], status_seen[7]);
     if (test_name == "directed") begin
-      for (int s = 0; s < 8; s++) begin
+      // Every status but ERROR, which no opcode gives
+      for (int s = 0; s < ERROR; s++) begin
         if (status_seen[s] == 0) begin
           fail($sformatf("status %s never seen", status_name(s)));
         end
--- a/model/lru_model.sv
+++ b/model/lru_model.sv
@@ -17,7 +17,7 @@
     OP_LOOKUP   = 2'd0,
     OP_INSERT   = 2'd1,
     OP_DELETE   = 2'd2,
-    OP_RESERVED = 2'd3
+    OP_PEEK     = 2'd3
   } op_t;
 
   typedef struct {
@@ -254,17 +254,15 @@
     result.evict_key = '0;
     result.way = -1;
 
-    if (op == OP_RESERVED) begin
-      return result;
-    end
-
     found = find_key(s, b, result.signature, key);
     result.way = found;
 
-    // Lookup
-    if (op == OP_LOOKUP) begin
+    // Lookup and peek
+    if (op == OP_LOOKUP || op == OP_PEEK) begin
       if (found >= 0) begin
-        touch(s, b, found);
+        if (op == OP_LOOKUP) begin
+          touch(s, b, found);
+        end
         result.status = HIT;
         result.handle = {2'(s), way_index[s][b][found]};
       end else begin
