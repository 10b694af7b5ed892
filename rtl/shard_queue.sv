// Shard request queue

module shard_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [127:0] push_key,
  input  logic [1:0]   push_op,
  input  logic [15:0]  push_tag,
  input  logic [7:0]   push_bucket,
  input  logic [12:0]  push_signature,
  output logic         head_valid,
  output logic [1:0]   head_slot,
  output logic [1:0]   head_op,
  output logic [7:0]   head_bucket,
  output logic [12:0]  head_signature,
  input  logic         pop,
  input  logic [1:0]   read_slot,
  output logic [127:0] read_key,
  output logic [15:0]  read_tag
);

  localparam int DEPTH = 4;

  logic [1:0]   write_slot;
  logic [2:0]   count;
  logic         push;

  logic [127:0] key [DEPTH];
  logic [15:0]  tag [DEPTH];
  logic [1:0]   op [DEPTH];
  logic [7:0]   bucket [DEPTH];
  logic [12:0]  signature [DEPTH];

  logic [1:0]   next_head_slot;
  logic [2:0]   next_count;

  assign push_ready = !count[2];
  assign push = push_valid && push_ready;
  assign next_head_slot = head_slot + {1'b0, pop};
  assign next_count = count + {2'd0, push} - {2'd0, pop};

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      head_slot <= 2'd0;
      count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 2'd1;
      end
      head_slot <= next_head_slot;
      count <= next_count;
      head_valid <= next_count != 3'd0;
    end
  end

  // Keep the head bucket in its own flops, since it addresses the bucket macros
  always_ff @(posedge clk) begin
    if (next_count != 3'd0) begin
      head_bucket <= (count == {2'd0, pop}) ? push_bucket : bucket[next_head_slot];
    end
  end

  // Entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_slot == 2'(i))) || rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] entry_key;
    logic [15:0]  entry_tag;
    logic [1:0]   entry_op;
    logic [7:0]   entry_bucket;
    logic [12:0]  entry_signature;

    always_ff @(posedge gated_clk) begin
      entry_key <= push_key;
      entry_tag <= push_tag;
      entry_op <= push_op;
      entry_bucket <= push_bucket;
      entry_signature <= push_signature;
    end

    assign key[i] = entry_key;
    assign tag[i] = entry_tag;
    assign op[i] = entry_op;
    assign bucket[i] = entry_bucket;
    assign signature[i] = entry_signature;
  end

  assign head_op = op[head_slot];
  assign head_signature = signature[head_slot];

  // Read the key and tag of an issued entry in the cycle after its pop. A
  // push reaches that entry one edge later at the earliest, because the
  // queue takes no push while it is full.
  assign read_key = key[read_slot];
  assign read_tag = tag[read_slot];

  // Queue checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pop || head_valid)
        else $error("shard queue: pop while empty");
      assert (!head_valid || (head_bucket == bucket[head_slot]))
        else $error("shard queue: head bucket copy stale");
    end
  end

endmodule
