// Reset synchronizer giving an active-high synchronous reset.
module rdc_reset_sync (
  input  logic clk,
  input  logic reset_n,  // asynchronous pin
  output logic reset
);

  logic reset_n_sync;

  rdc_sync u_sync (
    .clk(clk),
    .d  (reset_n),
    .q  (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
