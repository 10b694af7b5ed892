// Clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build from fixed cells so that synthesis keeps one pin for the
  // generated clocks and never merges the mux into other logic.
  INVx1_ASAP7_75t_L u_select_inv (
    .A  (select),
    .Y  (select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
