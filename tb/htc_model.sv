// -----------------------------------------------------------------------------
// htc_model.sv  Port-level reference model and scoreboard
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module htc_model (
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         enq_valid,
  input  logic [9:0]   enq_qid,
  input  logic         enq_eop,
  input  logic [511:0] enq_data,
  input  logic         enq_ready,
  input  logic         enq_drop,
  input  logic [9:0]   enq_drop_qid,
  input  logic         deq_req_valid,
  input  logic [9:0]   deq_req_qid,
  input  logic         deq_req_ready,
  input  logic         deq_valid,
  input  logic [9:0]   deq_qid,
  input  logic [511:0] deq_data,
  input  logic         hbm_wr_valid,
  input  logic         hbm_rd_valid,
  input  logic         hbm_rsp_valid,
  input  logic [511:0] hbm_rsp_data
);

  // ---------------------------------------------------------------------------
  // Constants of the specification
  // ---------------------------------------------------------------------------
  localparam int QUEUES          = 1024;
  localparam int DROP_WINDOW     = 8;

  // The enqueue pipeline reports a drop from its E3 register, seen here three
  // cycles after the arrival. Without drop_latency set, a report up to two
  // cycles later is still matched.
  localparam int DROP_FIRST      = 3;
  localparam int DROP_LAST       = DROP_FIRST + 2;
  localparam int DEQ_OUTSTANDING = 16;
  localparam int RESET_SETTLE    = 8;
  localparam int INIT_LIMIT      = 1200;
  localparam int LOOKAHEAD       = 4;

  // A cell counts as a hit once its block has been back from HBM this long
  localparam int HIT_MARGIN      = 16;

  typedef enum int {TAIL_EMPTY, TAIL_OPEN, TAIL_UNKNOWN} tail_t;
  typedef enum int {FORCED_ACCEPT, FORCED_DROP, FREE_CHOICE} fate_t;

  typedef struct {
    logic [511:0] data;
    int           seq;
    longint       arrival;
    longint       fill_cycle;
    bit           fetched;
  } cell_t;

  typedef struct {
    logic [511:0] data;
    logic [9:0]   qid;
    logic         eop;
    int           seq;
    longint       cycle;
  } arrival_t;

  typedef struct {
    logic [9:0] qid;
    int         seq;
    longint     cycle;
    bit         hit;
  } request_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  cell_t    cells [QUEUES][$];
  int       requested [QUEUES];
  int       avail [QUEUES];
  int       fetched_held [QUEUES];
  tail_t    tail [QUEUES];
  bit       dropping [QUEUES];
  arrival_t pending [$];
  request_t requests [$];

  int       total_cells = 0;
  int       total_avail = 0;
  longint   arrivals_total = 0;
  longint   departures_total = 0;
  longint   drops_total = 0;
  int       last_drop_latency = -1;
  longint   last_drop_cycle = -1;
  longint   last_arrival [QUEUES];

  // Drops by latency from enq_valid, and those that missed drop_latency
  longint   drop_latencies [DROP_WINDOW + 1];
  longint   drop_off_latency = 0;

  // Outcome of recent arrivals, for directed checks: {qid, seq} -> dropped
  bit       fate_known [int];
  bit       fate_dropped [int];

  // Test controls
  bit       drops_allowed = 0;
  int       request_timeout = 4000;

  // With drop_latency set, every enq_drop must come exactly that many
  // cycles after its cell, and with head_timeout set, no request may stay
  // the oldest for longer than that
  int       drop_latency = -1;
  int       head_timeout = 0;
  longint   head_since = 0;

  // Latency
  int       hit_latency_max = -1;
  int       hit_count = 0;
  int       latency_max = -1;
  longint   slow_count = 0;
  int       last_latency = -1;
  int       queue_latency [QUEUES];
  longint   last_departure_cycle = -1;
  longint   last_arrival_cycle = -1;

  // Reset and init
  int       reset_cycles = 0;
  bit       in_init = 1;
  longint   init_done_cycle = -1;
  longint   init_start_cycle = 0;
  longint   first_arrival_cycle = -1;
  longint   enq_ready_rise = -1;

  // Register expectations
  int unsigned drop_count = 0;
  int unsigned deq_count = 0;

  // ---------------------------------------------------------------------------
  // Failure
  // ---------------------------------------------------------------------------
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  function automatic string cell_name(input logic [9:0] qid, input int seq);
    return $sformatf("queue %0d cell %0d", qid, seq);
  endfunction

  // Marker in the top 32 bits of each 128-bit quarter: {quarter, qid, seq}
  function automatic int marker_seq(input logic [511:0] data);
    return int'(data[115:96]);
  endfunction

  function automatic logic [9:0] marker_qid(input logic [511:0] data);
    return data[125:116];
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  task automatic clear();
    for (int q = 0; q < QUEUES; q++) begin
      cells[q].delete();
      requested[q] = 0;
      avail[q] = 0;
      fetched_held[q] = 0;
      tail[q] = TAIL_EMPTY;
      dropping[q] = 0;
      last_arrival[q] = -1_000_000;
    end
    pending.delete();
    requests.delete();
    fate_known.delete();
    fate_dropped.delete();
    total_cells = 0;
    total_avail = 0;
    drop_count = 0;
    deq_count = 0;
    last_drop_latency = -1;
  endtask

  initial clear();

  // ---------------------------------------------------------------------------
  // Drop rule
  // ---------------------------------------------------------------------------
  function automatic fate_t classify(input tail_t state, input bit drop_state);
    if (drop_state)
      return FORCED_DROP;
    if (state == TAIL_OPEN)
      return FORCED_ACCEPT;
    return FREE_CHOICE;
  endfunction

  task automatic record_fate(input arrival_t a, input bit dropped);
    int key;
    key = int'({a.qid, a.seq[19:0]});
    fate_known[key] = 1;
    fate_dropped[key] = dropped;
  endtask

  task automatic resolve_accept(input arrival_t a);
    cell_t c;
    int    q;
    q = int'(a.qid);
    if (dropping[q])
      fail($sformatf("%s is after a dropped cell of its packet but was not reported on enq_drop within %0d cycles",
                     cell_name(a.qid, a.seq), DROP_WINDOW));
    case (tail[q])
      TAIL_EMPTY: tail[q] = TAIL_OPEN;
      TAIL_OPEN:  tail[q] = TAIL_EMPTY;
      default:    tail[q] = TAIL_UNKNOWN;
    endcase
    if (tail[q] == TAIL_OPEN && requested[q] > 0)
      tail[q] = TAIL_UNKNOWN;
    c.data = a.data;
    c.seq = a.seq;
    c.arrival = a.cycle;
    c.fill_cycle = -1;
    c.fetched = 0;
    cells[q].push_back(c);
    avail[q]++;
    total_cells++;
    total_avail++;
    record_fate(a, 0);
  endtask

  task automatic resolve_drop(input arrival_t a);
    int q;
    q = int'(a.qid);
    if (!drops_allowed)
      fail($sformatf("enq_drop for %s (arrived at cycle %0d) in a test that never fills the cache",
                     cell_name(a.qid, a.seq), a.cycle));
    tail[q] = TAIL_EMPTY;
    dropping[q] = !a.eop;
    drops_total++;
    if (drop_count != 32'hFFFF_FFFF)
      drop_count++;
    record_fate(a, 1);
  endtask

  function automatic bit reportable(input int index);
    int latency;
    latency = int'(cycle - pending[index].cycle);
    return latency >= DROP_FIRST && latency <= DROP_LAST;
  endfunction

  // Would a later arrival of the same queue, reported in time, also be a candidate?
  function automatic bit ambiguous(input int index);
    tail_t state;
    bit    drop_state;
    fate_t fate;
    int    q;
    q = int'(pending[index].qid);
    state = (tail[q] == TAIL_EMPTY) ? TAIL_OPEN : TAIL_UNKNOWN;
    drop_state = 0;
    for (int i = index + 1; i < pending.size(); i++) begin
      if (pending[i].qid == pending[index].qid) begin
        fate = classify(state, drop_state);
        if (fate != FORCED_ACCEPT && reportable(i))
          return 1;
        state = TAIL_EMPTY;
      end
    end
    return 0;
  endfunction

  task automatic count_drop(input arrival_t a);
    int latency;
    latency = int'(cycle - a.cycle);
    if (latency >= 0 && latency <= DROP_WINDOW)
      drop_latencies[latency]++;
  endtask

  // The arrival exactly drop_latency cycles back, if the drop rule lets it drop
  function automatic int exact_drop(input logic [9:0] qid);
    tail_t state [int];
    bit    drop_state [int];
    int    q;
    for (int i = 0; i < pending.size(); i++) begin
      q = int'(pending[i].qid);
      if (!state.exists(q)) begin
        state[q] = tail[q];
        drop_state[q] = dropping[q];
      end
      if (int'(cycle - pending[i].cycle) == drop_latency)
        return (pending[i].qid == qid && classify(state[q], drop_state[q]) != FORCED_ACCEPT) ? i : -1;
      state[q] = (state[q] == TAIL_EMPTY) ? TAIL_OPEN : (state[q] == TAIL_OPEN) ? TAIL_EMPTY : TAIL_UNKNOWN;
      drop_state[q] = 0;
    end
    return -1;
  endfunction

  function automatic string recent_arrivals(input logic [9:0] qid);
    string text;
    text = "";
    foreach (pending[i])
      if (pending[i].qid == qid)
        text = {text, $sformatf(" %0d", cycle - pending[i].cycle)};
    return (text == "") ? " none" : text;
  endfunction

  task automatic match_drop(input logic [9:0] qid);
    arrival_t a;
    fate_t    fate;
    int       pick;
    int       expected;
    bit       unclear;
    bit       found;
    found = 0;
    if (drop_latency >= 0) begin
      pick = exact_drop(qid);
      if (pick >= 0) begin
        for (int i = 0; i < pick; i++) begin
          a = pending.pop_front();
          resolve_accept(a);
        end
        a = pending.pop_front();
        count_drop(a);
        last_drop_latency = drop_latency;
        last_drop_cycle = cycle;
        resolve_drop(a);
        return;
      end
      drop_off_latency++;
      if (drop_off_latency <= 4)
        $display("error cycle %0d: enq_drop for queue %0d matches no arrival %0d cycles back that the drop rule allows to drop; arrivals of that queue came%s cycles back",
                 cycle, qid, drop_latency, recent_arrivals(qid));
    end
    while (pending.size() > 0 && !found) begin
      a = pending[0];
      fate = classify(tail[a.qid], dropping[a.qid]);
      if (a.qid != qid || fate == FORCED_ACCEPT || int'(cycle - a.cycle) > DROP_LAST) begin
        void'(pending.pop_front());
        resolve_accept(a);
      end else if (!reportable(0)) begin
        break;
      end else begin
        pick = 0;
        unclear = fate == FREE_CHOICE && ambiguous(0);
        if (unclear) begin
          // Two candidates of one queue one or two cycles apart in the
          // window. The delay of a drop matched in the last 16 cycles
          // decides, else the shortest delay.
          expected = (last_drop_latency >= 0 && cycle - last_drop_cycle <= 16) ? last_drop_latency : DROP_FIRST;
          for (int i = 1; i < pending.size(); i++)
            if (pending[i].qid == qid && reportable(i) && int'(cycle - pending[i].cycle) == expected
                && int'(cycle - pending[0].cycle) != expected)
              pick = i;
          $display("note cycle %0d: enq_drop of queue %0d matches more than one arrival, taken as the one from cycle %0d",
                   cycle, qid, pending[pick].cycle);
        end
        for (int i = 0; i < pick; i++) begin
          a = pending.pop_front();
          resolve_accept(a);
        end
        a = pending.pop_front();
        if (!unclear) begin
          last_drop_latency = int'(cycle - a.cycle);
          last_drop_cycle = cycle;
        end
        count_drop(a);
        resolve_drop(a);
        found = 1;
      end
    end
    if (!found)
      fail($sformatf("enq_drop for queue %0d matches no arrival %0d to %0d cycles back that the drop rule allows to drop",
                     qid, DROP_FIRST, DROP_LAST));
  endtask

  // ---------------------------------------------------------------------------
  // Requests and departures
  // ---------------------------------------------------------------------------
  task automatic accept_request(input logic [9:0] qid);
    request_t r;
    int       q;
    q = int'(qid);
    if (avail[q] <= 0)
      fail($sformatf("bench: request for queue %0d with no known cell", qid));
    if (requests.size() >= DEQ_OUTSTANDING)
      fail("bench: more than 16 dequeue requests outstanding");
    avail[q]--;
    total_avail--;
    if (requests.size() == 0)
      head_since = cycle;
    r.qid = qid;
    r.seq = cells[q][requested[q]].seq;
    r.cycle = cycle;
    r.hit = cells[q][requested[q]].fill_cycle >= 0 &&
            cycle - cells[q][requested[q]].fill_cycle >= HIT_MARGIN;
    requested[q]++;
    requests.push_back(r);
    if (tail[q] == TAIL_OPEN)
      tail[q] = TAIL_UNKNOWN;
  endtask

  task automatic check_departure();
    request_t r;
    cell_t    c;
    int       q;
    int       latency;
    if (requests.size() == 0)
      fail($sformatf("deq_valid for queue %0d with no outstanding request", deq_qid));
    r = requests.pop_front();
    head_since = cycle;
    if (deq_qid != r.qid)
      fail($sformatf("deq_qid %0d, expected %0d (request of cycle %0d; departures follow request order)",
                     deq_qid, r.qid, r.cycle));
    q = int'(r.qid);
    c = cells[q].pop_front();
    requested[q]--;
    total_cells--;
    if (c.fetched)
      fetched_held[q]--;
    if (deq_data !== c.data) begin
      $display("expected %h", c.data);
      $display("seen     %h", deq_data);
      fail($sformatf("deq_data of %s: seen queue %0d cell %0d in its marker", cell_name(r.qid, c.seq),
                     marker_qid(deq_data), marker_seq(deq_data)));
    end
    latency = int'(cycle - r.cycle);
    last_latency = latency;
    queue_latency[q] = latency;
    last_departure_cycle = cycle;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > 8)
      slow_count++;
    if (r.hit) begin
      hit_count++;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
    end
    departures_total++;
    deq_count++;
    if (cells[q].size() == 0)
      tail[q] = TAIL_EMPTY;
  endtask

  // Notes when a cell came back from HBM, for the hit classification, and
  // holds each queue to at most LOOKAHEAD fetched cells not yet departed
  task automatic note_fill(input logic [511:0] data);
    int q;
    int seq;
    q = int'(marker_qid(data));
    seq = marker_seq(data);
    for (int i = 0; i < cells[q].size(); i++) begin
      if (cells[q][i].seq[19:0] == seq[19:0]) begin
        if (cells[q][i].data === data && !cells[q][i].fetched) begin
          if (i >= requested[q])
            cells[q][i].fill_cycle = cycle;
          cells[q][i].fetched = 1;
          fetched_held[q]++;
          if (fetched_held[q] > LOOKAHEAD)
            fail($sformatf("queue %0d holds %0d fetched cells that have not departed, above LOOKAHEAD (%0d)", q,
                           fetched_held[q], LOOKAHEAD));
        end
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Per-cycle step, called at every clk edge before the stimulus
  // ---------------------------------------------------------------------------
  task automatic step();
    arrival_t a;

    // Reset and init sweep
    if (!rst_n) begin
      if (reset_cycles == 0) begin
        clear();
        first_arrival_cycle = -1;
        enq_ready_rise = -1;
      end
      reset_cycles++;
      in_init = 1;
      init_start_cycle = cycle;
      if (reset_cycles > RESET_SETTLE) begin
        if (enq_ready || deq_req_ready)
          fail($sformatf("enq_ready/deq_req_ready high %0d cycles into rst_n", reset_cycles));
        if (deq_valid || enq_drop || hbm_wr_valid || hbm_rd_valid)
          fail($sformatf("an output transfer is valid %0d cycles into rst_n", reset_cycles));
      end
      return;
    end
    reset_cycles = 0;

    if (in_init) begin
      if (deq_valid || enq_drop || hbm_wr_valid || hbm_rd_valid)
        fail("an output transfer is valid during the init sweep");
      if (enq_ready && deq_req_ready) begin
        in_init = 0;
        init_done_cycle = cycle;
      end else if (cycle - init_start_cycle > INIT_LIMIT)
        fail($sformatf("enq_ready/deq_req_ready still low %0d cycles after rst_n", INIT_LIMIT));
    end else if (!enq_ready || !deq_req_ready)
      fail("enq_ready or deq_req_ready fell outside reset");
    if (enq_ready && enq_ready_rise < 0)
      enq_ready_rise = cycle;

    // Drop reports, in arrival order
    if (enq_drop)
      match_drop(enq_drop_qid);

    // Arrivals
    if (enq_valid && enq_ready) begin
      a.data = enq_data;
      a.qid = enq_qid;
      a.eop = enq_eop;
      a.seq = marker_seq(enq_data);
      a.cycle = cycle;
      pending.push_back(a);
      arrivals_total++;
      last_arrival_cycle = cycle;
      last_arrival[enq_qid] = cycle;
      if (first_arrival_cycle < 0)
        first_arrival_cycle = cycle;
    end

    // Cells whose drop window has closed exist
    while (pending.size() > 0 && pending[0].cycle + DROP_WINDOW <= cycle) begin
      a = pending.pop_front();
      resolve_accept(a);
    end

    // Fills seen on the response port
    if (hbm_rsp_valid)
      note_fill(hbm_rsp_data);

    // Departures, then new requests
    if (deq_valid)
      check_departure();
    if (deq_req_valid && deq_req_ready)
      accept_request(deq_req_qid);
    if (requests.size() > 0 && cycle - requests[0].cycle > request_timeout)
      fail($sformatf("request for queue %0d (cell %0d) accepted at cycle %0d is not served after %0d cycles; %0d requests outstanding, %0d cells held",
                     requests[0].qid, requests[0].seq, requests[0].cycle, request_timeout,
                     requests.size(), total_cells));
    if (head_timeout > 0 && requests.size() > 0 && cycle - head_since > head_timeout)
      fail($sformatf("request for queue %0d (cell %0d) accepted at cycle %0d has been the oldest for %0d cycles; %0d requests outstanding, %0d cells held",
                     requests[0].qid, requests[0].seq, requests[0].cycle, head_timeout, requests.size(),
                     total_cells));
  endtask

  // ---------------------------------------------------------------------------
  // Queries for the stimulus
  // ---------------------------------------------------------------------------
  function automatic string drop_histogram();
    string text;
    text = "";
    for (int i = 0; i <= DROP_WINDOW; i++)
      if (drop_latencies[i] > 0)
        text = {text, $sformatf(", %0d at %0d cycles", drop_latencies[i], i)};
    return (text == "") ? "no drops" : text.substr(2, text.len() - 1);
  endfunction

  task automatic clear_drop_histogram();
    for (int i = 0; i <= DROP_WINDOW; i++)
      drop_latencies[i] = 0;
    drop_off_latency = 0;
  endtask

  function automatic bit idle();
    return pending.size() == 0 && requests.size() == 0 && total_cells == 0;
  endfunction

  function automatic int outstanding();
    return requests.size();
  endfunction

  function automatic bit fate_of(input logic [9:0] qid, input int seq, output bit dropped);
    int key;
    key = int'({qid, seq[19:0]});
    if (!fate_known.exists(key))
      return 0;
    dropped = fate_dropped[key];
    return 1;
  endfunction

  // Queue that holds up the others, for failure reports
  function automatic int holder_queue();
    if (requests.size() > 0)
      return int'(requests[0].qid);
    for (int q = 0; q < QUEUES; q++)
      if (cells[q].size() > 0)
        return q;
    return 0;
  endfunction

  function automatic string holder();
    int q;
    q = holder_queue();
    if (requests.size() > 0)
      return $sformatf("oldest request is for queue %0d cell %0d from cycle %0d, the queue holds %0d cells (%0d requested)",
                       q, requests[0].seq, requests[0].cycle, cells[q].size(), requested[q]);
    if (cells[q].size() > 0)
      return $sformatf("queue %0d holds %0d cells", q, cells[q].size());
    return "no queue holds cells";
  endfunction

endmodule
