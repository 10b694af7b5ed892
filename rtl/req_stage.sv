// Request skid buffer

module req_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_key,
  input  logic [1:0]   req_op,
  input  logic [15:0]  req_tag,

  output logic         head_valid,
  input  logic         head_pop,
  output logic [127:0] head_key,
  output logic [1:0]   head_op,
  output logic [15:0]  head_tag
);

  logic         ready_q;
  logic         push;
  logic         spare_valid;
  logic [127:0] spare_key;
  logic [1:0]   spare_op;
  logic [15:0]  spare_tag;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         head_from_port;
  logic         head_from_spare;
  logic         spare_from_port;

  // Gate the port with the reset flop
  assign req_ready = ready_q & ~rst;
  assign push      = req_valid & req_ready;

  // Occupancy of the two entries
  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (head_pop) begin
      head_valid_next  = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (push) begin
      head_valid_next  = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_q     <= run & ~spare_valid_next;
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Select the source of each entry
  assign head_from_spare = head_pop & spare_valid;
  assign head_from_port  = push & (head_pop ? ~spare_valid : ~head_valid);
  assign spare_from_port = push & (head_pop ? spare_valid : head_valid);

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_key <= spare_key;
      head_op  <= spare_op;
      head_tag <= spare_tag;
    end else if (head_from_port) begin
      head_key <= req_key;
      head_op  <= req_op;
      head_tag <= req_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_from_port) begin
      spare_key <= req_key;
      spare_op  <= req_op;
      spare_tag <= req_tag;
    end
  end

endmodule
