// Wrapper cells
module wlp_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule

module wlp_clock_mux (
  input  func_clk,
  input  scan_clk,
  input  test_mode,
  output clk_out
);

  wire func_select;

  INVx3_ASAP7_75t_R select_inverter (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R root_mux (
    .A1(func_clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
