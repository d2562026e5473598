// Round-robin pick of one of eight requests.
module rdc_round_robin (
  input  logic [7:0] request,
  input  logic [7:0] priority_mask,  // requests above the last pick
  output logic [7:0] grant
);

  logic [7:0] masked_request;
  logic [7:0] masked_grant;
  logic [7:0] plain_grant;
  logic       masked_seen;
  logic       plain_seen;

  assign masked_request = request & priority_mask;

  // Lowest set bit
  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      masked_grant[i] = masked_request[i] & ~masked_seen;
      plain_grant[i] = request[i] & ~plain_seen;
      masked_seen = masked_seen | masked_request[i];
      plain_seen = plain_seen | request[i];
    end
  end

  assign grant = (|masked_request) ? masked_grant : plain_grant;

endmodule
