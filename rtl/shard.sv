// Table shard

module shard #(
  parameter logic [1:0] SHARD_ID = 2'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         run,
  output logic         init_done,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [127:0] push_key,
  input  logic [1:0]   push_op,
  input  logic [15:0]  push_tag,
  input  logic [7:0]   push_bucket,
  input  logic [12:0]  push_signature,
  output logic         rsp_valid,
  input  logic         rsp_pop,
  output logic [9:0]   rsp_index,
  output logic [2:0]   rsp_status,
  output logic [15:0]  rsp_tag,
  output logic         evict_valid,
  input  logic         evict_pop,
  output logic [9:0]   evict_index,
  output logic [127:0] evict_key,
  input  logic         evict_held,
  output logic [10:0]  occupancy,
  output logic [31:0]  evictions
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_PEEK = 2'd3;

  localparam logic [2:0] ST_HIT = 3'd0;
  localparam logic [2:0] ST_MISS = 3'd1;
  localparam logic [2:0] ST_INSERTED = 3'd2;
  localparam logic [2:0] ST_REPLACED = 3'd3;
  localparam logic [2:0] ST_EXISTS = 3'd4;
  localparam logic [2:0] ST_DELETED = 3'd5;
  localparam logic [2:0] ST_FULL = 3'd6;

  // Lowest set bit, one-hot
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] result;
    logic       seen;
    result = 8'd0;
    seen = 1'b0;
    for (int w = 0; w < 8; w++) begin
      result[w] = bits[w] && !seen;
      seen = seen || bits[w];
    end
    return result;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] result;
    result = 3'd0;
    for (int w = 0; w < 8; w++) begin
      if (onehot[w]) begin
        result = result | 3'(w);
      end
    end
    return result;
  endfunction

  // Mark a way as recently used
  function automatic logic [14:0] touch(input logic [14:0] recency, input logic [2:0] way);
    logic [14:0] result;
    result = recency;
    result[7 + way] = 1'b1;
    result[0] = !way[2];
    result[1 + way[2]] = !way[1];
    result[3 + way[2:1]] = !way[0];
    return result;
  endfunction

  // Walk the tree towards a way of the set
  function automatic logic [7:0] victim(input logic [6:0] tree, input logic [7:0] set);
    logic       side;
    logic [3:0] half;
    logic       pair;
    logic [1:0] two;
    logic       leaf;
    side = tree[0] ? (set[7:4] != 4'd0) : (set[3:0] == 4'd0);
    half = side ? set[7:4] : set[3:0];
    pair = tree[1 + side] ? (half[3:2] != 2'd0) : (half[1:0] == 2'd0);
    two = pair ? half[3:2] : half[1:0];
    leaf = tree[3 + {side, pair}] ? two[1] : !two[0];
    return 8'd1 << {side, pair, leaf};
  endfunction

  // Read parity and init sweep
  logic       read_cycle;
  logic [8:0] sweep_count;
  logic       sweeping;

  assign init_done = sweep_count[8];
  assign sweeping = !sweep_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_cycle <= 1'b0;
      sweep_count <= 9'd0;
    end else begin
      read_cycle <= !read_cycle;
      if (sweeping) begin
        sweep_count <= sweep_count + 9'd1;
      end
    end
  end

  // Queue
  logic         head_valid;
  logic [1:0]   head_slot;
  logic [1:0]   head_op;
  logic [7:0]   head_bucket;
  logic [12:0]  head_signature;
  logic         queue_pop;
  logic [127:0] queue_key;
  logic [15:0]  queue_tag;

  logic         s0_valid;
  logic         s0_replay;
  logic [1:0]   s0_slot;
  logic [1:0]   s0_op;
  logic [7:0]   s0_bucket;
  logic [12:0]  s0_signature;
  logic [7:0]   s0_checked;
  logic         s0_forward;

  shard_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_key       (push_key),
    .push_op        (push_op),
    .push_tag       (push_tag),
    .push_bucket    (push_bucket),
    .push_signature (push_signature),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_op        (head_op),
    .head_bucket    (head_bucket),
    .head_signature (head_signature),
    .pop            (queue_pop),
    .read_slot      (s0_slot),
    .read_key       (queue_key),
    .read_tag       (queue_tag)
  );

  // S1 register. It also serves as the replay register, because the issue
  // behind an operation that needs another pass is held, so nothing reloads
  // it before the replay issues.
  logic         s1_valid;
  logic         s1_more_pass;
  logic         s1_read0;
  logic         s1_read1;
  logic [127:0] s1_key;
  logic [15:0]  s1_tag;
  logic [1:0]   s1_op;
  logic [7:0]   s1_bucket;
  logic [12:0]  s1_signature;
  logic [7:0]   s1_checked;
  logic         s1_found0;
  logic         s1_found1;
  logic [9:0]   s1_index0;
  logic [9:0]   s1_index1;
  logic [7:0]   s1_row0;
  logic [7:0]   s1_row1;
  logic [191:0] s1_bucket_row;
  logic [14:0]  s1_recency_hit0;
  logic [14:0]  s1_recency_hit1;
  logic [14:0]  s1_recency_miss;
  logic [7:0]   s1_place;
  logic [7:0]   s1_free0;
  logic [7:0]   s1_free1;
  logic [9:0]   s1_target;
  logic         s1_take_stack;
  logic         s1_place_new;
  logic         s1_placing;
  logic [2:0]   s1_miss_status;

  logic         replay_valid;

  // Write-back register
  logic         wb_valid;
  logic         wb_bucket_write;
  logic         wb_recency_write;
  logic         wb_key_write0;
  logic         wb_key_write1;
  logic         wb_push;
  logic         wb_inserted;
  logic         wb_replaced;
  logic         wb_deleted;
  logic         wb_evict_release;
  logic [7:0]   wb_bucket;
  logic [191:0] wb_bucket_row;
  logic [14:0]  wb_recency_row;
  logic [7:0]   wb_key_addr;
  logic [255:0] wb_key_row;
  logic [127:0] wb_evict_key;
  logic [9:0]   wb_index;
  logic [2:0]   wb_status;
  logic [15:0]  wb_tag;

  // Take a replay ahead of the queue
  logic       source_valid;
  logic [1:0] source_op;
  logic [7:0] source_bucket;
  logic       issue;
  logic       forward;
  logic       rsp_push;
  logic       evict_push;
  logic       evict_release;

  assign source_valid = replay_valid || head_valid;
  assign source_op = replay_valid ? s1_op : head_op;
  assign source_bucket = replay_valid ? s1_bucket : head_bucket;
  assign queue_pop = issue && !replay_valid;

  hazard_unit u_hazard (
    .clk           (clk),
    .rst           (rst),
    .read_cycle    (read_cycle),
    .run           (run),
    .init_done     (init_done),
    .source_valid  (source_valid),
    .source_replay (replay_valid),
    .source_op     (source_op),
    .source_bucket (source_bucket),
    .issued_valid  (s0_valid),
    .issued_op     (s0_op),
    .issued_bucket (s0_bucket),
    .extra_pass    (s1_more_pass),
    .wb_valid      (wb_valid),
    .wb_bucket     (wb_bucket),
    .rsp_pop       (rsp_pop),
    .evict_pop     (evict_pop),
    .evict_release (evict_release),
    .issue         (issue),
    .forward       (forward)
  );

  // S0 register, loaded at the read edge R
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_replay <= 1'b0;
      s0_op <= OP_LOOKUP;
    end else if (read_cycle) begin
      s0_valid <= issue;
      if (issue) begin
        s0_replay <= replay_valid;
        s0_slot <= head_slot;
        s0_op <= source_op;
        s0_bucket <= source_bucket;
        s0_signature <= replay_valid ? s1_signature : head_signature;
        s0_checked <= replay_valid ? s1_checked : 8'd0;
        s0_forward <= forward;
      end
    end
  end

  // Bucket and recency macros
  logic [127:0] bucket_hi_rdata;
  logic [63:0]  bucket_lo_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  recency_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         bucket_ce;
  logic         bucket_we;
  logic         recency_ce;
  logic         recency_we;
  logic [7:0]   bucket_addr;

  // A read edge reads whenever an operation waits, issued or not, so that
  // the macro enables stay a gate or two from flops. The sweep writes the
  // rows of the write-back register, which hold zeros from reset until the
  // first operation completes.
  assign bucket_ce = sweeping || (read_cycle ? source_valid : wb_bucket_write);
  assign bucket_we = sweeping || (!read_cycle && wb_bucket_write);
  assign recency_ce = sweeping || (read_cycle ? source_valid : wb_recency_write);
  assign recency_we = sweeping || (!read_cycle && wb_recency_write);
  assign bucket_addr = sweeping ? sweep_count[7:0] : (read_cycle ? source_bucket : wb_bucket);

  sram_256x128 u_bucket_hi (
    .clk   (clk),
    .ce    (bucket_ce),
    .we    (bucket_we),
    .addr  (bucket_addr),
    .wdata (wb_bucket_row[127:0]),
    .rdata (bucket_hi_rdata)
  );

  sram_256x64 u_bucket_lo (
    .clk   (clk),
    .ce    (bucket_ce),
    .we    (bucket_we),
    .addr  (bucket_addr),
    .wdata (wb_bucket_row[191:128]),
    .rdata (bucket_lo_rdata)
  );

  sram_256x32 u_recency (
    .clk   (clk),
    .ce    (recency_ce),
    .we    (recency_we),
    .addr  (bucket_addr),
    .wdata ({17'd0, wb_recency_row}),
    .rdata (recency_rdata)
  );

  // S1 forward mux and signature matches
  logic [191:0] bucket_row;
  logic [14:0]  recency_row;
  logic [7:0]   way_valid;
  logic [7:0]   way_store;
  logic [9:0]   way_index [8];
  logic [7:0]   match;

  assign bucket_row = s0_forward ? wb_bucket_row : {bucket_lo_rdata, bucket_hi_rdata};
  assign recency_row = s0_forward ? wb_recency_row : recency_rdata[14:0];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_valid[w] = bucket_row[24 * w + 23];
      way_index[w] = bucket_row[24 * w +: 10];
      way_store[w] = way_index[w][9];
      match[w] = way_valid[w] && (bucket_row[24 * w + 10 +: 13] == s0_signature) && !s0_checked[w];
    end
  end

  // S1 candidate in each key store
  logic [7:0] first0;
  logic [7:0] first1;
  logic       found0;
  logic       found1;
  logic       more_candidates;
  logic [9:0] index0;
  logic [9:0] index1;

  assign first0 = lowest(match & ~way_store);
  assign first1 = lowest(match & way_store);
  assign found0 = first0 != 8'd0;
  assign found1 = first1 != 8'd0;
  assign more_candidates = (match & ~first0 & ~first1) != 8'd0;

  always_comb begin
    index0 = 10'd0;
    index1 = 10'd0;
    for (int w = 0; w < 8; w++) begin
      index0 = index0 | (first0[w] ? way_index[w] : 10'd0);
      index1 = index1 | (first1[w] ? way_index[w] : 10'd0);
    end
  end

  // S1 placement of an insert that misses
  logic       take_valid;
  logic       take_stack;
  logic [9:0] take_index;
  logic [7:0] free_way;
  logic       place_new;
  logic       any_valid;
  logic [7:0] unreferenced;
  logic       clear_all;
  logic [7:0] victim_way;
  logic [9:0] victim_index;
  logic       is_insert;
  logic       is_delete;
  logic       placing;
  logic [7:0] place_way;
  logic [9:0] target;
  logic [2:0] miss_status;

  assign free_way = lowest(~way_valid);
  assign place_new = (way_valid != 8'hff) && take_valid;
  assign any_valid = way_valid != 8'd0;
  assign unreferenced = way_valid & ~recency_row[14:7];
  assign clear_all = unreferenced == 8'd0;
  assign victim_way = victim(recency_row[6:0], clear_all ? way_valid : unreferenced);

  always_comb begin
    victim_index = 10'd0;
    for (int w = 0; w < 8; w++) begin
      victim_index = victim_index | (victim_way[w] ? way_index[w] : 10'd0);
    end
  end

  assign is_insert = s0_op == OP_INSERT;
  assign is_delete = s0_op == OP_DELETE;
  assign placing = is_insert && (place_new || any_valid);
  assign place_way = place_new ? free_way : victim_way;
  assign target = place_new ? take_index : victim_index;
  assign miss_status = place_new ? ST_INSERTED : (any_valid ? ST_REPLACED : ST_FULL);

  // S1 key-store rows and extra pass
  logic need0;
  logic need1;
  logic conflict0;
  logic conflict1;
  logic read0;
  logic read1;
  logic [7:0] row0;
  logic [7:0] row1;
  logic more_pass;

  assign need0 = placing && !target[9];
  assign need1 = placing && target[9];
  assign conflict0 = need0 && found0 && (index0[8:1] != target[8:1]);
  assign conflict1 = need1 && found1 && (index1[8:1] != target[8:1]);
  assign read0 = found0 || need0;
  assign read1 = found1 || need1;
  assign row0 = found0 ? index0[8:1] : target[8:1];
  assign row1 = found1 ? index1[8:1] : target[8:1];
  assign more_pass = more_candidates || conflict0 || conflict1;

  // S1 recency rows for each outcome
  logic [14:0] recency_hit0;
  logic [14:0] recency_hit1;
  logic [14:0] recency_miss;
  logic [14:0] recency_base;

  always_comb begin
    recency_hit0 = touch(recency_row, encode(first0));
    recency_hit1 = touch(recency_row, encode(first1));
    if (is_delete) begin
      recency_hit0 = recency_row & ~(15'd1 << (7 + encode(first0)));
      recency_hit1 = recency_row & ~(15'd1 << (7 + encode(first1)));
    end

    recency_base = recency_row;
    if (!place_new && clear_all) begin
      recency_base[14:7] = 8'd0;
    end
    recency_miss = placing ? touch(recency_base, encode(place_way)) : recency_row;
  end

  // Free list
  logic pop;

  free_list u_free_list (
    .clk           (clk),
    .rst           (rst),
    .read_cycle    (read_cycle),
    .sweep         (sweeping),
    .sweep_row     (sweep_count[7:0]),
    .pending_valid (wb_push),
    .pending_index (wb_index),
    .take_valid    (take_valid),
    .take_stack    (take_stack),
    .take_index    (take_index),
    .pop           (pop),
    .pop_stack     (s1_take_stack),
    .pop_index     (s1_target),
    .push          (wb_push),
    .push_index    (wb_index)
  );

  // S1 register, loaded at R+1
  logic s1_gated_clk;
  logic s1_key_gated_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      ((!read_cycle && s0_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (s1_gated_clk)
  );

  clock_gate u_s1_key_gate (
    .clk         (clk),
    .enable      ((!read_cycle && s0_valid && !s0_replay) || rst),
    .test_enable (scan_en),
    .gated_clk   (s1_key_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_more_pass <= 1'b0;
      s1_read0 <= 1'b0;
      s1_read1 <= 1'b0;
    end else if (!read_cycle) begin
      s1_valid <= s0_valid;
      s1_more_pass <= s0_valid && more_pass;
      s1_read0 <= s0_valid && read0;
      s1_read1 <= s0_valid && read1;
    end
  end

  always_ff @(posedge s1_key_gated_clk) begin
    s1_key <= queue_key;
    s1_tag <= queue_tag;
  end

  always_ff @(posedge s1_gated_clk) begin
    s1_op <= s0_op;
    s1_bucket <= s0_bucket;
    s1_signature <= s0_signature;
    s1_checked <= s0_checked | first0 | first1;
    s1_found0 <= found0;
    s1_found1 <= found1;
    s1_index0 <= index0;
    s1_index1 <= index1;
    s1_row0 <= row0;
    s1_row1 <= row1;
    s1_bucket_row <= bucket_row;
    s1_recency_hit0 <= recency_hit0;
    s1_recency_hit1 <= recency_hit1;
    s1_recency_miss <= recency_miss;
    s1_place <= placing ? place_way : 8'd0;
    s1_free0 <= is_delete ? first0 : 8'd0;
    s1_free1 <= is_delete ? first1 : 8'd0;
    s1_target <= target;
    s1_take_stack <= take_stack;
    s1_place_new <= place_new;
    s1_placing <= placing;
    s1_miss_status <= miss_status;
  end

  // Key stores
  logic [255:0] key0_rdata;
  logic [255:0] key1_rdata;

  sram_256x256 u_key0 (
    .clk   (clk),
    .ce    (read_cycle ? s1_read0 : wb_key_write0),
    .we    (!read_cycle && wb_key_write0),
    .addr  (read_cycle ? s1_row0 : wb_key_addr),
    .wdata (wb_key_row),
    .rdata (key0_rdata)
  );

  sram_256x256 u_key1 (
    .clk   (clk),
    .ce    (read_cycle ? s1_read1 : wb_key_write1),
    .we    (!read_cycle && wb_key_write1),
    .addr  (read_cycle ? s1_row1 : wb_key_addr),
    .wdata (wb_key_row),
    .rdata (key1_rdata)
  );

  // S3 key compares
  // Only an insert writes a key row, and an insert is never issued one slot
  // behind another insert, so no read here can miss a pending row write.
  logic [127:0] key0;
  logic [127:0] key1;
  logic         hit0;
  logic         hit1;
  logic         hit;
  logic         done;

  assign key0 = s1_index0[0] ? key0_rdata[255:128] : key0_rdata[127:0];
  assign key1 = s1_index1[0] ? key1_rdata[255:128] : key1_rdata[127:0];
  assign hit0 = s1_found0 && (key0 == s1_key);
  assign hit1 = s1_found1 && (key1 == s1_key);
  assign hit = hit0 || hit1;
  assign done = hit || !s1_more_pass;

  // S3 outcome and new rows
  logic         s1_insert;
  logic         s1_delete;
  logic         complete;
  logic         placed;
  logic [2:0]   status;
  logic [9:0]   index;
  logic [255:0] target_data;
  logic [255:0] key_row;
  logic [127:0] evicted_key;
  logic [191:0] bucket_row_out;
  logic [14:0]  recency_row_out;

  assign s1_insert = s1_op == OP_INSERT;
  assign s1_delete = s1_op == OP_DELETE;
  assign complete = s1_valid && done;
  assign placed = s1_insert && !hit && s1_placing;
  assign pop = complete && placed && s1_place_new;

  always_comb begin
    case (s1_op)
      OP_INSERT: status = hit ? ST_EXISTS : s1_miss_status;
      OP_DELETE: status = hit ? ST_DELETED : ST_MISS;
      default: status = hit ? ST_HIT : ST_MISS;
    endcase
  end

  always_comb begin
    if (hit0) begin
      index = s1_index0;
    end else if (hit1) begin
      index = s1_index1;
    end else if (placed) begin
      index = s1_target;
    end else begin
      index = 10'd0;
    end
  end

  assign target_data = s1_target[9] ? key1_rdata : key0_rdata;
  assign key_row = s1_target[0] ? {s1_key, target_data[127:0]} : {target_data[255:128], s1_key};
  assign evicted_key = s1_target[0] ? target_data[255:128] : target_data[127:0];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic freed;
      freed = (hit0 && s1_free0[w]) || (hit1 && s1_free1[w]);
      if (!hit && s1_place[w]) begin
        bucket_row_out[24 * w +: 24] = {1'b1, s1_signature, s1_target};
      end else begin
        bucket_row_out[24 * w +: 24] = {s1_bucket_row[24 * w + 23] && !freed, s1_bucket_row[24 * w +: 23]};
      end
    end
  end

  // A peek hit writes back the row that it read, which the miss row holds
  // for every operation but an insert. The forward carries the same row.
  logic s1_peek;

  assign s1_peek = s1_op == OP_PEEK;

  always_comb begin
    if (hit0 && !s1_peek) begin
      recency_row_out = s1_recency_hit0;
    end else if (hit1 && !s1_peek) begin
      recency_row_out = s1_recency_hit1;
    end else begin
      recency_row_out = s1_recency_miss;
    end
  end

  // Write-back register, loaded at R+3
  logic wb_gated_clk;

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      ((!read_cycle && s1_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (wb_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_bucket_write <= 1'b0;
      wb_recency_write <= 1'b0;
      wb_key_write0 <= 1'b0;
      wb_key_write1 <= 1'b0;
      wb_push <= 1'b0;
      wb_inserted <= 1'b0;
      wb_replaced <= 1'b0;
      wb_deleted <= 1'b0;
      wb_evict_release <= 1'b0;
    end else if (!read_cycle) begin
      wb_valid <= complete;
      wb_bucket_write <= complete && ((s1_delete && hit) || placed);
      wb_recency_write <= complete && (hit || placed);
      wb_key_write0 <= complete && placed && !s1_target[9];
      wb_key_write1 <= complete && placed && s1_target[9];
      wb_push <= complete && s1_delete && hit;
      wb_inserted <= complete && placed && s1_place_new;
      wb_replaced <= complete && placed && !s1_place_new;
      wb_deleted <= complete && s1_delete && hit;
      wb_evict_release <= complete && s1_insert && !(placed && !s1_place_new);
    end
  end

  always_ff @(posedge wb_gated_clk) begin
    if (rst) begin
      wb_bucket_row <= 192'd0;
      wb_recency_row <= 15'd0;
    end else begin
      wb_bucket_row <= bucket_row_out;
      wb_recency_row <= recency_row_out;
    end
    wb_bucket <= s1_bucket;
    wb_key_addr <= s1_target[8:1];
    wb_key_row <= key_row;
    wb_evict_key <= evicted_key;
    wb_index <= index;
    wb_status <= status;
    wb_tag <= s1_tag;
  end

  // Replay register flag
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else if (!read_cycle) begin
      replay_valid <= replay_valid || (s1_valid && !done);
    end else if (issue) begin
      replay_valid <= 1'b0;
    end
  end

  // Response and eviction FIFOs, pushed at R+4
  logic       rsp_not_empty;
  logic [2:0] rsp_head_status;

  assign rsp_push = read_cycle && wb_valid;
  assign evict_push = read_cycle && wb_replaced;
  assign evict_release = read_cycle && wb_evict_release;

  sync_fifo #(
    .WIDTH (29),
    .DEPTH (4)
  ) u_rsp_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (rsp_push),
    .push_data ({wb_index, wb_status, wb_tag}),
    .pop       (rsp_pop),
    .not_empty (rsp_not_empty),
    .head_data ({rsp_index, rsp_head_status, rsp_tag})
  );

  sync_fifo #(
    .WIDTH (138),
    .DEPTH (2)
  ) u_evict_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (evict_push),
    .push_data ({wb_index, wb_evict_key}),
    .pop       (evict_pop),
    .not_empty (evict_valid),
    .head_data ({evict_index, evict_key})
  );

  // Hold a REPLACED response until its eviction record has left the block
  assign rsp_status = rsp_head_status;
  assign rsp_valid = rsp_not_empty && ((rsp_head_status != ST_REPLACED) || (!evict_valid && !evict_held));

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 11'd0;
      evictions <= 32'd0;
    end else if (read_cycle) begin
      occupancy <= occupancy + {10'd0, wb_inserted} - {10'd0, wb_deleted};
      evictions <= evictions + {31'd0, wb_replaced};
    end
  end

  // Pipeline checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (!read_cycle && s0_valid && wb_valid && (s0_bucket == wb_bucket)) begin
        assert (s0_forward)
          else $error("shard %0d: S1 on bucket %0d missed the forward", SHARD_ID, s0_bucket);
      end
      assert (read_cycle || !s1_valid || !(hit0 && hit1))
        else $error("shard %0d: key found in both key stores", SHARD_ID);
      assert (!rsp_pop || rsp_valid)
        else $error("shard %0d: response taken while not offered", SHARD_ID);
      assert (!evict_pop || evict_valid)
        else $error("shard %0d: eviction taken while not offered", SHARD_ID);
    end
  end

endmodule
