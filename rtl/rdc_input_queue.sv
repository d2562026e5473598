// Input queue of the slice: class queues, selection of the next message, and input credits.
module rdc_input_queue
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // INPUT STREAMS
  input  logic                  in_ls_valid,
  input  logic [351:0]          in_ls_flit,
  input  logic                  in_rf_valid,
  input  logic [351:0]          in_rf_flit,
  input  logic                  walk_done,

  // SELECTION
  input  logic                  select_allow,
  input  logic                  replay_valid,
  input  logic [3:0]            replay_index,
  input  message_t              replay_message,
  output logic                  select_valid,
  output logic [2:0]            select_source,
  output logic [3:0]            select_index,
  output message_t              select_message,

  // DECISION
  input  logic                  decide_valid,
  input  logic                  decide_wait,
  input  logic [2:0]            decide_source,
  input  logic [1:0]            decide_job,
  input  logic [8:0]            decide_target,

  // DATA MOVES, INDEX 0 LOCAL REQUESTS, 1 RESPONSES AND 2 REMOTE REQUESTS
  output logic [2:0]            job_valid,
  output logic [2:0][1:0]       job_kind,
  output logic [2:0][8:0]       job_target,
  output logic [2:0][255:0]     job_data0,
  output logic [2:0][255:0]     job_data1,
  input  logic [2:0]            job_done,

  // ARRAY WRITES STILL TO DO
  input  logic                  capture,
  input  logic [6:0]            lookup_set,
  output logic [3:0]            write_pending_way,
  output logic [2:0]            pending_array,
  output logic [2:0][8:0]       pending_target,

  output logic [3:0]            in_credit,
  output logic                  arrival_error
);

  // ARRIVAL
  logic [351:0] flit;
  message_t     arrive_message;

  logic         any_valid;

  assign flit           = in_rf_valid ? in_rf_flit : in_ls_flit;
  assign any_valid      = in_ls_valid || in_rf_valid;
  assign arrive_message = flit_message(flit, in_rf_valid);

  // Every queue holds one class, and each request queue one link, so those fields are constants in
  // its slots rather than stored.
  message_t local_request_message;
  message_t remote_request_message;
  message_t forward_message;
  message_t response_message;

  always_comb begin
    local_request_message           = arrive_message;
    local_request_message.class_id  = CLASS_REQUEST;
    local_request_message.link      = 1'b0;
    remote_request_message          = arrive_message;
    remote_request_message.class_id = CLASS_REQUEST;
    remote_request_message.link     = 1'b1;
    forward_message                 = arrive_message;
    forward_message.class_id        = CLASS_FORWARD;
    response_message                = arrive_message;
    response_message.class_id       = CLASS_RESPONSE;
  end

  // The class and the data flag are decoded on each link apart and the fabric valid picks one late,
  // to keep the wide flit select out of the slot and beat enables.
  logic [3:0] ls_class;
  logic [3:0] rf_class;
  logic [3:0] class_arriving;
  logic       ls_data;
  logic       rf_data;
  logic [3:0] data_arriving;
  logic       local_request_arriving;
  logic       remote_request_arriving;
  logic       local_request_data;
  logic       remote_request_data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ls_class[c]       = in_ls_valid && (in_ls_flit[5:4] == 2'(c));
      rf_class[c]       = in_rf_flit[5:4] == 2'(c);
      class_arriving[c] = in_rf_valid ? rf_class[c] : ls_class[c];
    end
    ls_data = has_data(in_ls_flit[3:0]);
    rf_data = has_data(in_rf_flit[3:0]);
    for (int c = 0; c < 4; c++) begin
      data_arriving[c] = in_rf_valid ? (rf_class[c] && rf_data) : (ls_class[c] && ls_data);
    end
    local_request_arriving  = !in_rf_valid && ls_class[CLASS_REQUEST];
    remote_request_arriving = in_rf_valid && rf_class[CLASS_REQUEST];
    local_request_data      = !in_rf_valid && ls_class[CLASS_REQUEST] && ls_data;
    remote_request_data     = in_rf_valid && rf_class[CLASS_REQUEST] && rf_data;
    arrival_error           = class_arriving[CLASS_INVALID];
  end

  // CLASS QUEUES
  // Requests from the sockets and from the fabric have their own slots and credits. A slice whose
  // socket misses all wait for a PRB entry must still take the home requests that other nodes need
  // to answer the misses they have sent here.
  logic [4:0]       head_valid;      // by selection source
  message_t [4:0]   head_message;
  logic [4:0]       select_queue;
  logic [4:0]       decide_queue;
  logic [3:0][1:0]  released;        // by credit bit
  logic             forward_job_valid;
  logic [1:0]       forward_job_kind;
  logic [8:0]       forward_job_target;
  logic             forward_job_data0;
  logic             forward_job_data1;
  logic             forward_pending_array;
  logic [8:0]       forward_pending_target;

  always_comb begin
    for (int q = 0; q < 5; q++) begin
      decide_queue[q] = decide_valid && (decide_source == 3'(q));
    end
  end

  rdc_class_queue #(
    .DEPTH     (4),
    .DATA_WIDTH(256)
  ) u_local_request (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flit_valid      (in_ls_valid),
    .arrive          (local_request_arriving),
    .arrive_with_data(local_request_data),
    .arrive_message  (local_request_message),
    .arrive_data     (flit[351:96]),
    .head_valid      (head_valid[SOURCE_LOCAL_REQUEST]),
    .head_message    (head_message[SOURCE_LOCAL_REQUEST]),
    .select          (select_queue[SOURCE_LOCAL_REQUEST]),
    .decide          (decide_queue[SOURCE_LOCAL_REQUEST]),
    .decide_wait     (decide_wait),
    .decide_job      (decide_job),
    .decide_target   (decide_target),
    .job_valid       (job_valid[0]),
    .job_kind        (job_kind[0]),
    .job_target      (job_target[0]),
    .job_data0       (job_data0[0]),
    .job_data1       (job_data1[0]),
    .job_done        (job_done[0]),
    .pending_array   (pending_array[0]),
    .pending_target  (pending_target[0]),
    .released        (released[CLASS_REQUEST])
  );

  rdc_class_queue #(
    .DEPTH     (2),
    .DATA_WIDTH(256)
  ) u_remote_request (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flit_valid      (in_rf_valid),
    .arrive          (remote_request_arriving),
    .arrive_with_data(remote_request_data),
    .arrive_message  (remote_request_message),
    .arrive_data     (flit[351:96]),
    .head_valid      (head_valid[SOURCE_REMOTE_REQUEST]),
    .head_message    (head_message[SOURCE_REMOTE_REQUEST]),
    .select          (select_queue[SOURCE_REMOTE_REQUEST]),
    .decide          (decide_queue[SOURCE_REMOTE_REQUEST]),
    .decide_wait     (decide_wait),
    .decide_job      (decide_job),
    .decide_target   (decide_target),
    .job_valid       (job_valid[2]),
    .job_kind        (job_kind[2]),
    .job_target      (job_target[2]),
    .job_data0       (job_data0[2]),
    .job_data1       (job_data1[2]),
    .job_done        (job_done[2]),
    .pending_array   (pending_array[2]),
    .pending_target  (pending_target[2]),
    .released        (released[CREDIT_REMOTE_REQUEST])
  );

  // Forwards carry no data, so their slots keep headers only.
  rdc_class_queue #(
    .DEPTH     (2),
    .DATA_WIDTH(1)
  ) u_forward (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flit_valid      (any_valid),
    .arrive          (class_arriving[CLASS_FORWARD]),
    .arrive_with_data(data_arriving[CLASS_FORWARD]),
    .arrive_message  (forward_message),
    .arrive_data     (1'b0),
    .head_valid      (head_valid[SOURCE_FORWARD]),
    .head_message    (head_message[SOURCE_FORWARD]),
    .select          (select_queue[SOURCE_FORWARD]),
    .decide          (decide_queue[SOURCE_FORWARD]),
    .decide_wait     (decide_wait),
    .decide_job      (JOB_NONE),
    .decide_target   (9'd0),
    .job_valid       (forward_job_valid),
    .job_kind        (forward_job_kind),
    .job_target      (forward_job_target),
    .job_data0       (forward_job_data0),
    .job_data1       (forward_job_data1),
    .job_done        (1'b0),
    .pending_array   (forward_pending_array),
    .pending_target  (forward_pending_target),
    .released        (released[CLASS_FORWARD])
  );

  rdc_class_queue #(
    .DEPTH     (3),
    .DATA_WIDTH(256)
  ) u_response (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flit_valid      (any_valid),
    .arrive          (class_arriving[CLASS_RESPONSE]),
    .arrive_with_data(data_arriving[CLASS_RESPONSE]),
    .arrive_message  (response_message),
    .arrive_data     (flit[351:96]),
    .head_valid      (head_valid[SOURCE_RESPONSE]),
    .head_message    (head_message[SOURCE_RESPONSE]),
    .select          (select_queue[SOURCE_RESPONSE]),
    .decide          (decide_queue[SOURCE_RESPONSE]),
    .decide_wait     (decide_wait),
    .decide_job      (decide_job),
    .decide_target   (decide_target),
    .job_valid       (job_valid[1]),
    .job_kind        (job_kind[1]),
    .job_target      (job_target[1]),
    .job_data0       (job_data0[1]),
    .job_data1       (job_data1[1]),
    .job_done        (job_done[1]),
    .pending_array   (pending_array[1]),
    .pending_target  (pending_target[1]),
    .released        (released[CLASS_RESPONSE])
  );

  assign head_valid[SOURCE_REPLAY]   = replay_valid;
  assign head_message[SOURCE_REPLAY] = replay_message;

  // SELECTION
  // Responses go first, then forwards, then requests and replays. A request that has just waited
  // lets a ready replay go ahead of it, because replays can free the home table entries it waits for.
  // The two request sources take turns, so that either is served while the other waits at its head.
  // A queue whose head has just waited lets any other queue with a head take the next slot. Its
  // retry cannot succeed before an egress queue drains, and would otherwise hold off every lower
  // class for as long as that output is backed up.
  logic [4:0] yielding;
  logic [4:0] ready;
  logic       request_waited;
  logic       remote_turn;
  logic       any_request;
  logic       take_replay;

  assign ready       = head_valid & ~(yielding & {5{|(head_valid & ~yielding)}});
  assign any_request = ready[SOURCE_LOCAL_REQUEST] || ready[SOURCE_REMOTE_REQUEST];
  assign take_replay = ready[SOURCE_REPLAY] && (request_waited || !any_request);

  // One-hot source, the response head when nothing is taken
  logic [4:0] pick;
  logic       requests_open;

  always_comb begin
    requests_open = !ready[SOURCE_RESPONSE] && !ready[SOURCE_FORWARD] && !take_replay;

    pick[SOURCE_FORWARD]        = !ready[SOURCE_RESPONSE] && ready[SOURCE_FORWARD];
    pick[SOURCE_REPLAY]         = !ready[SOURCE_RESPONSE] && !ready[SOURCE_FORWARD] && take_replay;
    pick[SOURCE_LOCAL_REQUEST]  = requests_open && ready[SOURCE_LOCAL_REQUEST] &&
                                  !(remote_turn && ready[SOURCE_REMOTE_REQUEST]);
    pick[SOURCE_REMOTE_REQUEST] = requests_open && ready[SOURCE_REMOTE_REQUEST] &&
                                  !(!remote_turn && ready[SOURCE_LOCAL_REQUEST]);
    pick[SOURCE_RESPONSE]       = !pick[SOURCE_FORWARD] && !pick[SOURCE_REPLAY] &&
                                  !pick[SOURCE_LOCAL_REQUEST] && !pick[SOURCE_REMOTE_REQUEST];

    select_queue = {5{select_allow}} & pick;
    select_queue[SOURCE_RESPONSE] = select_allow && ready[SOURCE_RESPONSE];
    select_valid = |select_queue;

    select_source  = SOURCE_RESPONSE;
    select_message = '0;
    for (int q = 0; q < 5; q++) begin
      if (pick[q] && (3'(q) != SOURCE_RESPONSE)) begin
        select_source = 3'(q);
      end
      select_message = select_message | (head_message[q] & {$bits(message_t){pick[q]}});
    end
  end

  assign select_index = replay_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      yielding       <= '0;
      request_waited <= 1'b0;
      remote_turn    <= 1'b0;
    end else begin
      if (decide_valid && decide_wait) begin
        yielding <= 5'b00001 << decide_source;
      end else if (select_valid) begin
        yielding <= '0;
      end

      if (select_queue[SOURCE_REPLAY]) begin
        request_waited <= 1'b0;
      end else if (decide_queue[SOURCE_LOCAL_REQUEST] || decide_queue[SOURCE_REMOTE_REQUEST]) begin
        request_waited <= decide_wait;
      end
      if (select_queue[SOURCE_LOCAL_REQUEST]) begin
        remote_turn <= 1'b1;
      end else if (select_queue[SOURCE_REMOTE_REQUEST]) begin
        remote_turn <= 1'b0;
      end
    end
  end

  // PENDING ARRAY WRITES
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int w = 0; w < 4; w++) begin
        write_pending_way[w] <= 1'b0;
        for (int i = 0; i < 3; i++) begin
          if (pending_array[i] && (pending_target[i] == {lookup_set, 2'(w)})) begin
            write_pending_way[w] <= 1'b1;
          end
        end
      end
    end
  end

  // INPUT CREDITS
  // A freed slot pulses its credit in the next cycle, and credits that meet in one cycle wait in the count.
  logic [3:0][2:0] credit_count;
  logic [3:0][2:0] credit_base;
  logic [3:0][2:0] initial_credits;

  assign initial_credits = {3'd2, 3'd3, 3'd2, 3'd4};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit_base[c] = credit_count[c] + {1'b0, released[c]} + (walk_done ? initial_credits[c] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      in_credit    <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        in_credit[c]    <= credit_base[c] != 3'd0;
        credit_count[c] <= credit_base[c] - {2'd0, credit_base[c] != 3'd0};
      end
    end
  end

endmodule
