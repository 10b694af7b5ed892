// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;

  // Sample assertion as well as release, so that every flop of the
  // domain, these two included, has a synchronous reset and can be scanned.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_async;
    rst  <= meta;
  end

endmodule
