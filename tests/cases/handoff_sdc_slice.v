// One scan-free register under the slice's name, for the hand-off SDC check.
module rdc_slice (clk, scan_en, in_ls_valid, out_valid);
  input clk;
  input scan_en;
  input in_ls_valid;
  output out_valid;

  wire data;

  DFFHQNx1_ASAP7_75t_L \job_target[4]$_DFFE_PP_  (.CLK(clk), .D(in_ls_valid), .QN(data));
  INVx1_ASAP7_75t_L out_driver (.A(data), .Y(out_valid));
endmodule
