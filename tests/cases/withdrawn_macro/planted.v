// ============================================================================
// planted.v : bank netlist with a withdrawn 256x64 macro
// ============================================================================
module ref_bank (clk, address, data, word);
  input clk;
  input [7:0] address;
  input [63:0] data;
  output [63:0] word;

  fakeram_256x64 u_bank (.clk(clk), .addr_in(address), .wd_in(data), .rd_out(word));
endmodule
