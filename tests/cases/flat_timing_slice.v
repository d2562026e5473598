module rdc_slice (clk);
 input clk;
endmodule
