// Integrated clock gate models

// The models written from the Liberty leave these cells out, since a latch
// and a state function describe them. The latch follows ENA | SE while CLK
// is low and holds while it is high, as the cell's state table gives, and
// GCLK is CLK & latch. An unknown latched enable therefore gives an unknown
// gated clock while CLK is high, as the cell would.
// An unknown CLK turns the latch unknown unless it would keep its value.
`define ICG_MODEL(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  reg    enable_latched; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) \
      enable_latched = ENA | SE; \
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) \
      enable_latched = 1'bx; \
  assign GCLK = CLK & enable_latched; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx4_ASAP7_75t_L)
`ICG_MODEL(ICGx5_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx3_ASAP7_75t_R)
`ICG_MODEL(ICGx4_ASAP7_75t_R)
`ICG_MODEL(ICGx5_ASAP7_75t_R)

`undef ICG_MODEL
