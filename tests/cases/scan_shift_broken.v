module rdc_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_a;
 wire chain0_b;
 wire chain1_a;
 wire chain1_b;
 wire chain1_c;
 wire tie_low;
 wire data;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 INVx1_ASAP7_75t_R data_inverter (.A(chain0_a),
    .Y(data));
 SDFHx1_ASAP7_75t_R \chain0_first$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(chain0_a),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0_last$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(chain0_b),
    .SE(scan_en),
    .SI(chain0_a));
 BUFx2_ASAP7_75t_R output0 (.A(chain0_b),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1_first$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(chain1_a),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1_middle$_DFF_P_  (.CLK(clk),
    .D(chain1_a),
    .QN(chain1_b),
    .SE(scan_en),
    .SI(tie_low));
 SDFHx1_ASAP7_75t_R \chain1_last$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(chain1_c),
    .SE(scan_en),
    .SI(chain1_b));
 BUFx2_ASAP7_75t_R output1 (.A(chain1_c),
    .Y(scan_out[1]));
endmodule
