package rdc_ref_pkg;
  import rdc_tb_pkg::*;

  // A socket's hold on a remote line, or a remote node's hold on a local line
  typedef struct packed {
    bit [1:0]    state;
    bit [1:0]    pending;        // request sent, Data not yet in
    bit          early_inv;      // Inv seen while a GetS was pending
    bit          recall_wait;    // Recall seen before the Data of a GetM
    bit          putm;           // writeback sent, PutAck not yet in
    bit          putm_answered;  // writeback data already handed out for a forward or Recall
    int unsigned held_ver;
    int unsigned putm_ver;
    int unsigned req_ver;
    int unsigned req_seq;
  } holder_t;

  // Home transactions of a remote line with this node
  localparam bit [2:0] HOME_IDLE  = 3'd0;
  localparam bit [2:0] HOME_SERVE = 3'd1;  // our GetS or GetM, waiting for Done
  localparam bit [2:0] HOME_INV   = 3'd2;  // Inv sent, waiting for InvAck
  localparam bit [2:0] HOME_FWDS  = 3'd3;  // FwdGetS sent, waiting for Data and CopyBack
  localparam bit [2:0] HOME_FWDM  = 3'd4;  // FwdGetM sent, waiting for Data

  typedef struct packed {
    bit [1:0]    node_state;     // what the home has granted this node
    bit [2:0]    txn;
    bit [1:0]    serve_kind;
    bit          data_sent;
    bit [3:0]    fwd_node;
    bit          fwd_data;
    bit          fwd_copy;
    bit [1:0]    queued;         // our request that met a busy home
    bit          putm_waiting;   // stale PutM, PutAck once the forward ends
    bit          putm_deferred;  // PutM that came before the Done of its fill
    bit          putm_cross;     // answer the next PutM with a forward first
    bit          putack_pending;
    bit          stale_ok;       // a forward took the line since it was last granted M
    int unsigned putm_ver;
    int unsigned due;            // cycle at which the Data may go
    int unsigned putack_due;
  } home_t;

  class RefModel;
    bit [3:0] node;
    bit [3:0] remote_nodes[$];

    // GOLDEN VALUES
    int unsigned cur_ver[line_t];      // latest value anywhere
    int unsigned mem_ver[line_t];      // memory socket (local) or home side (remote)
    int unsigned next_ver;
    int unsigned next_seq;

    // PARTNER STATE
    holder_t sockets[bit [41:0]];
    holder_t nodes[bit [43:0]];
    home_t   homes[line_t];
    bit      touched[line_t];

    // OWN COUNTS
    longint unsigned slice_in[8];
    longint unsigned slice_out[8];
    int unsigned writes;

    function new();
      node = 4'd5;
      next_ver = 1;
      next_seq = 1;
      writes = 0;
      foreach (slice_in[k]) begin
        slice_in[k] = 0;
        slice_out[k] = 0;
      end
    endfunction

    function bit is_local(line_t line);
      return home_of(line) == node;
    endfunction

    function int unsigned cur(line_t line);
      touched[line] = 1;
      return cur_ver.exists(line) ? cur_ver[line] : 0;
    endfunction

    function int unsigned mem(line_t line);
      return mem_ver.exists(line) ? mem_ver[line] : 0;
    endfunction

    function int unsigned write(line_t line);
      touched[line] = 1;
      cur_ver[line] = next_ver;
      next_ver++;
      writes++;
      return cur_ver[line];
    endfunction

    function int unsigned new_seq();
      next_seq++;
      return next_seq;
    endfunction

    // HOLDER ACCESS
    function holder_t sock(int s, line_t line);
      bit [41:0] key;
      key = {2'(s), line};
      if (sockets.exists(key)) return sockets[key];
      return '0;
    endfunction

    function void set_sock(int s, line_t line, holder_t h);
      touched[line] = 1;
      sockets[{2'(s), line}] = h;
    endfunction

    function holder_t rnode(bit [3:0] n, line_t line);
      bit [43:0] key;
      key = {n, line};
      if (nodes.exists(key)) return nodes[key];
      return '0;
    endfunction

    function void set_rnode(bit [3:0] n, line_t line, holder_t h);
      touched[line] = 1;
      nodes[{n, line}] = h;
    endfunction

    function home_t home(line_t line);
      if (homes.exists(line)) return homes[line];
      return '0;
    endfunction

    function void set_home(line_t line, home_t h);
      touched[line] = 1;
      homes[line] = h;
    endfunction

    function bit is_remote_node(bit [3:0] n);
      foreach (remote_nodes[i]) if (remote_nodes[i] == n) return 1;
      return 0;
    endfunction

    // DATA CHECKS
    function int unsigned check_data(line_t line, line_data_t data, string where);
      int unsigned version;
      if (!decode_value(line, data, version))
        tb_fail($sformatf("%s: data of line %010h is corrupt (no version of this line matches)", where, line));
      return version;
    endfunction

    function void expect_latest(line_t line, int unsigned version, string where);
      if (version != cur(line))
        tb_fail($sformatf("%s: line %010h carries version %0d, latest is %0d", where, line, version, cur(line)));
    endfunction

    // COHERENCE CHECKS
    // Sockets that still hold a line in S or M. A GetS whose Data is still on its
    // way after an early Inv holds nothing, so it is not counted.
    function void expect_sockets_clear(line_t line, bit allow_shared, int except_socket, string where);
      holder_t h;
      for (int s = 0; s < 4; s++) begin
        if (s == except_socket) continue;
        h = sock(s, line);
        if (h.state == ST_M || (h.state == ST_S && !allow_shared))
          tb_fail($sformatf("%s: socket %0d still holds line %010h in %s", where, s, line, h.state == ST_M ? "M" : "S"));
      end
    endfunction

    function void expect_nodes_clear(line_t line, bit allow_shared, int except_node, string where);
      holder_t h;
      foreach (remote_nodes[i]) begin
        if (int'(remote_nodes[i]) == except_node) continue;
        h = rnode(remote_nodes[i], line);
        if (h.state == ST_M || (h.state == ST_S && !allow_shared))
          tb_fail($sformatf("%s: node %0d still holds line %010h in %s", where, remote_nodes[i], line, h.state == ST_M ? "M" : "S"));
      end
    endfunction

    // Requests for one line are served in link order.
    function void expect_socket_first(line_t line, int s, string where);
      holder_t mine, other;
      mine = sock(s, line);
      for (int t = 0; t < 4; t++) begin
        if (t == s) continue;
        other = sock(t, line);
        if (other.pending != REQ_NONE && other.req_seq < mine.req_seq)
          tb_fail($sformatf("%s: socket %0d served before socket %0d, whose request for line %010h came first", where, s, t, line));
      end
    endfunction

    function void expect_node_first(line_t line, bit [3:0] n, string where);
      holder_t mine, other;
      mine = rnode(n, line);
      foreach (remote_nodes[i]) begin
        if (remote_nodes[i] == n) continue;
        other = rnode(remote_nodes[i], line);
        if (other.pending != REQ_NONE && other.req_seq < mine.req_seq)
          tb_fail($sformatf("%s: node %0d served before node %0d, whose request for line %010h came first", where, n, remote_nodes[i], line));
      end
    endfunction

    function bit socket_wants(line_t line, bit [1:0] kind);
      holder_t h;
      for (int s = 0; s < 4; s++) begin
        h = sock(s, line);
        if (h.pending == kind) return 1;
      end
      return 0;
    endfunction

    function bit node_wants(line_t line, bit [1:0] kind, int n);
      holder_t h;
      foreach (remote_nodes[i]) begin
        if (n >= 0 && int'(remote_nodes[i]) != n) continue;
        h = rnode(remote_nodes[i], line);
        if (h.pending == kind) return 1;
      end
      return 0;
    endfunction

    // RESET
    // A clk reset drops every line and directory entry. Partners forget their
    // state for this node, and data that was dirty here is lost, so the latest
    // value falls back to what memory or the home side holds.
    function void reset_node();
      line_t line;
      sockets.delete();
      nodes.delete();
      if (touched.first(line)) begin
        do begin
          cur_ver[line] = mem(line);
        end while (touched.next(line));
      end
      if (homes.first(line)) begin
        do begin
          homes[line].node_state = ST_I;
          homes[line].txn = HOME_IDLE;
          homes[line].data_sent = 0;
          homes[line].queued = REQ_NONE;
          homes[line].putm_waiting = 0;
          homes[line].putm_deferred = 0;
          homes[line].putack_pending = 0;
          homes[line].fwd_data = 0;
          homes[line].fwd_copy = 0;
        end while (homes.next(line));
      end
      foreach (slice_in[k]) begin
        slice_in[k] = 0;
        slice_out[k] = 0;
      end
    endfunction

  endclass

endpackage
