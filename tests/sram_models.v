// SRAM macro models for the project's own simulations

// The kit's models OR the write data into the stored word, so a word that is
// written twice holds both. These store the write data, and read the word
// held before the edge, as the macros' Liberty views describe.
`define SRAM_MODEL(NAME, WIDTH) \
module NAME (rd_out, addr_in, we_in, wd_in, clk, ce_in); \
  output reg [WIDTH-1:0] rd_out; \
  input      [7:0]       addr_in; \
  input                  we_in; \
  input      [WIDTH-1:0] wd_in; \
  input                  clk; \
  input                  ce_in; \
  reg        [WIDTH-1:0] mem [0:255]; \
  always @(posedge clk) \
    if (ce_in) begin \
      if (we_in) \
        mem[addr_in] <= wd_in; \
      rd_out <= mem[addr_in]; \
    end \
endmodule

`SRAM_MODEL(fakeram7_256x256, 256)
`SRAM_MODEL(fakeram_256x128, 128)
`SRAM_MODEL(fakeram_256x64, 64)
`SRAM_MODEL(fakeram7_256x32, 32)
