// Egress of the slice: six descriptor queues, ready pulses, staging registers and the output register.
module rdc_egress
  import rdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [3:0]              node_id,
  input  logic [2:0]              slice_id,

  // PUSH FROM THE DECISION
  input  logic [5:0]              push,
  input  logic [5:0]              announce_now,
  input  memory_write_t           push_ls_request,
  input  socket_forward_t         push_ls_forward,
  input  logic [3:0]              push_ls_forward_vector,
  input  socket_response_t        push_ls_response,
  input  fabric_request_t         push_rf_request,
  input  logic                    push_rf_request_second,
  input  fabric_request_t         push_rf_request_second_payload,
  input  fabric_forward_t         push_rf_forward,
  input  logic [15:0]             push_rf_forward_vector,
  input  fabric_response_t        push_rf_response,
  input  logic [1:0]              push_rf_response_vector,

  // LOOKUP VIEW
  input  logic                    capture,
  input  logic [6:0]              lookup_set,
  output logic [5:0]              room_one,
  output logic                    room_two,
  output logic [5:0]              all_announced,
  output logic [3:0]              pinned,

  // WRITEBACK ENTRIES
  input  logic [7:0][36:0]        wb_key,
  input  logic [7:0]              wb_data_ready,
  output logic                    sent,
  output logic [2:0]              sent_entry,

  // ARRAY WRITES STILL TO DO
  input  logic [2:0]              pending_array,
  input  logic [2:0][8:0]         pending_target,

  // DATA ARRAY READ
  output logic                    array_read,
  output logic [1:0]              array_way,
  output logic [7:0]              array_row,
  input  logic [7:0][127:0]       array_read_data,

  // WRITEBACK BUFFER READ
  output logic                    buffer_read,
  output logic [5:0]              buffer_read_address,
  input  logic [63:0]             buffer_read_data,

  // SLICE OUTPUTS
  input  logic [5:0]              grant,
  output logic [5:0]              ready,
  output logic                    out_valid,
  output logic [351:0]            out_flit
);

  localparam int LS_REQUEST_WIDTH  = $bits(memory_write_t);
  localparam int LS_FORWARD_WIDTH  = $bits(socket_forward_t);
  localparam int LS_RESPONSE_WIDTH = $bits(socket_response_t);
  localparam int RF_REQUEST_WIDTH  = $bits(fabric_request_t);
  localparam int RF_FORWARD_WIDTH  = $bits(fabric_forward_t);
  localparam int RF_RESPONSE_WIDTH = $bits(fabric_response_t);

  // QUEUE VIEWS
  logic [5:0]        announce;
  logic [5:0]        send;
  logic [5:0]        room_one_now;
  logic [5:0]        room_two_now;
  logic [5:0]        head_last;

  memory_write_t     ls_request_announce;
  memory_write_t     ls_request_head;
  logic              ls_request_announce_vector;
  logic              ls_request_head_vector;
  logic [1:0]        ls_request_slot_valid;
  memory_write_t [1:0] ls_request_slots;

  socket_forward_t   ls_forward_announce;
  socket_forward_t   ls_forward_head;
  logic [3:0]        ls_forward_announce_vector;
  logic [3:0]        ls_forward_head_vector;
  logic [2:0]        ls_forward_slot_valid;
  socket_forward_t [2:0] ls_forward_slots;

  socket_response_t  ls_response_announce;
  socket_response_t  ls_response_head;
  logic              ls_response_announce_vector;
  logic              ls_response_head_vector;
  logic [2:0]        ls_response_slot_valid;
  socket_response_t [2:0] ls_response_slots;

  fabric_request_t   rf_request_announce;
  fabric_request_t   rf_request_head;
  logic              rf_request_announce_vector;
  logic              rf_request_head_vector;
  logic [3:0]        rf_request_slot_valid;
  fabric_request_t [3:0] rf_request_slots;

  fabric_forward_t   rf_forward_announce;
  fabric_forward_t   rf_forward_head;
  logic [15:0]       rf_forward_announce_vector;
  logic [15:0]       rf_forward_head_vector;
  logic [1:0]        rf_forward_slot_valid;
  fabric_forward_t [1:0] rf_forward_slots;

  fabric_response_t  rf_response_announce;
  fabric_response_t  rf_response_head;
  logic [1:0]        rf_response_announce_vector;
  logic [1:0]        rf_response_head_vector;
  logic [3:0]        rf_response_slot_valid;
  fabric_response_t [3:0] rf_response_slots;

  rdc_egress_queue #(
    .PAYLOAD_WIDTH(LS_REQUEST_WIDTH),
    .VECTOR_WIDTH (1),
    .DEPTH        (2)
  ) u_ls_request (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push[QUEUE_LS_REQUEST]),
    .push_payload    (push_ls_request),
    .push_vector     (1'b1),
    .push_announced  (announce_now[QUEUE_LS_REQUEST]),
    .push_second     (1'b0),
    .second_payload  (push_ls_request),
    .announce        (announce[QUEUE_LS_REQUEST]),
    .send            (send[QUEUE_LS_REQUEST]),
    .room_one        (room_one_now[QUEUE_LS_REQUEST]),
    .room_two        (room_two_now[QUEUE_LS_REQUEST]),
    .all_announced   (all_announced[QUEUE_LS_REQUEST]),
    .announce_payload(ls_request_announce),
    .announce_vector (ls_request_announce_vector),
    .head_payload    (ls_request_head),
    .head_vector     (ls_request_head_vector),
    .head_last       (head_last[QUEUE_LS_REQUEST]),
    .slot_valid      (ls_request_slot_valid),
    .slot_payload    (ls_request_slots)
  );

  rdc_egress_queue #(
    .PAYLOAD_WIDTH(LS_FORWARD_WIDTH),
    .VECTOR_WIDTH (4),
    .DEPTH        (3)
  ) u_ls_forward (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push[QUEUE_LS_FORWARD]),
    .push_payload    (push_ls_forward),
    .push_vector     (push_ls_forward_vector),
    .push_announced  (announce_now[QUEUE_LS_FORWARD]),
    .push_second     (1'b0),
    .second_payload  (push_ls_forward),
    .announce        (announce[QUEUE_LS_FORWARD]),
    .send            (send[QUEUE_LS_FORWARD]),
    .room_one        (room_one_now[QUEUE_LS_FORWARD]),
    .room_two        (room_two_now[QUEUE_LS_FORWARD]),
    .all_announced   (all_announced[QUEUE_LS_FORWARD]),
    .announce_payload(ls_forward_announce),
    .announce_vector (ls_forward_announce_vector),
    .head_payload    (ls_forward_head),
    .head_vector     (ls_forward_head_vector),
    .head_last       (head_last[QUEUE_LS_FORWARD]),
    .slot_valid      (ls_forward_slot_valid),
    .slot_payload    (ls_forward_slots)
  );

  rdc_egress_queue #(
    .PAYLOAD_WIDTH(LS_RESPONSE_WIDTH),
    .VECTOR_WIDTH (1),
    .DEPTH        (3)
  ) u_ls_response (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push[QUEUE_LS_RESPONSE]),
    .push_payload    (push_ls_response),
    .push_vector     (1'b1),
    .push_announced  (announce_now[QUEUE_LS_RESPONSE]),
    .push_second     (1'b0),
    .second_payload  (push_ls_response),
    .announce        (announce[QUEUE_LS_RESPONSE]),
    .send            (send[QUEUE_LS_RESPONSE]),
    .room_one        (room_one_now[QUEUE_LS_RESPONSE]),
    .room_two        (room_two_now[QUEUE_LS_RESPONSE]),
    .all_announced   (all_announced[QUEUE_LS_RESPONSE]),
    .announce_payload(ls_response_announce),
    .announce_vector (ls_response_announce_vector),
    .head_payload    (ls_response_head),
    .head_vector     (ls_response_head_vector),
    .head_last       (head_last[QUEUE_LS_RESPONSE]),
    .slot_valid      (ls_response_slot_valid),
    .slot_payload    (ls_response_slots)
  );

  rdc_egress_queue #(
    .PAYLOAD_WIDTH(RF_REQUEST_WIDTH),
    .VECTOR_WIDTH (1),
    .DEPTH        (4)
  ) u_rf_request (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push[QUEUE_RF_REQUEST]),
    .push_payload    (push_rf_request),
    .push_vector     (1'b1),
    .push_announced  (announce_now[QUEUE_RF_REQUEST]),
    .push_second     (push_rf_request_second),
    .second_payload  (push_rf_request_second_payload),
    .announce        (announce[QUEUE_RF_REQUEST]),
    .send            (send[QUEUE_RF_REQUEST]),
    .room_one        (room_one_now[QUEUE_RF_REQUEST]),
    .room_two        (room_two_now[QUEUE_RF_REQUEST]),
    .all_announced   (all_announced[QUEUE_RF_REQUEST]),
    .announce_payload(rf_request_announce),
    .announce_vector (rf_request_announce_vector),
    .head_payload    (rf_request_head),
    .head_vector     (rf_request_head_vector),
    .head_last       (head_last[QUEUE_RF_REQUEST]),
    .slot_valid      (rf_request_slot_valid),
    .slot_payload    (rf_request_slots)
  );

  rdc_egress_queue #(
    .PAYLOAD_WIDTH(RF_FORWARD_WIDTH),
    .VECTOR_WIDTH (16),
    .DEPTH        (2)
  ) u_rf_forward (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push[QUEUE_RF_FORWARD]),
    .push_payload    (push_rf_forward),
    .push_vector     (push_rf_forward_vector),
    .push_announced  (announce_now[QUEUE_RF_FORWARD]),
    .push_second     (1'b0),
    .second_payload  (push_rf_forward),
    .announce        (announce[QUEUE_RF_FORWARD]),
    .send            (send[QUEUE_RF_FORWARD]),
    .room_one        (room_one_now[QUEUE_RF_FORWARD]),
    .room_two        (room_two_now[QUEUE_RF_FORWARD]),
    .all_announced   (all_announced[QUEUE_RF_FORWARD]),
    .announce_payload(rf_forward_announce),
    .announce_vector (rf_forward_announce_vector),
    .head_payload    (rf_forward_head),
    .head_vector     (rf_forward_head_vector),
    .head_last       (head_last[QUEUE_RF_FORWARD]),
    .slot_valid      (rf_forward_slot_valid),
    .slot_payload    (rf_forward_slots)
  );

  rdc_egress_queue #(
    .PAYLOAD_WIDTH(RF_RESPONSE_WIDTH),
    .VECTOR_WIDTH (2),
    .DEPTH        (4)
  ) u_rf_response (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (push[QUEUE_RF_RESPONSE]),
    .push_payload    (push_rf_response),
    .push_vector     (push_rf_response_vector),
    .push_announced  (announce_now[QUEUE_RF_RESPONSE]),
    .push_second     (1'b0),
    .second_payload  (push_rf_response),
    .announce        (announce[QUEUE_RF_RESPONSE]),
    .send            (send[QUEUE_RF_RESPONSE]),
    .room_one        (room_one_now[QUEUE_RF_RESPONSE]),
    .room_two        (room_two_now[QUEUE_RF_RESPONSE]),
    .all_announced   (all_announced[QUEUE_RF_RESPONSE]),
    .announce_payload(rf_response_announce),
    .announce_vector (rf_response_announce_vector),
    .head_payload    (rf_response_head),
    .head_vector     (rf_response_head_vector),
    .head_last       (head_last[QUEUE_RF_RESPONSE]),
    .slot_valid      (rf_response_slot_valid),
    .slot_payload    (rf_response_slots)
  );

  // FUNCTIONS
  function automatic logic array_write_pending(input logic [6:0] set, input logic [1:0] way,
                                               input logic [2:0] pending, input logic [2:0][8:0] target);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (pending[i] && (target[i] == {set, way})) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      result = result + {4'd0, bits[i]};
    end
    return result;
  endfunction

  function automatic logic two_or_more16(input logic [15:0] bits);
    logic result;
    result = 1'b0;
    for (int i = 1; i < 16; i++) begin
      result = result || (bits[i] && ((bits & ((16'd1 << i) - 16'd1)) != 16'd0));
    end
    return result;
  endfunction

  function automatic logic [39:0] full_line(input logic [36:0] key, input logic [2:0] slice);
    return {key, slice ^ key[9:7]};
  endfunction

  // STAGING REGISTERS
  // A packet whose data is in the writeback buffer is announced only once its line is staged, because
  // the buffer's read port gives 64 bits a cycle. MemWr, PutM and buffer responses each have a register
  // of their own, so that a packet waiting for its credit never holds back a packet of another stream.
  localparam int STAGE_LS_REQUEST  = 0;
  localparam int STAGE_RF_REQUEST  = 1;
  localparam int STAGE_RF_RESPONSE = 2;

  logic [2:0]         stage_wants;          // next descriptor to announce takes its line from the buffer
  logic [2:0][2:0]    stage_want_entry;
  logic [2:0]         stage_ready;
  logic [2:0]         stage_start;
  logic [2:0]         stage_loading;
  logic [2:0]         stage_valid;
  logic [2:0][2:0]    stage_entry;
  logic [2:0][3:0]    stage_read_count;
  logic [2:0]         stage_read;           // one-hot, owner of the read port
  logic [2:0]         chunk_stream;
  logic [2:0]         chunk_index;
  logic [2:0][511:0]  stage_line;
  logic [2:0][3:0]    stage_outstanding;
  logic [2:0][3:0]    stage_outstanding_next;
  logic [2:0][3:0]    stage_announced;
  logic [2:0]         stage_sent;

  assign stage_want_entry[STAGE_LS_REQUEST]  = ls_request_announce.entry;
  assign stage_want_entry[STAGE_RF_REQUEST]  = rf_request_announce.key[2:0];
  assign stage_want_entry[STAGE_RF_RESPONSE] = rf_response_announce.key[2:0];
  assign stage_wants[STAGE_LS_REQUEST]       = !all_announced[QUEUE_LS_REQUEST];
  assign stage_wants[STAGE_RF_REQUEST]       = !all_announced[QUEUE_RF_REQUEST] &&
                                               (rf_request_announce.op == OP_PUTM[1:0]);
  assign stage_wants[STAGE_RF_RESPONSE]      = !all_announced[QUEUE_RF_RESPONSE] &&
                                               (rf_response_announce.source == DATA_BUFFER);

  // A register loads once every packet announced from it has been sent. The read port goes to a
  // response load first, then PutM, then MemWr (the last stream in the loop wins). A load that loses
  // the port keeps its chunks and goes on later, and a register cannot load again before its own
  // packet has been sent, so every load ends.
  always_comb begin
    stage_read          = '0;
    buffer_read_address = '0;
    for (int s = 0; s < 3; s++) begin
      stage_ready[s] = stage_valid[s] && (stage_entry[s] == stage_want_entry[s]);
      stage_start[s] = stage_wants[s] && !stage_loading[s] && !stage_ready[s] && (stage_outstanding[s] == 4'd0) &&
                       wb_data_ready[stage_want_entry[s]];
      if (stage_loading[s] && !stage_read_count[s][3]) begin
        stage_read          = 3'(1 << s);
        buffer_read_address = {stage_entry[s], stage_read_count[s][2:0]};
      end
    end
  end

  assign buffer_read = stage_read != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_loading <= '0;
      stage_valid   <= '0;
      chunk_stream  <= '0;
    end else begin
      chunk_stream <= stage_read;
      chunk_index  <= buffer_read_address[2:0];
      for (int s = 0; s < 3; s++) begin
        if (stage_start[s]) begin
          stage_loading[s]    <= 1'b1;
          stage_valid[s]      <= 1'b0;
          stage_entry[s]      <= stage_want_entry[s];
          stage_read_count[s] <= 4'd0;
        end else begin
          if (stage_read[s]) begin
            stage_read_count[s] <= stage_read_count[s] + 4'd1;
          end
          if (chunk_stream[s] && (chunk_index == 3'd7)) begin
            stage_loading[s] <= 1'b0;
            stage_valid[s]   <= 1'b1;
          end else if (stage_sent[s] && (stage_outstanding_next[s] == 4'd0)) begin
            stage_valid[s] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage
    for (genvar k = 0; k < 8; k++) begin : g_chunk
      logic        gated_clk;
      logic [63:0] chunk_q;

      rdc_clock_gate u_gate (
        .clk        (clk),
        .enable     (chunk_stream[s] && (chunk_index == 3'(k))),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        chunk_q <= buffer_read_data;
      end

      assign stage_line[s][64 * k +: 64] = chunk_q;
    end
  end

  // ANNOUNCE
  logic [5:0]      ready_to_announce;
  logic [5:0][4:0] announce_packets;

  always_comb begin
    ready_to_announce[QUEUE_LS_REQUEST]  = stage_ready[STAGE_LS_REQUEST];
    ready_to_announce[QUEUE_LS_FORWARD]  = 1'b1;
    ready_to_announce[QUEUE_LS_RESPONSE] = ls_response_announce.put_ack ||
                                           !array_write_pending(ls_response_announce.key[6:0], ls_response_announce.way,
                                                                pending_array, pending_target);
    ready_to_announce[QUEUE_RF_REQUEST]  = (rf_request_announce.op != OP_PUTM[1:0]) || stage_ready[STAGE_RF_REQUEST];
    ready_to_announce[QUEUE_RF_FORWARD]  = 1'b1;
    case (rf_response_announce.source)
      DATA_ARRAY:  ready_to_announce[QUEUE_RF_RESPONSE] =
                     !array_write_pending(rf_response_announce.key[6:0], rf_response_announce.way,
                                          pending_array, pending_target);
      DATA_BUFFER: ready_to_announce[QUEUE_RF_RESPONSE] = stage_ready[STAGE_RF_RESPONSE];
      default:     ready_to_announce[QUEUE_RF_RESPONSE] = 1'b1;
    endcase

    announce = ~all_announced & ready_to_announce;

    announce_packets[QUEUE_LS_REQUEST]  = 5'd1;
    announce_packets[QUEUE_LS_FORWARD]  = popcount16({12'd0, ls_forward_announce_vector});
    announce_packets[QUEUE_LS_RESPONSE] = 5'd1;
    announce_packets[QUEUE_RF_REQUEST]  = 5'd1;
    announce_packets[QUEUE_RF_FORWARD]  = popcount16(rf_forward_announce_vector);
    announce_packets[QUEUE_RF_RESPONSE] = popcount16({14'd0, rf_response_announce_vector});

  end

  // PACKETS ANNOUNCED FROM THE STAGING REGISTERS AND NOT YET SENT
  always_comb begin
    stage_announced                    = '0;
    stage_announced[STAGE_LS_REQUEST]  = {3'd0, announce[QUEUE_LS_REQUEST]};
    stage_announced[STAGE_RF_REQUEST]  = {3'd0, announce[QUEUE_RF_REQUEST] && (rf_request_announce.op == OP_PUTM[1:0])};
    if (announce[QUEUE_RF_RESPONSE] && (rf_response_announce.source == DATA_BUFFER)) begin
      stage_announced[STAGE_RF_RESPONSE] = 4'd1 + {3'd0, rf_response_announce_vector[1]};
    end
    for (int s = 0; s < 3; s++) begin
      stage_outstanding_next[s] = stage_outstanding[s] + stage_announced[s] - {3'd0, stage_sent[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_outstanding <= '0;
    end else begin
      stage_outstanding <= stage_outstanding_next;
    end
  end

  // A packet leaves only from the register that holds its line
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int s = 0; s < 3; s++) begin
        assert (!stage_sent[s] || (stage_valid[s] && (stage_entry[s] == sent_entry) && (stage_outstanding[s] != 4'd0)));
      end
    end
  end

  // READY PULSES
  // At most 15 packets of a queue wait for their grant, the depth of the top's ready counters.
  logic [5:0]      grant_register;
  logic [5:0][5:0] pulses_due;
  logic [5:0][5:0] pulses_total;
  logic [5:0]      pulse;
  logic [5:0][3:0] ungranted;

  // A descriptor announced at its decision pulses once at once, and its other packets are counted
  // in the next cycle from a copy of its vector, to keep the count out of the decision path.
  logic [5:0]      immediate;
  logic [3:0]      late_ls_forward;
  logic [15:0]     late_rf_forward;
  logic            late_rf_response;
  logic [5:0][4:0] late_packets;
  logic [5:0]      announce_some;
  logic [5:0]      late_some;
  logic [5:0]      packets_waiting;

  assign immediate = push & announce_now;

  always_comb begin
    late_packets = '0;
    late_packets[QUEUE_LS_FORWARD]  = popcount16({12'd0, late_ls_forward}) - {4'd0, late_ls_forward != 4'd0};
    late_packets[QUEUE_RF_FORWARD]  = popcount16(late_rf_forward) - {4'd0, late_rf_forward != 16'd0};
    late_packets[QUEUE_RF_RESPONSE] = {4'd0, late_rf_response};

    // Whether any packet waits for its pulse is found without the sums, which hold at most 32 packets
    // and so never wrap.
    announce_some                    = announce;
    announce_some[QUEUE_LS_FORWARD]  = announce[QUEUE_LS_FORWARD] && (ls_forward_announce_vector != 4'd0);
    announce_some[QUEUE_RF_FORWARD]  = announce[QUEUE_RF_FORWARD] && (rf_forward_announce_vector != 16'd0);
    announce_some[QUEUE_RF_RESPONSE] = announce[QUEUE_RF_RESPONSE] && (rf_response_announce_vector != 2'd0);
    late_some                        = '0;
    late_some[QUEUE_LS_FORWARD]      = two_or_more16({12'd0, late_ls_forward});
    late_some[QUEUE_RF_FORWARD]      = two_or_more16(late_rf_forward);
    late_some[QUEUE_RF_RESPONSE]     = late_rf_response;

    for (int q = 0; q < 6; q++) begin
      pulses_total[q]    = pulses_due[q] + (announce[q] ? {1'b0, announce_packets[q]} : 6'd0) + {1'b0, late_packets[q]};
      packets_waiting[q] = (pulses_due[q] != 6'd0) || announce_some[q] || late_some[q];
      pulse[q]           = (packets_waiting[q] || immediate[q]) && (({1'b0, ungranted[q]} + {4'd0, ready[q]}) < 5'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready            <= '0;
      pulses_due       <= '0;
      ungranted        <= '0;
      late_ls_forward  <= '0;
      late_rf_forward  <= '0;
      late_rf_response <= 1'b0;
    end else begin
      for (int q = 0; q < 6; q++) begin
        ready[q]      <= pulse[q];
        pulses_due[q] <= pulses_total[q] + {5'd0, immediate[q]} - {5'd0, pulse[q]};
        ungranted[q]  <= ungranted[q] + {3'd0, ready[q]} - {3'd0, grant_register[q]};
      end
      late_ls_forward  <= immediate[QUEUE_LS_FORWARD] ? push_ls_forward_vector : 4'd0;
      late_rf_forward  <= immediate[QUEUE_RF_FORWARD] ? push_rf_forward_vector : 16'd0;
      late_rf_response <= immediate[QUEUE_RF_RESPONSE] && push_rf_response_vector[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int q = 0; q < 6; q++) begin
        assert ((pulses_total[q] != 6'd0) == packets_waiting[q]);
      end
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_register <= '0;
    end else begin
      grant_register <= grant;
    end
  end

  // PACKET OF THE GRANTED QUEUE
  logic        sending;
  logic [3:0]  packet_opcode;
  logic [1:0]  packet_class;
  logic [3:0]  packet_dst_node;
  logic [1:0]  packet_dst_socket;
  logic [3:0]  packet_req_node;
  logic [1:0]  packet_req_socket;
  logic [36:0] packet_key;
  logic [1:0]  packet_source;
  logic [1:0]  packet_way;
  logic [2:0]  packet_entry;
  logic [1:0]  packet_stage;
  logic        packet_two;
  logic        packet_bit0;

  always_comb begin
    packet_opcode     = OP_DATA;
    packet_class      = CLASS_RESPONSE;
    packet_dst_node   = node_id;
    packet_dst_socket = 2'd0;
    packet_req_node   = node_id;
    packet_req_socket = 2'd0;
    packet_key        = '0;
    packet_source     = DATA_NONE;
    packet_way        = 2'd0;
    packet_entry      = 3'd0;
    packet_stage      = 2'(STAGE_RF_RESPONSE);
    packet_bit0       = rf_response_head_vector[0];
    sending           = 1'b0;
    send              = '0;
    case (1'b1)
      grant_register[QUEUE_LS_REQUEST]: begin
        sending           = ls_request_slot_valid != '0;
        packet_opcode     = OP_MEMWR;
        packet_class      = CLASS_REQUEST;
        packet_entry      = ls_request_head.entry;
        packet_stage      = 2'(STAGE_LS_REQUEST);
        packet_key        = wb_key[ls_request_head.entry];
        packet_dst_socket = slice_id[1:0] ^ packet_key[8:7];
        packet_source     = DATA_BUFFER;
      end
      grant_register[QUEUE_LS_FORWARD]: begin
        sending           = ls_forward_slot_valid != '0;
        packet_opcode     = OP_INV + {2'd0, ls_forward_head.op};
        packet_class      = CLASS_FORWARD;
        packet_key        = ls_forward_head.key;
        packet_dst_socket = lowest_index4(ls_forward_head_vector);
        packet_req_node   = ls_forward_head.req_node;
      end
      grant_register[QUEUE_LS_RESPONSE]: begin
        sending           = ls_response_slot_valid != '0;
        packet_opcode     = ls_response_head.put_ack ? OP_PUTACK : OP_DATA;
        packet_key        = ls_response_head.key;
        packet_dst_socket = ls_response_head.socket;
        packet_req_socket = ls_response_head.socket;
        packet_source     = ls_response_head.put_ack ? DATA_NONE : DATA_ARRAY;
        packet_way        = ls_response_head.way;
      end
      grant_register[QUEUE_RF_REQUEST]: begin
        sending         = rf_request_slot_valid != '0;
        packet_opcode   = {2'd0, rf_request_head.op};
        packet_class    = CLASS_REQUEST;
        packet_entry    = rf_request_head.key[2:0];
        packet_stage    = 2'(STAGE_RF_REQUEST);
        if (rf_request_head.op == OP_PUTM[1:0]) begin
          packet_key    = wb_key[rf_request_head.key[2:0]];
          packet_source = DATA_BUFFER;
        end else begin
          packet_key    = rf_request_head.key;
        end
        packet_dst_node = packet_key[36:33];
      end
      grant_register[QUEUE_RF_FORWARD]: begin
        sending         = rf_forward_slot_valid != '0;
        packet_opcode   = OP_INV + {2'd0, rf_forward_head.op};
        packet_class    = CLASS_FORWARD;
        packet_key      = rf_forward_head.key;
        packet_dst_node = lowest_index16(rf_forward_head_vector);
        packet_req_node = rf_forward_head.req_node;
      end
      grant_register[QUEUE_RF_RESPONSE]: begin
        sending         = rf_response_slot_valid != '0;
        packet_source   = rf_response_head.source;
        packet_way      = rf_response_head.way;
        packet_entry    = rf_response_head.key[2:0];
        packet_key      = (rf_response_head.source == DATA_BUFFER) ? wb_key[rf_response_head.key[2:0]] :
                                                                     rf_response_head.key;
        packet_req_node = rf_response_head.req_node;
        if (packet_bit0) begin
          packet_opcode   = OP_DATA + {1'b0, rf_response_head.op};
          packet_dst_node = rf_response_head.node;
        end else begin
          packet_opcode   = OP_COPYBACK;
          packet_dst_node = packet_key[36:33];
        end
      end
      default: begin
        sending = 1'b0;
      end
    endcase
    packet_two = has_data(packet_opcode);
    send       = sending ? grant_register : '0;
  end

  assign sent       = sending && (packet_source == DATA_BUFFER);
  assign sent_entry = packet_entry;
  assign stage_sent = sent ? 3'(1 << packet_stage) : 3'd0;

  // SEND REGISTER
  logic        send_valid;
  logic        send_beat;
  logic        send_two;
  logic [1:0]  send_source;
  logic [1:0]  send_stage;
  logic [1:0]  send_way;
  logic [57:0] send_header;
  logic [6:0]  send_set;
  logic        send_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
    end else if (sending) begin
      send_valid <= 1'b1;
    end else if (!send_two || send_beat) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      send_beat <= 1'b0;
    end else if (send_valid) begin
      send_beat <= 1'b1;
    end
  end

  rdc_clock_gate u_send_gate (
    .clk        (clk),
    .enable     (sending),
    .test_enable(scan_en),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_two    <= packet_two;
    send_source <= packet_source;
    send_stage  <= packet_stage;
    send_way    <= packet_way;
    send_set    <= packet_key[6:0];
    send_header <= {full_line(packet_key, slice_id), packet_req_socket, packet_req_node, packet_dst_socket,
                    packet_dst_node, packet_class, packet_opcode};
  end

  // DATA ARRAY READS: BEAT 0 FROM THE GRANT, BEAT 1 FROM THE SEND REGISTER
  always_comb begin
    if (sending && (packet_source == DATA_ARRAY)) begin
      array_read = 1'b1;
      array_way  = packet_way;
      array_row  = {packet_key[6:0], 1'b0};
    end else begin
      array_read = send_valid && !send_beat && send_two && (send_source == DATA_ARRAY);
      array_way  = send_way;
      array_row  = {send_set, 1'b1};
    end
  end

  // OUTPUT REGISTER
  logic [2:0][255:0] stage_beat;
  logic [255:0]      buffer_beat;
  logic [255:0]      beat_data;
  logic              output_clk;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      stage_beat[s] = send_beat ? stage_line[s][511:256] : stage_line[s][255:0];
    end
    if (send_stage[1]) begin
      buffer_beat = stage_beat[STAGE_RF_RESPONSE];
    end else if (send_stage[0]) begin
      buffer_beat = stage_beat[STAGE_RF_REQUEST];
    end else begin
      buffer_beat = stage_beat[STAGE_LS_REQUEST];
    end

    case (send_source)
      DATA_ARRAY:  beat_data = {array_read_data[2 * send_way + 1], array_read_data[2 * send_way]};
      DATA_BUFFER: beat_data = buffer_beat;
      default:     beat_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_valid;
    end
  end

  rdc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // Reserved fields and the source socket are sent as zero.
  always_ff @(posedge output_clk) begin
    out_flit <= {beat_data, 30'd0, send_header[57:18], send_header[17:6], 2'b00, node_id, 1'b0, send_beat,
                 send_header[5:0]};
  end

  // LOOKUP VIEW
  always_ff @(posedge clk) begin
    if (capture) begin
      room_one <= room_one_now;
      room_two <= room_two_now[QUEUE_RF_REQUEST];
      for (int w = 0; w < 4; w++) begin
        pinned[w] <= 1'b0;
        for (int i = 0; i < 3; i++) begin
          if (ls_response_slot_valid[i] && !ls_response_slots[i].put_ack && (ls_response_slots[i].way == 2'(w)) &&
              (ls_response_slots[i].key[6:0] == lookup_set)) begin
            pinned[w] <= 1'b1;
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (rf_response_slot_valid[i] && (rf_response_slots[i].source == DATA_ARRAY) &&
              (rf_response_slots[i].way == 2'(w)) && (rf_response_slots[i].key[6:0] == lookup_set)) begin
            pinned[w] <= 1'b1;
          end
        end
        if (send_valid && (send_source == DATA_ARRAY) && (send_way == 2'(w)) && (send_set == lookup_set)) begin
          pinned[w] <= 1'b1;
        end
      end
    end
  end

endmodule
