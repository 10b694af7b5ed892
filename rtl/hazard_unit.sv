// Shard issue rules and bypasses

module hazard_unit (
  input  logic       clk,
  input  logic       rst,
  input  logic       read_cycle,
  input  logic       run,
  input  logic       init_done,
  input  logic       source_valid,
  input  logic       source_replay,
  input  logic [1:0] source_op,
  input  logic [7:0] source_bucket,
  input  logic       issued_valid,
  input  logic [1:0] issued_op,
  input  logic [7:0] issued_bucket,
  input  logic       extra_pass,
  input  logic       wb_valid,
  input  logic [7:0] wb_bucket,
  input  logic       rsp_pop,
  input  logic       evict_pop,
  input  logic       evict_release,
  output logic       issue,
  output logic       forward
);

  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  logic [2:0] rsp_credit;
  logic [1:0] evict_credit;
  logic       same_bucket;
  logic       stack_busy;
  logic       source_insert;
  logic       room;

  // Issue rules
  assign source_insert = source_op == OP_INSERT;
  assign same_bucket = issued_valid && (issued_bucket == source_bucket);
  assign stack_busy = source_insert && issued_valid && ((issued_op == OP_INSERT) || (issued_op == OP_DELETE));
  assign room = source_replay || ((rsp_credit != 3'd4) && (!source_insert || (evict_credit != 2'd2)));

  assign issue = read_cycle && run && init_done && source_valid && !same_bucket && !stack_busy && !extra_pass && room;

  // Bucket forward select
  assign forward = wb_valid && (wb_bucket == source_bucket);

  // Count FIFO slots promised to operations in flight
  logic reserve;
  logic reserve_evict;

  assign reserve = issue && !source_replay;
  assign reserve_evict = reserve && source_insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_credit <= 3'd0;
      evict_credit <= 2'd0;
    end else begin
      rsp_credit <= rsp_credit + {2'd0, reserve} - {2'd0, rsp_pop};
      evict_credit <= evict_credit + {1'b0, reserve_evict} - {1'b0, evict_release} - {1'b0, evict_pop};
    end
  end

  // Credit checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!rsp_pop || (rsp_credit != 3'd0))
        else $error("hazard unit: response credit underflow");
      assert ({1'b0, evict_credit} >= ({1'b0, evict_release} + {1'b0, evict_pop}))
        else $error("hazard unit: eviction credit underflow");
    end
  end

endmodule
