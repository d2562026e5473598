// Descriptor queue of one output and class, announced and sent in order.
module rdc_egress_queue #(
  parameter int PAYLOAD_WIDTH = 8,
  parameter int VECTOR_WIDTH  = 1,
  parameter int DEPTH         = 3
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // PUSH FROM THE DECISION
  input  logic                                 push,
  input  logic [PAYLOAD_WIDTH-1:0]             push_payload,
  input  logic [VECTOR_WIDTH-1:0]              push_vector,
  input  logic                                 push_announced,
  input  logic                                 push_second,
  input  logic [PAYLOAD_WIDTH-1:0]             second_payload,

  // ANNOUNCE AND SEND
  input  logic                                 announce,
  input  logic                                 send,
  output logic                                 room_one,
  output logic                                 room_two,
  output logic                                 all_announced,
  output logic [PAYLOAD_WIDTH-1:0]             announce_payload,
  output logic [VECTOR_WIDTH-1:0]              announce_vector,
  output logic [PAYLOAD_WIDTH-1:0]             head_payload,
  output logic [VECTOR_WIDTH-1:0]              head_vector,
  output logic                                 head_last,

  output logic [DEPTH-1:0]                     slot_valid,
  output logic [DEPTH-1:0][PAYLOAD_WIDTH-1:0]  slot_payload
);

  logic [DEPTH-1:0][VECTOR_WIDTH-1:0] slot_vector;
  logic [1:0] write_pointer;
  logic [1:0] announce_pointer;
  logic [1:0] head_pointer;
  logic [2:0] count;
  logic [2:0] unannounced;
  logic [1:0] write_second;
  logic [VECTOR_WIDTH-1:0] head_remaining;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign write_second     = advance(write_pointer);
  assign room_one         = count < 3'(DEPTH);
  assign room_two         = count < 3'(DEPTH - 1);
  assign all_announced    = unannounced == 3'd0;
  assign announce_payload = slot_payload[announce_pointer];
  assign announce_vector  = slot_vector[announce_pointer];
  assign head_payload     = slot_payload[head_pointer];
  assign head_vector      = slot_vector[head_pointer];

  // The head descriptor leaves with its last packet.
  always_comb begin
    head_remaining = head_vector;
    for (int b = VECTOR_WIDTH - 1; b >= 0; b--) begin
      if (head_vector[b]) begin
        head_remaining = head_vector;
        head_remaining[b] = 1'b0;
      end
    end
    head_last = head_remaining == '0;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_valid[i] = 3'((i + DEPTH - 32'(head_pointer)) % DEPTH) < count;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer    <= '0;
      announce_pointer <= '0;
      head_pointer     <= '0;
      count            <= '0;
      unannounced      <= '0;
    end else begin
      if (push) begin
        write_pointer <= push_second ? advance(write_second) : write_second;
      end
      if (announce || (push && push_announced)) begin
        announce_pointer <= advance(announce_pointer);
      end
      if (send && head_last) begin
        head_pointer <= advance(head_pointer);
      end
      count       <= count + (push ? (push_second ? 3'd2 : 3'd1) : 3'd0) - {2'd0, send && head_last};
      unannounced <= unannounced + (push ? (push_second ? 3'd2 : 3'd1) : 3'd0) -
                     {2'd0, announce || (push && push_announced)};
    end
  end

  // VECTORS
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_pointer == 2'(i))) begin
        slot_vector[i] <= push_vector;
      end else if (push && push_second && (write_second == 2'(i))) begin
        slot_vector[i] <= VECTOR_WIDTH'(1);
      end else if (send && (head_pointer == 2'(i))) begin
        slot_vector[i] <= head_remaining;
      end
    end
  end

  // PAYLOADS
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic gated_clk;
    logic load_first;
    logic load_second;

    assign load_first  = push && (write_pointer == 2'(i));
    assign load_second = push && push_second && (write_second == 2'(i));

    rdc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load_first || load_second),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [PAYLOAD_WIDTH-1:0] payload_q;

    always_ff @(posedge gated_clk) begin
      payload_q <= load_first ? push_payload : second_payload;
    end

    assign slot_payload[i] = payload_q;
  end

endmodule
