// Clock multiplexer at the clock root
module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk
);

  // Kit cells, so that synthesis keeps the structure. test_mode changes only
  // while both clocks are stopped, so the select needs no glitch protection.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(scan_clk),
    .A2(test_mode),
    .B1(clk),
    .B2(test_mode_n),
    .Y(core_clk)
  );

endmodule
