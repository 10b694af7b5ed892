// Key hash

module hash_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic [31:0]  seed,

  input  logic         head_valid,
  output logic         head_pop,
  input  logic [127:0] head_key,
  input  logic [1:0]   head_op,
  input  logic [15:0]  head_tag,

  output logic         hash_valid,
  input  logic         hash_take,
  output logic [127:0] hash_key,
  output logic [1:0]   hash_op,
  output logic [15:0]  hash_tag,
  output logic [7:0]   hash_select,
  output logic [12:0]  hash_signature,
  output logic [7:0]   hash_bucket
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  logic [31:0] crc;
  logic        feedback;
  logic        load;

  // Shift the key in from bit 127, one step per bit
  always_comb begin
    crc      = seed;
    feedback = 1'b0;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[31] ^ head_key[i];
      crc      = {crc[30:0], 1'b0} ^ ({32{feedback}} & POLYNOMIAL);
    end
  end

  // Advance when the register is empty or dispatched
  assign load     = ~hash_valid | hash_take;
  assign head_pop = head_valid & load;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else if (load) begin
      hash_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      hash_key       <= head_key;
      hash_op        <= head_op;
      hash_tag       <= head_tag;
      hash_select    <= crc[31:24];
      hash_signature <= crc[22:10];
      hash_bucket    <= crc[9:2];
    end
  end

endmodule
