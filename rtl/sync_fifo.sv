// Synchronous FIFO

module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_slot;
  logic [POINTER-1:0] read_slot;
  logic [POINTER:0]   count;
  logic [WIDTH-1:0]   data [DEPTH];

  assign not_empty = count != '0;

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= read_slot + 1'b1;
      end
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);
    end
  end

  // Entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_slot == POINTER'(i))) || rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= push_data;
    end

    assign data[i] = entry;
  end

  assign head_data = data[read_slot];

  // FIFO checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || (count != (POINTER + 1)'(DEPTH)))
        else $error("sync fifo: push while full");
      assert (!pop || not_empty)
        else $error("sync fifo: pop while empty");
    end
  end

endmodule
