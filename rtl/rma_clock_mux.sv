// ---------------------------------------------------------------------------
// rma_clock_mux.sv : static clock select
// ---------------------------------------------------------------------------

module rma_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // The kit has no mux cell. Every clock mux is the same AND-OR cell, so that
  // the balancing branch and the divided clocks pass matching cells, and its
  // output pin is where the constraints define the divided clocks. The select
  // changes only while the clocks are stopped, so no glitch-free switch is
  // built.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
