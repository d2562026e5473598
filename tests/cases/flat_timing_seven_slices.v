module rdc_top (clk);
 input clk;
 rdc_slice u_slice0 (.clk(clk));
 rdc_slice u_slice1 (.clk(clk));
 rdc_slice u_slice2 (.clk(clk));
 rdc_slice u_slice3 (.clk(clk));
 rdc_slice u_slice4 (.clk(clk));
 rdc_slice u_slice5 (.clk(clk));
 rdc_slice u_slice6 (.clk(clk));
endmodule
