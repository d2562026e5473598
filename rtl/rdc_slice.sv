// One address slice of the remote directory cache, placed eight times in the top.
module rdc_slice
  import rdc_pkg::*;
#(
  parameter int PENDING_ENTRIES = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    node_id,
  input  logic [2:0]    slice_id,
  input  logic          in_ls_valid,
  input  logic [351:0]  in_ls_flit,
  input  logic          in_rf_valid,
  input  logic [351:0]  in_rf_flit,
  input  logic [5:0]    grant,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic          out_valid,
  output logic [351:0]  out_flit,
  output logic [5:0]    ready,
  output logic [3:0]    in_credit,
  output logic          error,
  output logic [19:0]   scan_out
);

  // RESET STAGE
  // rst_n is registered once more at the pin, so that its fanout to every flop of the slice has a
  // whole cycle rather than what the cross-die input budget leaves.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // NODE ID
  // The node id comes from a configuration register of the top, across the channel. It is registered
  // here to keep the decision off the slice input, and a write of the node id takes effect a cycle later.
  logic [3:0] node;

  always_ff @(posedge clk) begin
    node <= node_id;
  end

  // RESET WALK
  logic       walk_active;
  logic [6:0] walk_set;
  logic       walk_done;

  rdc_reset_walk u_reset_walk (
    .clk        (clk),
    .reset      (reset),
    .walk_active(walk_active),
    .walk_set   (walk_set),
    .walk_done  (walk_done)
  );

  // SELECTION AND PIPELINE
  logic        select_allow;
  logic        select_valid;
  logic [2:0]  select_source;
  logic [3:0]  select_index;
  message_t    select_message;
  logic        replay_busy;
  logic        replay_valid;
  logic [3:0]  replay_index;
  message_t    replay_message;
  logic        capture;
  message_t    message;
  logic        decide_valid;
  logic        decide_wait;
  logic [2:0]  decide_source;
  logic [1:0]  decide_job;
  logic [8:0]  decide_target;
  logic        decision_error;
  logic        arrival_error;

  // DATA MOVES
  logic [2:0]        job_valid;
  logic [2:0][1:0]   job_kind;
  logic [2:0][8:0]   job_target;
  logic [2:0][255:0] job_data0;
  logic [2:0][255:0] job_data1;
  logic [2:0]        job_done;
  logic [3:0]        write_pending_way;
  logic [2:0]        pending_array;
  logic [2:0][8:0]   pending_target;

  // INPUT QUEUE
  rdc_input_queue u_input_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .in_ls_valid      (in_ls_valid),
    .in_ls_flit       (in_ls_flit),
    .in_rf_valid      (in_rf_valid),
    .in_rf_flit       (in_rf_flit),
    .walk_done        (walk_done),
    .select_allow     (select_allow),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_message   (replay_message),
    .select_valid     (select_valid),
    .select_source    (select_source),
    .select_index     (select_index),
    .select_message   (select_message),
    .decide_valid     (decide_valid),
    .decide_wait      (decide_wait),
    .decide_source    (decide_source),
    .decide_job       (decide_job),
    .decide_target    (decide_target),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_target       (job_target),
    .job_data0        (job_data0),
    .job_data1        (job_data1),
    .job_done         (job_done),
    .capture          (capture),
    .lookup_set       (message.key[6:0]),
    .write_pending_way(write_pending_way),
    .pending_array    (pending_array),
    .pending_target   (pending_target),
    .in_credit        (in_credit),
    .arrival_error    (arrival_error)
  );

  // LOOKUP MACROS
  logic [4:0]       sram_enable;
  logic [4:0]       sram_write;
  logic [6:0]       sram_address;
  logic [4:0][63:0] sram_write_data;
  logic [4:0][63:0] sram_read_data;

  rdc_sram_128x64 u_tag0 (
    .clk       (clk),
    .enable    (sram_enable[ROW_TAG0]),
    .write     (sram_write[ROW_TAG0]),
    .address   (sram_address),
    .write_data(sram_write_data[ROW_TAG0]),
    .read_data (sram_read_data[ROW_TAG0])
  );

  rdc_sram_128x64 u_tag1 (
    .clk       (clk),
    .enable    (sram_enable[ROW_TAG1]),
    .write     (sram_write[ROW_TAG1]),
    .address   (sram_address),
    .write_data(sram_write_data[ROW_TAG1]),
    .read_data (sram_read_data[ROW_TAG1])
  );

  rdc_sram_128x64 u_holder (
    .clk       (clk),
    .enable    (sram_enable[ROW_HOLDER]),
    .write     (sram_write[ROW_HOLDER]),
    .address   (sram_address),
    .write_data(sram_write_data[ROW_HOLDER]),
    .read_data (sram_read_data[ROW_HOLDER])
  );

  rdc_sram_128x64 u_directory0 (
    .clk       (clk),
    .enable    (sram_enable[ROW_DIRECTORY0]),
    .write     (sram_write[ROW_DIRECTORY0]),
    .address   (sram_address),
    .write_data(sram_write_data[ROW_DIRECTORY0]),
    .read_data (sram_read_data[ROW_DIRECTORY0])
  );

  rdc_sram_128x64 u_directory1 (
    .clk       (clk),
    .enable    (sram_enable[ROW_DIRECTORY1]),
    .write     (sram_write[ROW_DIRECTORY1]),
    .address   (sram_address),
    .write_data(sram_write_data[ROW_DIRECTORY1]),
    .read_data (sram_read_data[ROW_DIRECTORY1])
  );

  // LOOKUP
  logic [4:0][63:0] rows;
  logic             hit;
  logic [1:0]       hit_way;
  logic [1:0]       hit_state;
  logic [3:0]       hit_holders;
  logic             hit_owned;
  logic             directory_found;
  logic             directory_way;
  logic [1:0]       found_state;
  logic             owner_is_source;
  logic             others_present;
  logic             has_free_way;
  logic             free_way;
  logic [4:0][63:0] new_rows;
  logic [4:0]       row_update;
  logic             write_valid;
  logic [6:0]       write_set;
  logic [4:0]       write_enable;

  rdc_lookup u_lookup (
    .clk            (clk),
    .scan_en        (scan_en),
    .walk_active    (walk_active),
    .walk_set       (walk_set),
    .select_valid   (select_valid),
    .select_set     (select_message.key[6:0]),
    .write_valid    (write_valid),
    .write_set      (write_set),
    .write_enable   (write_enable),
    .capture        (capture),
    .lookup_key     (message.key),
    .lookup_node    (message.src_node),
    .rows           (rows),
    .hit            (hit),
    .hit_way        (hit_way),
    .hit_state      (hit_state),
    .hit_holders    (hit_holders),
    .hit_owned      (hit_owned),
    .directory_found(directory_found),
    .directory_way  (directory_way),
    .found_state    (found_state),
    .owner_is_source(owner_is_source),
    .others_present (others_present),
    .has_free_way   (has_free_way),
    .free_way       (free_way),
    .new_rows       (new_rows),
    .row_update     (row_update),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_address   (sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data (sram_read_data)
  );

  // PENDING-REQUEST BUFFER
  logic [PENDING_ENTRIES-1:0]      prb_set_match;
  logic [PENDING_ENTRIES-1:0]      prb_free_first;
  logic                            prb_any_free;
  logic                            prb_allocate;
  logic [6:0]                      prb_allocate_set;
  logic [1:0]                      prb_allocate_way;
  logic                            prb_allocate_getm;
  logic [1:0]                      prb_allocate_socket;
  logic [PENDING_ENTRIES-1:0]      prb_release;
  logic [PENDING_ENTRIES-1:0][1:0] prb_way;
  logic [3:0]                      prb_way_found;
  logic [3:0]                      prb_way_getm;
  logic [3:0][1:0]                 prb_way_socket;

  rdc_pending_buffer #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_pending_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .capture        (capture),
    .lookup_set     (message.key[6:0]),
    .set_match      (prb_set_match),
    .way_found      (prb_way_found),
    .way_getm       (prb_way_getm),
    .way_socket     (prb_way_socket),
    .free_first     (prb_free_first),
    .any_free       (prb_any_free),
    .allocate       (prb_allocate),
    .allocate_set   (prb_allocate_set),
    .allocate_way   (prb_allocate_way),
    .allocate_getm  (prb_allocate_getm),
    .allocate_socket(prb_allocate_socket),
    .release_entries(prb_release),
    .entry_way      (prb_way)
  );

  // WRITEBACK ENTRIES
  logic [7:0]       wb_evict_match;
  logic             wb_evict_open;
  logic             wb_data_held;
  logic [7:0]       wb_free_first;
  logic             wb_any_free;
  logic             wb_two_free;
  logic             wb_allocate;
  logic             wb_allocate_evict;
  logic [36:0]      wb_allocate_key;
  logic [1:0]       wb_allocate_pending;
  logic             wb_allocate_closed;
  logic             wb_allocate_copy;
  logic [1:0]       wb_allocate_way;
  logic [7:0]       wb_add;
  logic [1:0]       wb_add_count;
  logic [7:0]       wb_close;
  logic             wb_sent;
  logic [2:0]       wb_sent_entry;
  logic             data_written;
  logic [2:0]       data_written_entry;
  logic             copy_done;
  logic [2:0]       copy_done_entry;
  logic [7:0]       wb_valid;
  logic [7:0][36:0] wb_key;
  logic [7:0]       wb_data_ready;
  logic [7:0]       wb_copy_pending;
  logic [7:0][1:0]  wb_copy_way;

  rdc_writeback_table u_writeback_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .capture           (capture),
    .lookup_key        (message.key),
    .evict_match       (wb_evict_match),
    .evict_open        (wb_evict_open),
    .data_held         (wb_data_held),
    .free_first        (wb_free_first),
    .any_free          (wb_any_free),
    .two_free          (wb_two_free),
    .allocate          (wb_allocate),
    .allocate_evict    (wb_allocate_evict),
    .allocate_key      (wb_allocate_key),
    .allocate_pending  (wb_allocate_pending),
    .allocate_closed   (wb_allocate_closed),
    .allocate_copy     (wb_allocate_copy),
    .allocate_way      (wb_allocate_way),
    .add_entries       (wb_add),
    .add_count         (wb_add_count),
    .close_entries     (wb_close),
    .sent              (wb_sent),
    .sent_entry        (wb_sent_entry),
    .data_written      (data_written),
    .data_written_entry(data_written_entry),
    .copy_done         (copy_done),
    .copy_done_entry   (copy_done_entry),
    .entry_valid       (wb_valid),
    .entry_key         (wb_key),
    .data_ready        (wb_data_ready),
    .copy_pending      (wb_copy_pending),
    .copy_way          (wb_copy_way)
  );

  // HOME AND FORWARD TABLE
  logic [15:0]        home_socket_match;
  logic               home_socket_busy;
  home_entry_t        home_socket_entry;
  logic [15:0]        home_home_match;
  logic               home_open;
  logic [3:0]         home_index;
  home_entry_t        home_entry;
  logic               home_chain_exists;
  logic [15:0]        home_chain_tail;
  logic [3:0]         home_tail_index;
  logic [3:0]         home_socket_way_busy;
  logic [1:0]         home_way_busy;
  logic [15:0]        home_free_first;
  logic [15:0]        home_free_second;
  logic               home_free_one;
  logic               home_free_three;
  logic               home_free_four;
  logic               home_write0;
  logic [15:0]        home_write0_entries;
  logic               home_write0_valid;
  home_entry_t        home_write0_entry;
  logic               home_write1;
  logic [15:0]        home_write1_entries;
  logic               home_write1_valid;
  home_entry_t        home_write1_entry;
  logic [15:0]        home_successor_set;
  logic               home_release;
  logic [3:0]         home_release_index;

  rdc_home_table u_home_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .capture        (capture),
    .lookup_key     (message.key),
    .socket_match   (home_socket_match),
    .socket_busy    (home_socket_busy),
    .socket_entry   (home_socket_entry),
    .home_match     (home_home_match),
    .home_open      (home_open),
    .home_index     (home_index),
    .home_entry     (home_entry),
    .chain_exists   (home_chain_exists),
    .chain_tail     (home_chain_tail),
    .tail_index     (home_tail_index),
    .socket_way_busy(home_socket_way_busy),
    .home_way_busy  (home_way_busy),
    .free_first     (home_free_first),
    .free_second    (home_free_second),
    .free_one       (home_free_one),
    .free_three     (home_free_three),
    .free_four      (home_free_four),
    .replay_block   (replay_busy),
    .replay_valid   (replay_valid),
    .replay_index   (replay_index),
    .replay_message (replay_message),
    .write0         (home_write0),
    .write0_entries (home_write0_entries),
    .write0_valid   (home_write0_valid),
    .write0_entry   (home_write0_entry),
    .write1         (home_write1),
    .write1_entries (home_write1_entries),
    .write1_valid   (home_write1_valid),
    .write1_entry   (home_write1_entry),
    .successor_set  (home_successor_set),
    .release_waiters(home_release),
    .release_index  (home_release_index)
  );

  // ENGINE
  logic [5:0]        room_one;
  logic              room_two;
  logic [5:0]        all_announced;
  logic [3:0]        pinned;
  logic [5:0]        push;
  logic [5:0]        announce_now;
  memory_write_t     push_ls_request;
  socket_forward_t   push_ls_forward;
  logic [3:0]        push_ls_forward_vector;
  socket_response_t  push_ls_response;
  fabric_request_t   push_rf_request;
  logic              push_rf_request_second;
  fabric_request_t   push_rf_request_second_payload;
  fabric_forward_t   push_rf_forward;
  logic [15:0]       push_rf_forward_vector;
  fabric_response_t  push_rf_response;
  logic [1:0]        push_rf_response_vector;

  rdc_engine #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_engine (
    .clk                           (clk),
    .reset                         (reset),
    .scan_en                       (scan_en),
    .node_id                       (node),
    .slice_id                      (slice_id),
    .walk_active                   (walk_active),
    .select_valid                  (select_valid),
    .select_source                 (select_source),
    .select_index                  (select_index),
    .select_message                (select_message),
    .select_allow                  (select_allow),
    .replay_busy                   (replay_busy),
    .capture                       (capture),
    .message                       (message),
    .decide_valid                  (decide_valid),
    .decide_wait                   (decide_wait),
    .decide_source                 (decide_source),
    .decide_job                    (decide_job),
    .decide_target                 (decide_target),
    .rows                          (rows),
    .hit                           (hit),
    .hit_index                     (hit_way),
    .hit_state                     (hit_state),
    .hit_holders                   (hit_holders),
    .hit_owned                     (hit_owned),
    .directory_found               (directory_found),
    .directory_index               (directory_way),
    .found_state                   (found_state),
    .owner_is_source               (owner_is_source),
    .others_present                (others_present),
    .has_free_way                  (has_free_way),
    .free_way                      (free_way),
    .new_rows                      (new_rows),
    .row_update                    (row_update),
    .write_valid                   (write_valid),
    .write_set                     (write_set),
    .write_enable                  (write_enable),
    .prb_set_match                 (prb_set_match),
    .prb_way_found                 (prb_way_found),
    .prb_way_getm                  (prb_way_getm),
    .prb_way_socket                (prb_way_socket),
    .prb_any_free                  (prb_any_free),
    .prb_way                       (prb_way),
    .prb_allocate                  (prb_allocate),
    .prb_allocate_set              (prb_allocate_set),
    .prb_allocate_way              (prb_allocate_way),
    .prb_allocate_getm             (prb_allocate_getm),
    .prb_allocate_socket           (prb_allocate_socket),
    .prb_release                   (prb_release),
    .wb_evict_match                (wb_evict_match),
    .wb_evict_open                 (wb_evict_open),
    .wb_data_held                  (wb_data_held),
    .wb_free_first                 (wb_free_first),
    .wb_any_free                   (wb_any_free),
    .wb_two_free                   (wb_two_free),
    .wb_valid                      (wb_valid),
    .wb_allocate                   (wb_allocate),
    .wb_allocate_evict             (wb_allocate_evict),
    .wb_allocate_key               (wb_allocate_key),
    .wb_allocate_pending           (wb_allocate_pending),
    .wb_allocate_closed            (wb_allocate_closed),
    .wb_allocate_copy              (wb_allocate_copy),
    .wb_allocate_way               (wb_allocate_way),
    .wb_add                        (wb_add),
    .wb_add_count                  (wb_add_count),
    .wb_close                      (wb_close),
    .home_socket_match             (home_socket_match),
    .home_socket_busy              (home_socket_busy),
    .home_socket_entry             (home_socket_entry),
    .home_home_match               (home_home_match),
    .home_open                     (home_open),
    .home_index                    (home_index),
    .home_entry                    (home_entry),
    .home_chain_exists             (home_chain_exists),
    .home_chain_tail               (home_chain_tail),
    .home_tail_index               (home_tail_index),
    .home_socket_way_busy          (home_socket_way_busy),
    .home_way_busy                 (home_way_busy),
    .home_free_first               (home_free_first),
    .home_free_second              (home_free_second),
    .home_free_one                 (home_free_one),
    .home_free_three               (home_free_three),
    .home_free_four                (home_free_four),
    .home_write0                   (home_write0),
    .home_write0_entries           (home_write0_entries),
    .home_write0_valid             (home_write0_valid),
    .home_write0_entry             (home_write0_entry),
    .home_write1                   (home_write1),
    .home_write1_entries           (home_write1_entries),
    .home_write1_valid             (home_write1_valid),
    .home_write1_entry             (home_write1_entry),
    .home_successor_set            (home_successor_set),
    .home_release                  (home_release),
    .home_release_index            (home_release_index),
    .room_one                      (room_one),
    .room_two                      (room_two),
    .all_announced                 (all_announced),
    .pinned                        (pinned),
    .write_pending_way             (write_pending_way),
    .push                          (push),
    .announce_now                  (announce_now),
    .push_ls_request               (push_ls_request),
    .push_ls_forward               (push_ls_forward),
    .push_ls_forward_vector        (push_ls_forward_vector),
    .push_ls_response              (push_ls_response),
    .push_rf_request               (push_rf_request),
    .push_rf_request_second        (push_rf_request_second),
    .push_rf_request_second_payload(push_rf_request_second_payload),
    .push_rf_forward               (push_rf_forward),
    .push_rf_forward_vector        (push_rf_forward_vector),
    .push_rf_response              (push_rf_response),
    .push_rf_response_vector       (push_rf_response_vector),
    .error_pulse                   (decision_error)
  );

  // DATA MACROS
  logic [7:0]        data_enable;
  logic [7:0]        data_write;
  logic [7:0][7:0]   data_address;
  logic [7:0][127:0] data_write_data;
  logic [7:0][127:0] data_read_data;

  rdc_sram_256x128 u_data0 (
    .clk       (clk),
    .enable    (data_enable[0]),
    .write     (data_write[0]),
    .address   (data_address[0]),
    .write_data(data_write_data[0]),
    .read_data (data_read_data[0])
  );

  rdc_sram_256x128 u_data1 (
    .clk       (clk),
    .enable    (data_enable[1]),
    .write     (data_write[1]),
    .address   (data_address[1]),
    .write_data(data_write_data[1]),
    .read_data (data_read_data[1])
  );

  rdc_sram_256x128 u_data2 (
    .clk       (clk),
    .enable    (data_enable[2]),
    .write     (data_write[2]),
    .address   (data_address[2]),
    .write_data(data_write_data[2]),
    .read_data (data_read_data[2])
  );

  rdc_sram_256x128 u_data3 (
    .clk       (clk),
    .enable    (data_enable[3]),
    .write     (data_write[3]),
    .address   (data_address[3]),
    .write_data(data_write_data[3]),
    .read_data (data_read_data[3])
  );

  rdc_sram_256x128 u_data4 (
    .clk       (clk),
    .enable    (data_enable[4]),
    .write     (data_write[4]),
    .address   (data_address[4]),
    .write_data(data_write_data[4]),
    .read_data (data_read_data[4])
  );

  rdc_sram_256x128 u_data5 (
    .clk       (clk),
    .enable    (data_enable[5]),
    .write     (data_write[5]),
    .address   (data_address[5]),
    .write_data(data_write_data[5]),
    .read_data (data_read_data[5])
  );

  rdc_sram_256x128 u_data6 (
    .clk       (clk),
    .enable    (data_enable[6]),
    .write     (data_write[6]),
    .address   (data_address[6]),
    .write_data(data_write_data[6]),
    .read_data (data_read_data[6])
  );

  rdc_sram_256x128 u_data7 (
    .clk       (clk),
    .enable    (data_enable[7]),
    .write     (data_write[7]),
    .address   (data_address[7]),
    .write_data(data_write_data[7]),
    .read_data (data_read_data[7])
  );

  // WRITEBACK BUFFER DATA
  logic        buffer_write;
  logic [5:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        buffer_read;
  logic [5:0]  buffer_read_address;
  logic [63:0] buffer_read_data;

  rdc_sram_2p_64x64 u_writeback_data (
    .clk          (clk),
    .write        (buffer_write),
    .write_address(buffer_write_address),
    .write_data   (buffer_write_data),
    .read         (buffer_read),
    .read_address (buffer_read_address),
    .read_data    (buffer_read_data)
  );

  // DATA ARRAY
  logic       array_read;
  logic [1:0] array_way;
  logic [7:0] array_row;

  rdc_data_array u_data_array (
    .clk                 (clk),
    .reset               (reset),
    .read_valid          (array_read),
    .read_way            (array_way),
    .read_row            (array_row),
    .job_valid           (job_valid),
    .job_kind            (job_kind),
    .job_target          (job_target),
    .job_data0           (job_data0),
    .job_data1           (job_data1),
    .job_done            (job_done),
    .copy_pending        (wb_copy_pending),
    .copy_way            (wb_copy_way),
    .wb_key              (wb_key),
    .copy_done           (copy_done),
    .copy_done_entry     (copy_done_entry),
    .data_written        (data_written),
    .data_written_entry  (data_written_entry),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_address        (data_address),
    .data_write_data     (data_write_data),
    .data_read_data      (data_read_data),
    .buffer_write        (buffer_write),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data   (buffer_write_data)
  );

  // EGRESS
  rdc_egress u_egress (
    .clk                           (clk),
    .reset                         (reset),
    .scan_en                       (scan_en),
    .node_id                       (node),
    .slice_id                      (slice_id),
    .push                          (push),
    .announce_now                  (announce_now),
    .push_ls_request               (push_ls_request),
    .push_ls_forward               (push_ls_forward),
    .push_ls_forward_vector        (push_ls_forward_vector),
    .push_ls_response              (push_ls_response),
    .push_rf_request               (push_rf_request),
    .push_rf_request_second        (push_rf_request_second),
    .push_rf_request_second_payload(push_rf_request_second_payload),
    .push_rf_forward               (push_rf_forward),
    .push_rf_forward_vector        (push_rf_forward_vector),
    .push_rf_response              (push_rf_response),
    .push_rf_response_vector       (push_rf_response_vector),
    .capture                       (capture),
    .lookup_set                    (message.key[6:0]),
    .room_one                      (room_one),
    .room_two                      (room_two),
    .all_announced                 (all_announced),
    .pinned                        (pinned),
    .wb_key                        (wb_key),
    .wb_data_ready                 (wb_data_ready),
    .sent                          (wb_sent),
    .sent_entry                    (wb_sent_entry),
    .pending_array                 (pending_array),
    .pending_target                (pending_target),
    .array_read                    (array_read),
    .array_way                     (array_way),
    .array_row                     (array_row),
    .array_read_data               (data_read_data),
    .buffer_read                   (buffer_read),
    .buffer_read_address           (buffer_read_address),
    .buffer_read_data              (buffer_read_data),
    .grant                         (grant),
    .ready                         (ready),
    .out_valid                     (out_valid),
    .out_flit                      (out_flit)
  );

  // ERROR PULSES
  // A dropped flit of class 3 and a protocol error of a decision can meet in one cycle, so pulses are counted.
  // The flit error comes straight from a slice input, so it only picks between two counts made without it.
  logic [1:0] errors_due;
  logic [1:0] errors_counted;
  logic [1:0] errors_left;

  assign errors_counted = errors_due + {1'b0, decision_error};
  assign errors_left    = errors_counted - {1'b0, (errors_due != 2'd0) || decision_error};

  always_ff @(posedge clk) begin
    if (reset) begin
      errors_due <= '0;
      error      <= 1'b0;
    end else begin
      error      <= (errors_due != 2'd0) || decision_error || arrival_error;
      errors_due <= arrival_error ? errors_counted : errors_left;
    end
  end

endmodule
