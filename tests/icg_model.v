// Integrated clock gate models

// The models written from the Liberty leave these cells out, since a latch
// and a state function describe them. An unknown latched enable keeps the
// gate shut, because a four-state simulator would take the edges of an
// unknown clock as real ones, and a flop must take its reset at power-up
// only through a gate known to be open.
`define ICG_MODEL(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  reg    enable_latched; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & (enable_latched === 1'b1); \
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
