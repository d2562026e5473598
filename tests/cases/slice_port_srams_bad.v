// Bad case for scripts/slice_port_srams.tcl: an SRAM whose address comes straight from input ports
// and whose read data goes straight to output ports, beside one register, so that the controls
// find paths and the check must fail on the port arcs through the macro
module slice_port_srams_bad (
  input         clk,
  input  [6:0]  addr,
  input         d,
  output [63:0] rd,
  output        q
);
  wire [63:0] zero = 64'b0;
  fakeram7_128x64 u_bad_macro (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(zero), .rd_out(rd));
  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(d), .QN(q));
endmodule
