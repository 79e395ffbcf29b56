// ============================================================================
// clean.v : bank netlist with the 128x64 macros only
// ============================================================================
module ref_bank (clk, address, data, word);
  input clk;
  input [6:0] address;
  input [63:0] data;
  output [63:0] word;

  fakeram7_128x64 u_tile0 (.clk(clk), .addr_in(address), .wd_in(data), .rd_out(word));
endmodule
