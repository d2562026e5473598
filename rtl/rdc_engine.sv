// Protocol engine of the slice, from the selected message to its decision.
module rdc_engine
  import rdc_pkg::*;
#(
  parameter int PENDING_ENTRIES = 12
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [3:0]                          node_id,
  input  logic [2:0]                          slice_id,
  input  logic                                walk_active,

  // SELECTION
  input  logic                                select_valid,
  input  logic [2:0]                          select_source,
  input  logic [3:0]                          select_index,
  input  message_t                            select_message,
  output logic                                select_allow,
  output logic                                replay_busy,

  // PIPELINE
  output logic                                capture,
  output message_t                            message,

  // INPUT QUEUE
  output logic                                decide_valid,
  output logic                                decide_wait,
  output logic [2:0]                          decide_source,
  output logic [1:0]                          decide_job,
  output logic [8:0]                          decide_target,

  // LOOKUP
  input  logic [4:0][63:0]                    rows,
  input  logic                                hit,
  input  logic [1:0]                          hit_index,
  input  logic [1:0]                          hit_state,
  input  logic [3:0]                          hit_holders,
  input  logic                                hit_owned,
  input  logic                                directory_found,
  input  logic                                directory_index,
  input  logic [1:0]                          found_state,
  input  logic                                owner_is_source,
  input  logic                                others_present,
  input  logic                                has_free_way,
  input  logic                                free_way,
  output logic [4:0][63:0]                    new_rows,
  output logic [4:0]                          row_update,
  output logic                                write_valid,
  output logic [6:0]                          write_set,
  output logic [4:0]                          write_enable,

  // PENDING-REQUEST BUFFER
  input  logic [PENDING_ENTRIES-1:0]          prb_set_match,
  input  logic [3:0]                          prb_way_found,
  input  logic [3:0]                          prb_way_getm,
  input  logic [3:0][1:0]                     prb_way_socket,
  input  logic                                prb_any_free,
  input  logic [PENDING_ENTRIES-1:0][1:0]     prb_way,
  output logic                                prb_allocate,
  output logic [6:0]                          prb_allocate_set,
  output logic [1:0]                          prb_allocate_way,
  output logic                                prb_allocate_getm,
  output logic [1:0]                          prb_allocate_socket,
  output logic [PENDING_ENTRIES-1:0]          prb_release,

  // WRITEBACK ENTRIES
  input  logic [7:0]                          wb_evict_match,
  input  logic                                wb_evict_open,
  input  logic                                wb_data_held,
  input  logic [7:0]                          wb_free_first,
  input  logic                                wb_any_free,
  input  logic                                wb_two_free,
  input  logic [7:0]                          wb_valid,
  output logic                                wb_allocate,
  output logic                                wb_allocate_evict,
  output logic [36:0]                         wb_allocate_key,
  output logic [1:0]                          wb_allocate_pending,
  output logic                                wb_allocate_closed,
  output logic                                wb_allocate_copy,
  output logic [1:0]                          wb_allocate_way,
  output logic [7:0]                          wb_add,
  output logic [1:0]                          wb_add_count,
  output logic [7:0]                          wb_close,

  // HOME AND FORWARD TABLE
  input  logic [15:0]                         home_socket_match,
  input  logic                                home_socket_busy,
  input  home_entry_t                         home_socket_entry,
  input  logic [15:0]                         home_home_match,
  input  logic                                home_open,
  input  logic [3:0]                          home_index,
  input  home_entry_t                         home_entry,
  input  logic                                home_chain_exists,
  input  logic [15:0]                         home_chain_tail,
  input  logic [3:0]                          home_tail_index,
  input  logic [3:0]                          home_socket_way_busy,
  input  logic [1:0]                          home_way_busy,
  input  logic [15:0]                         home_free_first,
  input  logic [15:0]                         home_free_second,
  input  logic                                home_free_one,
  input  logic                                home_free_three,
  input  logic                                home_free_four,
  output logic                                home_write0,
  output logic [15:0]                         home_write0_entries,
  output logic                                home_write0_valid,
  output home_entry_t                         home_write0_entry,
  output logic                                home_write1,
  output logic [15:0]                         home_write1_entries,
  output logic                                home_write1_valid,
  output home_entry_t                         home_write1_entry,
  output logic [15:0]                         home_successor_set,
  output logic                                home_release,
  output logic [3:0]                          home_release_index,

  // EGRESS
  input  logic [5:0]                          room_one,
  input  logic                                room_two,
  input  logic [5:0]                          all_announced,
  input  logic [3:0]                          pinned,
  input  logic [3:0]                          write_pending_way,
  output logic [5:0]                          push,
  output logic [5:0]                          announce_now,
  output memory_write_t                       push_ls_request,
  output socket_forward_t                     push_ls_forward,
  output logic [3:0]                          push_ls_forward_vector,
  output socket_response_t                    push_ls_response,
  output fabric_request_t                     push_rf_request,
  output logic                                push_rf_request_second,
  output fabric_request_t                     push_rf_request_second_payload,
  output fabric_forward_t                     push_rf_forward,
  output logic [15:0]                         push_rf_forward_vector,
  output fabric_response_t                    push_rf_response,
  output logic [1:0]                          push_rf_response_vector,

  output logic                                error_pulse
);

  // PIPELINE REGISTERS
  logic       a_valid;
  logic [2:0] a_source;
  logic [3:0] a_index;
  logic       r_valid;
  logic [2:0] r_source;
  logic [3:0] r_index;
  logic       outcome_wait;
  logic       outcome_error;
  logic       squash;
  logic       message_clk;

  assign select_allow = !walk_active && !a_valid && !write_valid;
  assign replay_busy  = (a_valid && (a_source == SOURCE_REPLAY)) || (r_valid && (r_source == SOURCE_REPLAY));
  assign capture      = a_valid;

  // A waiting message takes the younger message of its class, selected in this cycle, back with it.
  assign squash = r_valid && outcome_wait && (select_source == r_source);

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      a_valid <= select_valid && !squash;
      r_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      a_source <= select_source;
      a_index  <= select_index;
    end
    r_source <= a_source;
    r_index  <= a_index;
  end

  rdc_clock_gate u_message_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message <= select_message;
  end

  // MESSAGE FIELDS
  logic        local_line;
  logic [6:0]  set;
  logic [3:0]  socket_bit;
  logic [15:0] node_bit;
  logic [3:0]  home_node;
  logic [1:0]  memory_socket;
  logic        replay;
  logic        class_error;

  assign local_line    = message.key[36:33] == node_id;
  assign set           = message.key[6:0];
  assign socket_bit    = 4'b0001 << message.src_socket;
  assign node_bit      = 16'h0001 << message.src_node;
  assign home_node     = message.key[36:33];
  assign memory_socket = slice_id[1:0] ^ message.key[8:7];
  assign replay        = r_source == SOURCE_REPLAY;
  assign class_error   = opcode_class(message.opcode) != message.class_id;

  // CACHE VIEW
  // The hit way, its state and its holders come decoded from the lookup.
  logic [3:0][29:0] way_tag;
  logic [3:0][1:0]  way_state;
  logic [3:0][3:0]  way_holders;
  logic [3:0]       way_owned;
  logic [2:0]       plru;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_tag[w]     = rows[w / 2][32 * (w % 2) +: 30];
      way_state[w]   = rows[w / 2][32 * (w % 2) + 30 +: 2];
      way_holders[w] = rows[ROW_HOLDER][5 * w +: 4];
      way_owned[w]   = rows[ROW_HOLDER][5 * w + 4];
    end
    plru = rows[ROW_HOLDER][22:20];
  end

  // VICTIM WAY OF A MISS
  logic [3:0] blocked;
  logic [3:0] way_free;
  logic [3:0] way_usable;
  logic [1:0] order0;
  logic [1:0] order1;
  logic [1:0] order2;
  logic [1:0] order3;
  logic       victim_valid;
  logic [1:0] victim;
  logic [36:0] victim_key;

  always_comb begin
    blocked = pinned | home_socket_way_busy | write_pending_way;
    for (int w = 0; w < 4; w++) begin
      way_free[w]   = (way_state[w] == STATE_I) && !blocked[w];
      way_usable[w] = ((way_state[w] == STATE_S) || (way_state[w] == STATE_M)) && !blocked[w];
    end
    order0 = plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};
    order1 = order0 ^ 2'b01;
    order2 = plru[0] ? {1'b0, plru[1]} : {1'b1, plru[2]};
    order3 = order2 ^ 2'b01;
    victim_valid = 1'b1;
    if (|way_free) begin
      victim = lowest_index4(way_free);
    end else if (way_usable[order0]) begin
      victim = order0;
    end else if (way_usable[order1]) begin
      victim = order1;
    end else if (way_usable[order2]) begin
      victim = order2;
    end else begin
      victim = order3;
      victim_valid = way_usable[order3];
    end
    victim_key = {way_tag[victim], set};
  end

  // DIRECTORY VIEW
  // Whether the line is found, its state, its owner and other sharers also come decoded from the lookup.
  logic [1:0][29:0] directory_tag;
  logic [1:0][1:0]  directory_state;
  logic [1:0][15:0] directory_vector;
  logic [1:0][3:0]  directory_owner;
  logic             directory_lru;
  logic [15:0]      found_vector;
  logic [3:0]       found_owner;
  logic             evict_possible;
  logic             evict_way;
  logic [36:0]      evict_key;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      directory_tag[d]    = rows[ROW_DIRECTORY0 + d][29:0];
      directory_state[d]  = rows[ROW_DIRECTORY0 + d][31:30];
      directory_vector[d] = rows[ROW_DIRECTORY0 + d][47:32];
      directory_owner[d]  = rows[ROW_DIRECTORY0 + d][51:48];
    end
    directory_lru   = rows[ROW_DIRECTORY0][52];
    found_vector    = directory_vector[directory_index];
    found_owner     = directory_owner[directory_index];
    evict_possible  = !home_way_busy[directory_lru] || !home_way_busy[!directory_lru];
    evict_way       = !home_way_busy[directory_lru] ? directory_lru : !directory_lru;
    evict_key       = {directory_tag[evict_way], set};
  end

  // TABLE MATCHES
  logic [7:0]      buffer_live;
  logic            buffer_busy;
  logic [2:0]      buffer_index;
  logic            socket_busy;
  home_entry_t     socket_entry;
  logic            chain_exists;
  logic [3:0]      tail_index;
  logic [PENDING_ENTRIES-1:0] prb_hit;
  logic            prb_found;
  logic            prb_kind_getm;
  logic [1:0]      prb_owner;
  logic [2:0]      free_buffer;
  logic [3:0]      free_home_index;

  always_comb begin
    buffer_live  = wb_evict_match & wb_valid;
    buffer_busy  = |buffer_live;
    buffer_index = lowest_index8(buffer_live);
    socket_busy  = home_socket_busy;
    socket_entry = home_socket_entry;
    chain_exists = home_chain_exists;
    tail_index   = home_tail_index;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      prb_hit[i] = prb_set_match[i] && (prb_way[i] == hit_index);
    end
    prb_found     = prb_way_found[hit_index];
    prb_kind_getm = prb_way_getm[hit_index];
    prb_owner     = prb_way_socket[hit_index];
    free_buffer     = lowest_index8(wb_free_first);
    free_home_index = lowest_index16(home_free_first);
  end

  function automatic logic all_clear(input home_entry_t entry);
    return !entry.done_due && !entry.copy_due && !entry.relay_due && !entry.forward_after_inv && (entry.vector == 16'd0);
  endfunction

  // DECISION
  logic        miss;
  logic        miss_getm;
  logic        socket_operation;
  logic        socket_operation_recall;
  logic        socket_operation_forward;
  logic [1:0]  socket_operation_way;
  logic [36:0] socket_operation_key;
  logic [3:0]  socket_operation_vector;
  logic [3:0]  others;
  logic [15:0] other_nodes;
  logic        home_slot_ok;
  logic [15:0] home_slot;
  logic [15:0] replay_slot;
  home_entry_t updated;
  home_entry_t fresh;
  logic        tag_edit;
  logic [1:0]  tag_edit_way;
  logic [29:0] tag_edit_tag;
  logic [1:0]  tag_edit_state;
  logic        holder_edit;
  logic [1:0]  holder_edit_way;
  logic [3:0]  holder_edit_holders;
  logic        holder_edit_owned;
  logic        plru_edit;
  logic [1:0]  plru_edit_way;
  logic        directory_edit;
  logic        directory_edit_way;
  logic [51:0] directory_edit_value;
  logic        directory_touch;

  always_comb begin
    outcome_wait  = 1'b0;
    outcome_error = 1'b0;
    decide_job    = JOB_NONE;
    decide_target = '0;

    tag_edit            = 1'b0;
    tag_edit_way        = hit_index;
    tag_edit_tag        = way_tag[hit_index];
    tag_edit_state      = STATE_I;
    holder_edit         = 1'b0;
    holder_edit_way     = hit_index;
    holder_edit_holders = 4'd0;
    holder_edit_owned   = 1'b0;
    plru_edit           = 1'b0;
    plru_edit_way       = hit_index;
    directory_edit       = 1'b0;
    directory_edit_way   = directory_index;
    directory_edit_value = '0;
    directory_touch      = 1'b0;

    prb_allocate        = 1'b0;
    prb_allocate_set    = set;
    prb_allocate_way    = victim;
    prb_allocate_getm   = 1'b0;
    prb_allocate_socket = message.src_socket;
    prb_release         = '0;

    wb_allocate         = 1'b0;
    wb_allocate_evict   = 1'b0;
    wb_allocate_key     = message.key;
    wb_allocate_pending = 2'd0;
    wb_allocate_closed  = 1'b0;
    wb_allocate_copy    = 1'b0;
    wb_allocate_way     = victim;
    wb_add              = '0;
    wb_add_count        = 2'd1;
    wb_close            = '0;

    home_write0         = 1'b0;
    home_write0_entries = home_free_first;
    home_write0_valid   = 1'b1;
    home_write0_entry   = '0;
    home_write1         = 1'b0;
    home_write1_entries = home_free_second;
    home_write1_valid   = 1'b1;
    home_write1_entry   = '0;
    home_successor_set  = '0;
    home_release        = 1'b0;
    home_release_index  = home_index;

    push                           = '0;
    announce_now                   = '0;
    push_ls_request                = '0;
    push_ls_forward                = '0;
    push_ls_forward_vector         = '0;
    push_ls_response               = '0;
    push_rf_request                = '0;
    push_rf_request_second         = 1'b0;
    push_rf_request_second_payload = '0;
    push_rf_forward                = '0;
    push_rf_forward_vector         = '0;
    push_rf_response               = '0;
    push_rf_response_vector        = 2'b01;

    miss                     = 1'b0;
    miss_getm                = message.opcode == OP_GETM;
    socket_operation         = 1'b0;
    socket_operation_recall  = hit_owned;
    socket_operation_forward = message.class_id == CLASS_FORWARD;
    socket_operation_way     = hit_index;
    socket_operation_key     = message.key;
    socket_operation_vector  = hit_holders;
    others                   = hit_holders & ~socket_bit;
    other_nodes              = found_vector & ~node_bit;

    replay_slot = 16'h0001 << r_index;
    home_slot   = replay ? replay_slot : home_free_first;
    updated     = home_entry;
    fresh       = '0;
    fresh.key   = message.key;
    fresh.node  = message.src_node;
    fresh.way   = {1'b0, directory_found ? directory_index : free_way};
    fresh.entry = free_buffer;

    // Replays convert their own entry. Every new request leaves three entries free, two for forwards and
    // one for the eviction of a replay, so that queued requests can never fill the table against it.
    home_slot_ok = replay || home_free_four;

    if (!r_valid) begin
      outcome_wait = 1'b0;
    end else if (class_error) begin
      outcome_error = 1'b1;

    // CACHE ROLE, SOCKET REQUESTS
    end else if ((message.class_id == CLASS_REQUEST) && !local_line) begin
      if (message.link || replay) begin
        outcome_error = 1'b1;
      end else if (message.opcode == OP_PUTM) begin
        if (socket_busy) begin
          outcome_wait = 1'b1;
        end else if (!room_one[QUEUE_LS_RESPONSE]) begin
          outcome_wait = 1'b1;
        end else begin
          push[QUEUE_LS_RESPONSE]         = 1'b1;
          announce_now[QUEUE_LS_RESPONSE] = all_announced[QUEUE_LS_RESPONSE];
          push_ls_response.put_ack        = 1'b1;
          push_ls_response.key            = message.key;
          push_ls_response.socket         = message.src_socket;
          if (hit && (hit_state == STATE_M) && hit_owned && (hit_holders == socket_bit)) begin
            decide_job    = JOB_ARRAY;
            decide_target = {set, hit_index};
            holder_edit         = 1'b1;
            holder_edit_way     = hit_index;
            holder_edit_holders = 4'd0;
            holder_edit_owned   = 1'b0;
          end
        end
      end else if ((message.opcode == OP_GETS) || (message.opcode == OP_GETM)) begin
        if (((hit_state == STATE_P) && hit) || buffer_busy || socket_busy) begin
          outcome_wait = 1'b1;
        end else if (hit_owned && (hit_holders == socket_bit)) begin
          outcome_error = 1'b1;
        end else if (hit_owned) begin
          socket_operation = 1'b1;
        end else if (hit && (hit_state == STATE_M) && (message.opcode == OP_GETM) && (others != 4'd0)) begin
          socket_operation        = 1'b1;
          socket_operation_vector = others;
        end else if (hit && (hit_state == STATE_S) && (message.opcode == OP_GETM)) begin
          if (hit_holders != 4'd0) begin
            socket_operation = 1'b1;
          end else if (pinned[hit_index] || !prb_any_free || !room_one[QUEUE_RF_REQUEST]) begin
            outcome_wait = 1'b1;
          end else begin
            // Upgrade: the way keeps its tag and waits for the fill in P.
            prb_allocate      = 1'b1;
            prb_allocate_way  = hit_index;
            prb_allocate_getm = 1'b1;
            tag_edit       = 1'b1;
            tag_edit_way   = hit_index;
            tag_edit_tag   = way_tag[hit_index];
            tag_edit_state = STATE_P;
            push[QUEUE_RF_REQUEST]         = 1'b1;
            announce_now[QUEUE_RF_REQUEST] = all_announced[QUEUE_RF_REQUEST];
            push_rf_request.op             = OP_GETM[1:0];
            push_rf_request.key            = message.key;
          end
        end else if (hit) begin
          if (!room_one[QUEUE_LS_RESPONSE]) begin
            outcome_wait = 1'b1;
          end else begin
            push[QUEUE_LS_RESPONSE]         = 1'b1;
            announce_now[QUEUE_LS_RESPONSE] = all_announced[QUEUE_LS_RESPONSE] && !write_pending_way[hit_index];
            push_ls_response.key            = message.key;
            push_ls_response.way            = hit_index;
            push_ls_response.socket         = message.src_socket;
            holder_edit         = 1'b1;
            holder_edit_way     = hit_index;
            holder_edit_holders = (message.opcode == OP_GETM) ? socket_bit : (hit_holders | socket_bit);
            holder_edit_owned   = message.opcode == OP_GETM;
            plru_edit     = 1'b1;
            plru_edit_way = hit_index;
          end
        end else begin
          miss = 1'b1;
        end
      end else begin
        outcome_error = 1'b1;
      end

    // HOME ROLE, REMOTE REQUESTS
    end else if (message.class_id == CLASS_REQUEST) begin
      if (!message.link) begin
        outcome_error = 1'b1;
      end else if (message.opcode == OP_PUTM) begin
        if (replay) begin
          outcome_error = 1'b1;
        end else if (home_open) begin
          outcome_wait = 1'b1;
        end else if (directory_found && (found_state == STATE_M) && owner_is_source) begin
          if (!wb_any_free || !room_one[QUEUE_LS_REQUEST] || !room_one[QUEUE_RF_RESPONSE]) begin
            outcome_wait = 1'b1;
          end else begin
            wb_allocate         = 1'b1;
            wb_allocate_pending = 2'd1;
            wb_allocate_closed  = 1'b1;
            decide_job          = JOB_BUFFER;
            decide_target       = {6'd0, free_buffer};
            push[QUEUE_LS_REQUEST]        = 1'b1;
            push_ls_request.entry         = free_buffer;
            push[QUEUE_RF_RESPONSE]         = 1'b1;
            announce_now[QUEUE_RF_RESPONSE] = all_announced[QUEUE_RF_RESPONSE];
            push_rf_response.op             = 3'(OP_PUTACK - OP_DATA);
            push_rf_response.key            = message.key;
            push_rf_response.node           = message.src_node;
            push_rf_response.req_node       = message.src_node;
            directory_edit       = 1'b1;
            directory_edit_way   = directory_index;
            directory_edit_value = {4'd0, 16'd0, STATE_I, 30'd0};
          end
        end else if (!room_one[QUEUE_RF_RESPONSE]) begin
          outcome_wait = 1'b1;
        end else begin
          push[QUEUE_RF_RESPONSE]         = 1'b1;
          announce_now[QUEUE_RF_RESPONSE] = all_announced[QUEUE_RF_RESPONSE];
          push_rf_response.op             = 3'(OP_PUTACK - OP_DATA);
          push_rf_response.key            = message.key;
          push_rf_response.node           = message.src_node;
          push_rf_response.req_node       = message.src_node;
        end
      end else if ((message.opcode == OP_GETS) || (message.opcode == OP_GETM)) begin
        if (!replay && chain_exists) begin
          // Queue behind the last transaction or request of the line.
          if (!home_free_four) begin
            outcome_wait = 1'b1;
          end else begin
            home_write0             = 1'b1;
            home_write0_entry       = fresh;
            home_write0_entry.kind  = (message.opcode == OP_GETM) ? KIND_QUEUED_GETM : KIND_QUEUED_GETS;
            home_write0_entry.waits_on = tail_index;
            home_write0_entry.waiting  = 1'b1;
            home_successor_set      = home_chain_tail;
          end
        end else if (replay && home_open) begin
          // Only an eviction of its own line can be open here: wait behind it again.
          home_write0                = 1'b1;
          home_write0_entries        = replay_slot;
          home_write0_entry          = fresh;
          home_write0_entry.kind     = (message.opcode == OP_GETM) ? KIND_QUEUED_GETM : KIND_QUEUED_GETS;
          home_write0_entry.waits_on = home_index;
          home_write0_entry.waiting  = 1'b1;
          home_successor_set         = home_home_match;
        end else if (directory_found && (found_state == STATE_M) && owner_is_source) begin
          outcome_error = 1'b1;
          if (replay) begin
            home_write0         = 1'b1;
            home_write0_entries = replay_slot;
            home_write0_valid   = 1'b0;
            home_release        = 1'b1;
            home_release_index  = r_index;
          end
        end else if (wb_data_held) begin
          // A MemWr or relayed Data of the line is still in the buffer, and no forward to the memory socket
          // may overtake it. A new request is queued ready to replay, and a replay simply tries again.
          if (replay || !home_free_four) begin
            outcome_wait = 1'b1;
          end else begin
            home_write0            = 1'b1;
            home_write0_entry      = fresh;
            home_write0_entry.kind = (message.opcode == OP_GETM) ? KIND_QUEUED_GETM : KIND_QUEUED_GETS;
          end
        end else if (directory_found && (found_state == STATE_M)) begin
          if (message.opcode == OP_GETS) begin
            // Owner sends Data to the requester and CopyBack here.
            if (!home_slot_ok || !wb_any_free || !room_one[QUEUE_RF_FORWARD]) begin
              outcome_wait = 1'b1;
            end else begin
              wb_allocate            = 1'b1;
              home_write0            = 1'b1;
              home_write0_entries    = home_slot;
              home_write0_entry      = fresh;
              home_write0_entry.kind = KIND_HOME_GETS;
              home_write0_entry.done_due = 1'b1;
              home_write0_entry.copy_due = 1'b1;
              push[QUEUE_RF_FORWARD]         = 1'b1;
              announce_now[QUEUE_RF_FORWARD] = all_announced[QUEUE_RF_FORWARD];
              push_rf_forward.op             = 2'(OP_FWDGETS - OP_INV);
              push_rf_forward.key            = message.key;
              push_rf_forward.req_node       = message.src_node;
              push_rf_forward_vector         = 16'h0001 << found_owner;
              directory_edit       = 1'b1;
              directory_edit_way   = directory_index;
              directory_edit_value = {4'd0, (16'h0001 << found_owner) | node_bit, STATE_S, message.key[36:7]};
              directory_touch      = 1'b1;
            end
          end else begin
            // Three hops: the owner sends Data straight to the requester.
            if (!home_slot_ok || !room_one[QUEUE_RF_FORWARD]) begin
              outcome_wait = 1'b1;
            end else begin
              home_write0            = 1'b1;
              home_write0_entries    = home_slot;
              home_write0_entry      = fresh;
              home_write0_entry.kind = KIND_HOME_GETM;
              home_write0_entry.done_due = 1'b1;
              push[QUEUE_RF_FORWARD]         = 1'b1;
              announce_now[QUEUE_RF_FORWARD] = all_announced[QUEUE_RF_FORWARD];
              push_rf_forward.op             = 2'(OP_FWDGETM - OP_INV);
              push_rf_forward.key            = message.key;
              push_rf_forward.req_node       = message.src_node;
              push_rf_forward_vector         = 16'h0001 << found_owner;
              directory_edit       = 1'b1;
              directory_edit_way   = directory_index;
              directory_edit_value = {message.src_node, node_bit, STATE_M, message.key[36:7]};
              directory_touch      = 1'b1;
            end
          end
        end else if (directory_found || has_free_way) begin
          // Served by the memory socket through a relay entry, after invalidating other sharers for GetM.
          if ((message.opcode == OP_GETM) && directory_found && others_present) begin
            if (!home_slot_ok || !wb_any_free || !room_one[QUEUE_RF_FORWARD]) begin
              outcome_wait = 1'b1;
            end else begin
              wb_allocate            = 1'b1;
              home_write0            = 1'b1;
              home_write0_entries    = home_slot;
              home_write0_entry      = fresh;
              home_write0_entry.kind = KIND_HOME_GETM;
              home_write0_entry.done_due  = 1'b1;
              home_write0_entry.relay_due = 1'b1;
              home_write0_entry.forward_after_inv = 1'b1;
              home_write0_entry.vector    = other_nodes;
              push[QUEUE_RF_FORWARD]         = 1'b1;
              announce_now[QUEUE_RF_FORWARD] = all_announced[QUEUE_RF_FORWARD];
              push_rf_forward.op             = 2'(OP_INV - OP_INV);
              push_rf_forward.key            = message.key;
              push_rf_forward.req_node       = message.src_node;
              push_rf_forward_vector         = other_nodes;
            end
          end else if (!home_slot_ok || !wb_any_free || !room_one[QUEUE_LS_FORWARD]) begin
            outcome_wait = 1'b1;
          end else begin
            wb_allocate            = 1'b1;
            home_write0            = 1'b1;
            home_write0_entries    = home_slot;
            home_write0_entry      = fresh;
            home_write0_entry.kind = (message.opcode == OP_GETM) ? KIND_HOME_GETM : KIND_HOME_GETS;
            home_write0_entry.done_due  = 1'b1;
            home_write0_entry.relay_due = 1'b1;
            push[QUEUE_LS_FORWARD]         = 1'b1;
            announce_now[QUEUE_LS_FORWARD] = all_announced[QUEUE_LS_FORWARD];
            push_ls_forward.op             = (message.opcode == OP_GETM) ? 2'(OP_FWDGETM - OP_INV) : 2'(OP_FWDGETS - OP_INV);
            push_ls_forward.key            = message.key;
            push_ls_forward.req_node       = message.src_node;
            push_ls_forward_vector         = 4'b0001 << memory_socket;
          end
          if (!outcome_wait) begin
            directory_edit       = 1'b1;
            directory_edit_way   = fresh.way[0];
            directory_touch      = 1'b1;
            if (message.opcode == OP_GETM) begin
              directory_edit_value = {message.src_node, node_bit, STATE_M, message.key[36:7]};
            end else if (directory_found) begin
              directory_edit_value = {4'd0, found_vector | node_bit, STATE_S, message.key[36:7]};
            end else begin
              directory_edit_value = {4'd0, node_bit, STATE_S, message.key[36:7]};
            end
          end
        end else if (evict_possible && (directory_state[evict_way] == STATE_S) &&
                     (directory_vector[evict_way] == 16'd0)) begin
          // A shared entry without sharers is dropped at once and the request tried again.
          outcome_wait = 1'b1;
          directory_edit       = 1'b1;
          directory_edit_way   = evict_way;
          directory_edit_value = {4'd0, 16'd0, STATE_I, 30'd0};
        end else if (!replay) begin
          // No free directory way: a new request is queued ready to replay, and the replay opens the eviction,
          // so that a new request never takes more than one entry.
          if (!home_free_four) begin
            outcome_wait = 1'b1;
          end else begin
            home_write0            = 1'b1;
            home_write0_entry      = fresh;
            home_write0_entry.kind = (message.opcode == OP_GETM) ? KIND_QUEUED_GETM : KIND_QUEUED_GETS;
          end
        end else begin
          // Evict a directory way and queue the replay again behind the eviction.
          if (!evict_possible || !room_one[QUEUE_RF_FORWARD] || !home_free_three ||
              ((directory_state[evict_way] == STATE_M) && !wb_any_free)) begin
            outcome_wait = 1'b1;
          end else begin
            home_write0            = 1'b1;
            home_write0_entries    = home_free_first;
            home_write0_entry      = '0;
            home_write0_entry.kind = KIND_HOME_EVICT;
            home_write0_entry.key  = evict_key;
            home_write0_entry.way  = {1'b0, evict_way};
            home_write0_entry.node = node_id;
            home_write0_entry.entry = free_buffer;
            push[QUEUE_RF_FORWARD]         = 1'b1;
            announce_now[QUEUE_RF_FORWARD] = all_announced[QUEUE_RF_FORWARD];
            push_rf_forward.key            = evict_key;
            push_rf_forward.req_node       = node_id;
            if (directory_state[evict_way] == STATE_M) begin
              wb_allocate                 = 1'b1;
              wb_allocate_key             = evict_key;
              home_write0_entry.copy_due  = 1'b1;
              push_rf_forward.op          = 2'(OP_FWDGETM - OP_INV);
              push_rf_forward_vector      = 16'h0001 << directory_owner[evict_way];
            end else begin
              home_write0_entry.vector    = directory_vector[evict_way];
              push_rf_forward.op          = 2'(OP_INV - OP_INV);
              push_rf_forward_vector      = directory_vector[evict_way];
            end
            home_write1                = 1'b1;
            home_write1_entries        = replay_slot;
            home_write1_entry          = fresh;
            home_write1_entry.kind     = (message.opcode == OP_GETM) ? KIND_QUEUED_GETM : KIND_QUEUED_GETS;
            home_write1_entry.waits_on = free_home_index;
            home_write1_entry.waiting  = 1'b1;
          end
        end
      end else begin
        outcome_error = 1'b1;
      end

    // CACHE ROLE, HOME FORWARDS
    end else if (message.class_id == CLASS_FORWARD) begin
      if (local_line || !message.link) begin
        outcome_error = 1'b1;
      end else if (message.opcode == OP_INV) begin
        if (socket_busy) begin
          outcome_wait = 1'b1;
        end else if (hit && (hit_state == STATE_S) && (hit_holders != 4'd0)) begin
          socket_operation        = 1'b1;
          socket_operation_recall = 1'b0;
        end else if (hit && (hit_state == STATE_M)) begin
          outcome_error = 1'b1;
        end else if (!room_one[QUEUE_RF_RESPONSE]) begin
          outcome_wait = 1'b1;
        end else begin
          push[QUEUE_RF_RESPONSE]         = 1'b1;
          announce_now[QUEUE_RF_RESPONSE] = all_announced[QUEUE_RF_RESPONSE];
          push_rf_response.op             = 3'(OP_INVACK - OP_DATA);
          push_rf_response.key            = message.key;
          push_rf_response.node           = home_node;
          push_rf_response.req_node       = message.req_node;
          if (hit && (hit_state == STATE_S)) begin
            tag_edit       = 1'b1;
            tag_edit_way   = hit_index;
            tag_edit_tag   = way_tag[hit_index];
            tag_edit_state = STATE_I;
          end
        end
      end else if ((message.opcode == OP_FWDGETS) || (message.opcode == OP_FWDGETM)) begin
        if (buffer_busy) begin
          // Served from the eviction still in the writeback buffer.
          if (!room_one[QUEUE_RF_RESPONSE]) begin
            outcome_wait = 1'b1;
          end else begin
            push[QUEUE_RF_RESPONSE]   = 1'b1;
            push_rf_response.op       = 3'(OP_DATA - OP_DATA);
            push_rf_response.source   = DATA_BUFFER;
            push_rf_response.key      = {34'd0, buffer_index};
            push_rf_response.node     = message.req_node;
            push_rf_response.req_node = message.req_node;
            push_rf_response_vector   = (message.opcode == OP_FWDGETS) ? 2'b11 : 2'b01;
            wb_add[buffer_index]      = 1'b1;
            wb_add_count              = (message.opcode == OP_FWDGETS) ? 2'd2 : 2'd1;
          end
        end else if (socket_busy) begin
          outcome_wait = 1'b1;
        end else if (hit && (hit_state == STATE_M) && hit_owned) begin
          socket_operation = 1'b1;
        end else if (hit && (hit_state == STATE_M) && (message.opcode == OP_FWDGETM) && (hit_holders != 4'd0)) begin
          socket_operation        = 1'b1;
          socket_operation_recall = 1'b0;
        end else if (hit && (hit_state == STATE_M)) begin
          if (!room_one[QUEUE_RF_RESPONSE]) begin
            outcome_wait = 1'b1;
          end else begin
            push[QUEUE_RF_RESPONSE]         = 1'b1;
            announce_now[QUEUE_RF_RESPONSE] = all_announced[QUEUE_RF_RESPONSE] && !write_pending_way[hit_index];
            push_rf_response.op             = 3'(OP_DATA - OP_DATA);
            push_rf_response.source         = DATA_ARRAY;
            push_rf_response.key            = message.key;
            push_rf_response.way            = hit_index;
            push_rf_response.node           = message.req_node;
            push_rf_response.req_node       = message.req_node;
            push_rf_response_vector         = (message.opcode == OP_FWDGETS) ? 2'b11 : 2'b01;
            tag_edit       = 1'b1;
            tag_edit_way   = hit_index;
            tag_edit_tag   = way_tag[hit_index];
            tag_edit_state = (message.opcode == OP_FWDGETS) ? STATE_S : STATE_I;
          end
        end else begin
          outcome_error = 1'b1;
        end
      end else begin
        outcome_error = 1'b1;
      end

    // CACHE ROLE, SOCKET ANSWERS
    end else if (!local_line && !message.link) begin
      if ((message.opcode == OP_INVACK) && socket_busy && (socket_entry.kind == KIND_SOCKET_INV) &&
          ((socket_entry.vector[3:0] & socket_bit) != 4'd0)) begin
        updated        = socket_entry;
        updated.vector = socket_entry.vector & ~{12'd0, socket_bit};
        home_write0         = 1'b1;
        home_write0_entries = home_socket_match;
        home_write0_entry   = updated;
        home_write0_valid   = updated.vector != 16'd0;
        holder_edit         = 1'b1;
        holder_edit_way     = socket_entry.way;
        holder_edit_holders = way_holders[socket_entry.way] & ~socket_bit;
        holder_edit_owned   = way_owned[socket_entry.way];
      end else if ((message.opcode == OP_DATA) && socket_busy && (socket_entry.kind == KIND_SOCKET_RECALL) &&
                   ((socket_entry.vector[3:0] & socket_bit) != 4'd0)) begin
        decide_job          = JOB_ARRAY;
        decide_target       = {set, socket_entry.way};
        home_write0         = 1'b1;
        home_write0_entries = home_socket_match;
        home_write0_valid   = 1'b0;
        holder_edit         = 1'b1;
        holder_edit_way     = socket_entry.way;
        holder_edit_holders = 4'd0;
        holder_edit_owned   = 1'b0;
      end else begin
        outcome_error = 1'b1;
      end

    // CACHE ROLE, HOME RESPONSES
    end else if (!local_line) begin
      if ((message.opcode == OP_DATA) && hit && (hit_state == STATE_P) && prb_found) begin
        if (!room_one[QUEUE_LS_RESPONSE] || !room_one[QUEUE_RF_RESPONSE]) begin
          outcome_wait = 1'b1;
        end else begin
          // Fill: the Data to the socket is announced once the array holds the line.
          decide_job    = JOB_ARRAY;
          decide_target = {set, hit_index};
          prb_release   = prb_hit;
          tag_edit       = 1'b1;
          tag_edit_way   = hit_index;
          tag_edit_tag   = way_tag[hit_index];
          tag_edit_state = prb_kind_getm ? STATE_M : STATE_S;
          holder_edit         = 1'b1;
          holder_edit_way     = hit_index;
          holder_edit_holders = 4'b0001 << prb_owner;
          holder_edit_owned   = prb_kind_getm;
          plru_edit     = 1'b1;
          plru_edit_way = hit_index;
          push[QUEUE_LS_RESPONSE]   = 1'b1;
          push_ls_response.key      = message.key;
          push_ls_response.way      = hit_index;
          push_ls_response.socket   = prb_owner;
          push[QUEUE_RF_RESPONSE]         = 1'b1;
          announce_now[QUEUE_RF_RESPONSE] = all_announced[QUEUE_RF_RESPONSE];
          push_rf_response.op             = 3'(OP_DONE - OP_DATA);
          push_rf_response.key            = message.key;
          push_rf_response.node           = home_node;
          push_rf_response.req_node       = node_id;
        end
      end else if ((message.opcode == OP_PUTACK) && wb_evict_open) begin
        wb_close[buffer_index] = 1'b1;
      end else begin
        outcome_error = 1'b1;
      end

    // HOME ROLE, ANSWERS
    // An answer counts only once the transaction has asked for it. Memory Data must wait for the FwdGetM
    // that follows the last InvAck, and Done for the relayed Data, or they are errors.
    end else begin
      if (!home_open) begin
        outcome_error = 1'b1;
      end else if ((message.opcode == OP_DONE) && message.link && home_entry.done_due && !home_entry.relay_due &&
                   (home_entry.node == message.src_node) && (home_entry.kind != KIND_HOME_EVICT)) begin
        updated.done_due = 1'b0;
      end else if ((message.opcode == OP_INVACK) && message.link && ((home_entry.vector & node_bit) != 16'd0)) begin
        updated.vector = home_entry.vector & ~node_bit;
        if (home_entry.forward_after_inv && (updated.vector == 16'd0)) begin
          if (!room_one[QUEUE_LS_FORWARD]) begin
            outcome_wait = 1'b1;
          end else begin
            updated.forward_after_inv      = 1'b0;
            push[QUEUE_LS_FORWARD]         = 1'b1;
            announce_now[QUEUE_LS_FORWARD] = all_announced[QUEUE_LS_FORWARD];
            push_ls_forward.op             = 2'(OP_FWDGETM - OP_INV);
            push_ls_forward.key            = message.key;
            push_ls_forward.req_node       = home_entry.node;
            push_ls_forward_vector         = 4'b0001 << memory_socket;
          end
        end
      end else if ((message.opcode == OP_COPYBACK) && message.link && (home_entry.kind == KIND_HOME_GETS) &&
                   home_entry.copy_due) begin
        if (!room_one[QUEUE_LS_REQUEST]) begin
          outcome_wait = 1'b1;
        end else begin
          updated.copy_due = 1'b0;
        end
      end else if ((message.opcode == OP_DATA) && !message.link && home_entry.relay_due &&
                   !home_entry.forward_after_inv) begin
        if (!room_one[QUEUE_RF_RESPONSE]) begin
          outcome_wait = 1'b1;
        end else begin
          updated.relay_due         = 1'b0;
          decide_job                = JOB_BUFFER;
          decide_target             = {6'd0, home_entry.entry};
          wb_add[home_entry.entry]  = 1'b1;
          wb_close[home_entry.entry] = 1'b1;
          push[QUEUE_RF_RESPONSE]   = 1'b1;
          push_rf_response.op       = 3'(OP_DATA - OP_DATA);
          push_rf_response.source   = DATA_BUFFER;
          push_rf_response.key      = {34'd0, home_entry.entry};
          push_rf_response.node     = home_entry.node;
          push_rf_response.req_node = home_entry.node;
        end
      end else if ((message.opcode == OP_DATA) && message.link && (home_entry.kind == KIND_HOME_EVICT) &&
                   home_entry.copy_due) begin
        if (!room_one[QUEUE_LS_REQUEST]) begin
          outcome_wait = 1'b1;
        end else begin
          updated.copy_due = 1'b0;
        end
      end else begin
        outcome_error = 1'b1;
      end

      // The owner's data of a CopyBack or an eviction goes to the memory socket.
      if (!outcome_error && !outcome_wait && (message.opcode == OP_COPYBACK || (message.opcode == OP_DATA && message.link))) begin
        decide_job                 = JOB_BUFFER;
        decide_target              = {6'd0, home_entry.entry};
        wb_add[home_entry.entry]   = 1'b1;
        wb_close[home_entry.entry] = 1'b1;
        push[QUEUE_LS_REQUEST]     = 1'b1;
        push_ls_request.entry      = home_entry.entry;
      end

      // A transaction ends when nothing is owed, and an eviction leaves its way absent.
      if (!outcome_error && !outcome_wait) begin
        home_write0         = 1'b1;
        home_write0_entries = home_home_match;
        home_write0_entry   = updated;
        home_write0_valid   = !all_clear(updated);
        if (all_clear(updated)) begin
          home_release       = 1'b1;
          home_release_index = home_index;
          if (home_entry.kind == KIND_HOME_EVICT) begin
            directory_edit       = 1'b1;
            directory_edit_way   = home_entry.way[0];
            directory_edit_value = {4'd0, 16'd0, STATE_I, 30'd0};
          end
        end
      end
    end

    // MISS: PRB ENTRY, VICTIM AND REQUEST TO HOME
    if (miss) begin
      if (!prb_any_free || !victim_valid) begin
        outcome_wait = 1'b1;
      end else if (((home_socket_way_busy | write_pending_way) != 4'd0) && (way_free == 4'd0)) begin
        // A socket operation or array write still open in the set will soon free its way, so the miss
        // waits for it rather than recalling or invalidating a second victim.
        outcome_wait = 1'b1;
      end else if (way_holders[victim] != 4'd0) begin
        socket_operation        = 1'b1;
        socket_operation_recall = way_owned[victim];
        socket_operation_way    = victim;
        socket_operation_key    = victim_key;
        socket_operation_vector = way_holders[victim];
      end else if ((way_state[victim] == STATE_M) ? (!wb_two_free || !room_two) : !room_one[QUEUE_RF_REQUEST]) begin
        // A dirty victim leaves one writeback entry free. Its PutAck comes only when the line's home takes
        // the PutM, and a home built like this one needs an entry for that.
        outcome_wait = 1'b1;
      end else begin
        prb_allocate      = 1'b1;
        prb_allocate_getm = miss_getm;
        tag_edit       = 1'b1;
        tag_edit_way   = victim;
        tag_edit_tag   = message.key[36:7];
        tag_edit_state = STATE_P;
        holder_edit         = 1'b1;
        holder_edit_way     = victim;
        holder_edit_holders = 4'd0;
        holder_edit_owned   = 1'b0;
        plru_edit     = 1'b1;
        plru_edit_way = victim;
        push[QUEUE_RF_REQUEST]         = 1'b1;
        announce_now[QUEUE_RF_REQUEST] = all_announced[QUEUE_RF_REQUEST];
        push_rf_request.op             = miss_getm ? OP_GETM[1:0] : OP_GETS[1:0];
        push_rf_request.key            = message.key;
        if (way_state[victim] == STATE_M) begin
          // Dirty victim: copied into an evict entry, PutM follows the request from the buffer.
          wb_allocate         = 1'b1;
          wb_allocate_evict   = 1'b1;
          wb_allocate_key     = victim_key;
          wb_allocate_pending = 2'd1;
          wb_allocate_copy    = 1'b1;
          push_rf_request_second             = 1'b1;
          push_rf_request_second_payload.op  = OP_PUTM[1:0];
          push_rf_request_second_payload.key = {34'd0, free_buffer};
        end
      end
    end

    // SOCKET OPERATION: INV OR RECALL TO SOCKETS, THE MESSAGE WAITS
    if (socket_operation) begin
      outcome_wait = 1'b1;
      if ((socket_operation_forward ? home_free_one : home_free_four) && room_one[QUEUE_LS_FORWARD]) begin
        home_write0             = 1'b1;
        home_write0_entries     = home_free_first;
        home_write0_entry       = '0;
        home_write0_entry.kind  = socket_operation_recall ? KIND_SOCKET_RECALL : KIND_SOCKET_INV;
        home_write0_entry.key   = socket_operation_key;
        home_write0_entry.way   = socket_operation_way;
        home_write0_entry.vector = {12'd0, socket_operation_vector};
        push[QUEUE_LS_FORWARD]         = 1'b1;
        announce_now[QUEUE_LS_FORWARD] = all_announced[QUEUE_LS_FORWARD];
        push_ls_forward.op             = socket_operation_recall ? 2'(OP_RECALL - OP_INV) : 2'(OP_INV - OP_INV);
        push_ls_forward.key            = socket_operation_key;
        push_ls_forward.req_node       = node_id;
        push_ls_forward_vector         = socket_operation_vector;
      end
    end

    // An error drops the message and every action taken for it.
    if (outcome_error) begin
      outcome_wait  = 1'b0;
      decide_job    = JOB_NONE;
      tag_edit        = 1'b0;
      holder_edit     = 1'b0;
      plru_edit       = 1'b0;
      directory_edit  = 1'b0;
      directory_touch = 1'b0;
      prb_allocate  = 1'b0;
      prb_release   = '0;
      wb_allocate   = 1'b0;
      wb_add        = '0;
      wb_close      = '0;
      push          = '0;
      announce_now  = '0;
      push_rf_request_second = 1'b0;
      home_successor_set     = '0;
      if (!(replay && (message.class_id == CLASS_REQUEST))) begin
        home_write0  = 1'b0;
        home_release = 1'b0;
      end
      home_write1 = 1'b0;
    end
  end

  // ROWS WRITTEN BACK
  // Each decision edits at most one tag way, one holder way, the pseudo-LRU and one directory way.
  always_comb begin
    new_rows   = rows;
    row_update = '0;
    // Constant part-selects only: a dynamic part-select write into the row array is lowered wrongly
    // by the Yosys front end (a 64-bit select from a 32-bit mask), so every way is spelled out
    if (tag_edit) begin
      for (int w = 0; w < 4; w++) begin
        if (tag_edit_way == 2'(w)) begin
          new_rows[ROW_TAG0 + w / 2][32 * (w % 2) +: 32] = {tag_edit_state, tag_edit_tag};
          row_update[ROW_TAG0 + w / 2] = 1'b1;
        end
      end
    end
    if (holder_edit) begin
      for (int w = 0; w < 4; w++) begin
        if (holder_edit_way == 2'(w)) begin
          new_rows[ROW_HOLDER][5 * w +: 5] = {holder_edit_owned, holder_edit_holders};
        end
      end
      row_update[ROW_HOLDER] = 1'b1;
    end
    if (plru_edit) begin
      new_rows[ROW_HOLDER][22:20] = plru_touch(plru, plru_edit_way);
      row_update[ROW_HOLDER] = 1'b1;
    end
    if (directory_edit) begin
      for (int w = 0; w < 2; w++) begin
        if (directory_edit_way == 1'(w)) begin
          new_rows[ROW_DIRECTORY0 + w][51:0] = directory_edit_value;
          row_update[ROW_DIRECTORY0 + w] = 1'b1;
        end
      end
    end
    if (directory_touch) begin
      new_rows[ROW_DIRECTORY0][52] = !directory_edit_way;
      row_update[ROW_DIRECTORY0] = 1'b1;
    end
  end

  // DECISION OUTPUTS
  assign decide_valid  = r_valid && (r_source != SOURCE_REPLAY);
  assign decide_wait   = outcome_wait;
  assign decide_source = r_source;
  assign error_pulse   = r_valid && outcome_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= r_valid && (|row_update);
    end
  end

  always_ff @(posedge clk) begin
    write_set    <= set;
    write_enable <= row_update;
  end

  // CHECKS
  // The lookup results registered for a decision assume that no decision shares the lookup's cycle.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(a_valid && r_valid));
    end
  end

endmodule
