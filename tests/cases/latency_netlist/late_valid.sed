# ============================================================================
# late_valid.sed : delays det_valid of the top netlist by one register
# ============================================================================
/^module ref_builder(/,/^endmodule/ {
  s/^  wire det_valid;$/  wire det_valid;\n  wire det_valid_early;\n  wire det_valid_late_n;/
  s/^    \.det_valid(det_valid),$/    .det_valid(det_valid_early),/
  /^endmodule/ i\
  DFFHQNx1_ASAP7_75t_L late_valid_reg (.CLK(clk), .D(det_valid_early), .QN(det_valid_late_n));\
  INVx1_ASAP7_75t_L late_valid_inverter (.A(det_valid_late_n), .Y(det_valid));
}
