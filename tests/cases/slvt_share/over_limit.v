// ============================================================================
// over_limit.v : netlist with 40% SLVT cells, a bad input for slvt_share.py
// ============================================================================
module leaf (input a, input b, output y);
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(y));
endmodule

module over_limit (input a, input b, output y0, output y1);
  wire n2;
  leaf u_leaf0 (.a(a), .b(b), .y(y0));
  leaf u_leaf1 (.a(b), .b(a), .y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y1));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
