module rdc_slice(clk, rst_n, out_valid, ready, in_credit, error);
  input clk;
  input rst_n;
  output out_valid;
  output [5:0] ready;
  output [2:0] in_credit;
  output error;
  wire cleared_n;
  wire valid_n;
  wire credit_next;
  wire credit_n;
  wire error_n;
  wire error_next;

  TIELOx1_ASAP7_75t_R tie (.L(cleared_n));
  DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk), .D(cleared_n), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(out_valid));
  AND2x2_ASAP7_75t_R credit_gate (.A(rst_n), .B(cleared_n), .Y(credit_next));
  DFFHQNx1_ASAP7_75t_R credit_q (.CLK(clk), .D(credit_next), .QN(credit_n));
  INVx1_ASAP7_75t_R credit_inverter (.A(credit_n), .Y(in_credit[0]));
  assign in_credit[2:1] = 2'b00;
  assign ready = 6'b000000;
  // The error flag holds its own value and no reset reaches it
  INVx1_ASAP7_75t_R error_inverter (.A(error_n), .Y(error_next));
  DFFHQNx1_ASAP7_75t_R error_q (.CLK(clk), .D(error), .QN(error_n));
  BUFx2_ASAP7_75t_R error_buffer (.A(error_next), .Y(error));
endmodule
