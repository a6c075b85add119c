// Static clock multiplexer from kit cells: clk_out is clk1 when select is high.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Instantiated cells keep synthesis from restructuring the clock path; select
  // only changes with the mode pins, so the AND-OR form needs no glitch guard.
  // The x2 drive keeps the slew at an SRAM clock pin under its limit at SS.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
