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

  // Run the bit-serial CRC on symbols, giving for each result bit the set
  // of seed and key bits that it is the parity of
  function automatic logic [31:0][159:0] crc_terms();
    logic [31:0][159:0] state;
    logic [159:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = 160'd1 << (128 + j);
    end
    for (int i = 127; i >= 0; i--) begin
      feedback = state[31] ^ (160'd1 << i);
      for (int j = 31; j > 0; j--) begin
        state[j] = state[j - 1] ^ (POLYNOMIAL[j] ? feedback : 160'd0);
      end
      state[0] = POLYNOMIAL[0] ? feedback : 160'd0;
    end
    return state;
  endfunction

  localparam logic [31:0][159:0] TERMS = crc_terms();

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] crc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        load;

  // Form each bit as one parity tree rather than 128 chained steps
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(TERMS[j] & {seed, head_key});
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
