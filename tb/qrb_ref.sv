// Transaction-level reference model of qrb, stepped by the testbench once per rising edge
package qrb_ref;

  import qrb_pkg::NUM_TAGS;

  localparam int TAG_COUNT = NUM_TAGS + 3;
  localparam int SLOTS = 8192;
  localparam int MESSAGE_LIMIT = 40;
  localparam int WINDOW_LOG = 1024;
  localparam logic [27:0] REGISTER_PAGE = 28'hFFF_FFFF;

  // Bounds for the arbitration checks. Refill, beat and urgency delays are the interface's
  // own bounds and are used exactly. The interface gives no bound for the way from the AXI
  // handshake (or a write's last beat) into a class queue under load, so that margin is our
  // own and wide on purpose.
  localparam int REFILL_LAG = 4;
  localparam int BEAT_SETTLE = 12;
  localparam int URGENCY_SETTLE = 4;
  localparam int BEAT_LIMIT = 32;
  localparam int WRITE_LIMIT = 15;
  localparam int ENQUEUE_BOUND = 24;
  localparam int QUEUE_PRESSURE = 96;
  localparam int LIFT_LAG = 4;

  // Write buffer of each class in quarters of 4 beats, and ungranted writes per source and class
  localparam int CLASS_QUARTERS = 16;
  localparam int SOURCE_WRITES = 2;
  localparam int LIST_PLACES = 4;

  // A slot may count as starved two cycles early, and its command cannot have entered the
  // slot before it was queued, so two more cycles of margin keep the key checks safe.
  localparam int STARVE_AFTER = 1020;

  typedef enum logic [1:0] {MEMORY, REFUSED, REGISTER} kind_t;

  typedef struct packed {
    logic        valid;
    logic        ready;
    logic [5:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  src;
    logic [1:0]  cos;
  } address_channel_t;

  typedef struct packed {
    logic         valid;
    logic         ready;
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } write_channel_t;

  typedef struct packed {
    logic                    rst_n;
    address_channel_t [3:0]  ar;
    address_channel_t [3:0]  aw;
    write_channel_t [3:0]    w;
    logic                    flit_valid;
    logic [255:0]            flit;
    logic                    d2d_ready;
    logic                    credit;
    logic                    cpl_valid;
    logic [7:0]              cpl_tag;
    logic                    cpl_drained;
    logic                    sb_valid;
    logic [1:0]              sb_port;
    logic [5:0]              sb_id;
    logic                    sb_write;
    logic [7:0]              sb_len;
    logic [1:0]              sb_resp;
    logic                    sb_ready;
  } pins_t;

  typedef struct packed {
    logic        live;
    int          uid;
    kind_t       kind;
    logic [1:0]  port;
    logic        write;
    logic [5:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  src;
    logic [1:0]  cos;
    int          taken;
    int          queued;
    int          settled;
    int          seq;
    int          ahead;
    int          barrier;
    int          beats_in;
    int          last_beat_in;
    logic        enqueue_sure;
    logic        moved;
    int          left_edge;
    logic        granted;
    int          grant_cycle;
    int          flit_edge;
    logic [7:0]  tag;
    int          beats_out;
    logic        beats_done;
    int          last_beat_out;
    logic        completed;
    int          cpl_edge;
    logic        offered;
    int          offer_edge;
    logic        answered;
  } request_t;

  // Flit fields
  function automatic logic [15:0] byte_parity(logic [127:0] data);
    logic [15:0] parity;
    for (int i = 0; i < 16; i++) parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

  function automatic logic [255:0] pack_flit(logic cmd_valid, logic write, logic [7:0] tag, logic [1:0] port, logic [5:0] id,
                                             logic [3:0] src, logic [1:0] cos, logic [39:0] addr, logic [7:0] len,
                                             logic [2:0] size, logic [1:0] burst, logic beat_valid, logic last,
                                             logic [15:0] strb, logic [127:0] data, logic [7:0] beat_tag);
    logic [255:0] flit;
    flit = '0;
    flit[0] = cmd_valid;
    flit[1] = write;
    flit[9:2] = tag;
    flit[11:10] = port;
    flit[17:12] = id;
    flit[21:18] = src;
    flit[23:22] = cos;
    flit[63:24] = addr;
    flit[71:64] = len;
    flit[74:72] = size;
    flit[76:75] = burst;
    flit[77] = beat_valid;
    flit[78] = last;
    flit[95:80] = strb;
    flit[111:96] = byte_parity(data);
    flit[239:112] = data;
    flit[247:240] = beat_tag;
    return flit;
  endfunction

  // Refusal rules 1 to 7
  function automatic logic breaks_rules(logic write, logic [39:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    int beats;
    int bytes;
    int start;
    beats = int'(len) + 1;
    bytes = 1 << size;
    if (burst == 2'd3) return 1'b1;
    if (size > 3'd4) return 1'b1;
    if (burst == 2'd2) begin
      if (beats != 2 && beats != 4 && beats != 8 && beats != 16) return 1'b1;
      if ((int'(addr[11:0]) & (bytes - 1)) != 0) return 1'b1;
    end
    if (burst == 2'd1) begin
      start = int'(addr[11:0]) & ~(bytes - 1);
      if (start + beats * bytes > 4096) return 1'b1;
    end
    if (burst == 2'd0 && len > 8'd15) return 1'b1;
    if (write && len > 8'd15) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic known_register(logic [7:0] index);
    return index < 8'h26 || (index >= 8'h30 && index < 8'h40);
  endfunction

  function automatic kind_t classify(logic [1:0] port, logic write, logic [39:0] addr, logic [7:0] len, logic [2:0] size,
                                     logic [1:0] burst);
    if (breaks_rules(write, addr, len, size, burst)) return REFUSED;
    if (port == 2'd0 && addr[39:12] == REGISTER_PAGE) begin
      if (!write) return REFUSED;
      if (len != 8'd0 || !known_register(addr[11:4])) return REFUSED;
      return REGISTER;
    end
    return MEMORY;
  endfunction

  // Model state
  int cycle = 0;
  logic armed = 1'b0;
  logic in_reset = 1'b0;
  logic [2:0] reset_history = 3'b111;
  int run_start = 0;
  int errors = 0;
  int messages = 0;
  int resets_seen = 0;

  request_t request [SLOTS];
  logic [127:0] beat_data [SLOTS][16];
  logic [15:0] beat_strb [SLOTS][16];
  logic beat_last [SLOTS][16];
  int next_uid = 1;
  int live_count = 0;

  int source_queue [128][$];
  int class_list [4][$];
  int write_order [4][$];
  int answer_queue [8][$];
  int open_memory [8][$];
  int beat_order [$];
  int young [$];
  int channel_seq [8];
  int last_on_channel [8];
  int last_answered_seq [8];
  int class_pending [4];
  int space_holders [4][$];
  int aw_waiting [4][$];
  int aw_waiting_beats [4];
  int aw_entries [4][$];
  int space_writes [4][$];
  logic liftable [4];
  int answered_seq [8];

  int tag_owner [TAG_COUNT];
  int tag_freed [TAG_COUNT];
  int tags_out = 0;
  int freed_at [4];

  int credits = 0;
  int credit_in [4];
  logic ready_seen = 1'b0;

  int bucket [2][16];
  int rate [2][16];
  int depth [2][16];
  int bucket_low [2][16];
  int burst_high [2][16];

  int weight [4];
  int weight_next [4];
  int weight_written [4];
  logic weight_pending [4];
  int window_reg = 1023;
  int window_next = 1023;
  int window_written = 0;
  logic window_pending = 1'b0;
  int window_start = 0;
  int window_length = 1024;
  int usage [4];
  int window_burst [4];
  // beats of grants whose command may have been starved, which the weights do not bound
  int window_starved [4];
  logic window_unsure = 1'b0;
  logic phase_unsure = 1'b0;
  int window_count = 0;
  int log_start [WINDOW_LOG];
  int log_length [WINDOW_LOG];
  int log_usage [WINDOW_LOG][4];
  int log_weight [WINDOW_LOG][4];
  int log_burst [WINDOW_LOG][4];
  int log_starved [WINDOW_LOG][4];
  logic log_unsure [WINDOW_LOG];

  int urgency [16];
  int urgency_sum [16];
  int urgency_changed [16];
  logic urgency_unknown [16];
  int urgency_rises [16];
  int urgency_falls [16];
  int target [16];
  int step_reg = 1024;
  int last_completion [16];
  int urgency_alt [16];
  int urgency_sum_alt [16];
  int history_edge [16][8];
  int history_latency [16][8];
  int history_urgency [16][8];
  int history_sum [16][8];
  int history_next [16];

  logic drained = 1'b0;
  int drained_edge = 0;

  logic sb_held = 1'b0;
  logic [18:0] sb_word = '0;

  int grant_count [2][16];
  int grant_beats [2][16];
  int grant_cycles = 0;
  int idle_cycles = 0;
  int flit_count = 0;
  int command_flits = 0;
  int beat_flits = 0;
  int stale_drops = 0;
  int unknown_drops = 0;
  int granted_beats_total = 0;
  int left_beats_total = 0;
  int granted_writes_total = 0;
  int left_writes_total = 0;
  int last_grant_cycle = 0;
  int order_checks = 0;
  int sure_orders = 0;
  int lift_open = 0;
  int idle_checks = 0;
  int beat_pauses = 0;
  int write_pauses = 0;

  // Reports
  function automatic void fail(string text);
    errors++;
    if (messages < MESSAGE_LIMIT) $display("qrb_ref: cycle %0d: ERROR %s", cycle, text);
    else if (messages == MESSAGE_LIMIT) $display("qrb_ref: further errors are counted, not printed");
    messages++;
  endfunction

  function automatic string describe(int uid);
    request_t r;
    r = request[uid % SLOTS];
    return $sformatf("%s %s port %0d id %0d src %0d cos %0d addr %h len %0d size %0d burst %0d (taken at %0d)",
                     r.kind.name(), r.write ? "write" : "read", r.port, r.id, r.src, r.cos, r.addr, r.len, r.size, r.burst,
                     r.taken);
  endfunction

  function automatic logic running_at(int edge_number);
    return !in_reset && armed && edge_number >= run_start;
  endfunction

  // Reset values
  function automatic void reset_registers();
    for (int s = 0; s < 16; s++) begin
      for (int d = 0; d < 2; d++) begin
        rate[d][s] = 256;
        depth[d][s] = 64;
        bucket[d][s] = 0;
      end
      target[s] = 256;
      urgency[s] = 0;
      urgency_sum[s] = 0;
      urgency_changed[s] = -100;
      urgency_unknown[s] = 1'b0;
      last_completion[s] = -100;
      urgency_alt[s] = 0;
      urgency_sum_alt[s] = 0;
      history_next[s] = 0;
      for (int i = 0; i < 8; i++) history_edge[s][i] = -100;
    end
    for (int c = 0; c < 4; c++) begin
      weight[c] = 256;
      weight_next[c] = 256;
      weight_pending[c] = 1'b0;
      weight_written[c] = 0;
      usage[c] = 0;
      window_burst[c] = 0;
      window_starved[c] = 0;
    end
    window_reg = 1023;
    window_next = 1023;
    window_pending = 1'b0;
    window_length = 1024;
    window_unsure = 1'b0;
    phase_unsure = 1'b0;
    step_reg = 1024;
  endfunction

  function automatic void discard_all();
    for (int i = 0; i < SLOTS; i++) request[i].live = 1'b0;
    live_count = 0;
    for (int i = 0; i < 128; i++) source_queue[i].delete();
    for (int i = 0; i < 8; i++) begin
      answer_queue[i].delete();
      open_memory[i].delete();
      last_on_channel[i] = 0;
      last_answered_seq[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      class_list[i].delete();
      write_order[i].delete();
      class_pending[i] = 0;
      space_holders[i].delete();
      aw_waiting[i].delete();
      aw_waiting_beats[i] = 0;
      aw_entries[i].delete();
      space_writes[i].delete();
      liftable[i] = 1'b0;
      freed_at[i] = 0;
      credit_in[i] = 0;
    end
    beat_order.delete();
    young.delete();
    for (int t = 0; t < TAG_COUNT; t++) begin
      tag_owner[t] = 0;
      tag_freed[t] = -100;
    end
    tags_out = 0;
    credits = 0;
    ready_seen = 1'b0;
    drained = 1'b0;
    sb_held = 1'b0;
    granted_beats_total = 0;
    left_beats_total = 0;
    granted_writes_total = 0;
    left_writes_total = 0;
    reset_registers();
  endfunction

  function automatic void kill(int uid);
    if (request[uid % SLOTS].live && request[uid % SLOTS].uid == uid) begin
      request[uid % SLOTS].live = 1'b0;
      live_count--;
    end
  endfunction

  function automatic logic current(int uid);
    return request[uid % SLOTS].live && request[uid % SLOTS].uid == uid;
  endfunction

  function automatic int queue_index(logic write, logic [3:0] src, logic [1:0] cos);
    return int'(write) * 64 + int'(src) * 4 + int'(cos);
  endfunction

  // Windows and weights
  function automatic void close_window();
    int slot;
    slot = window_count % WINDOW_LOG;
    log_start[slot] = window_start;
    log_length[slot] = window_length;
    log_unsure[slot] = window_unsure;
    for (int c = 0; c < 4; c++) begin
      log_usage[slot][c] = usage[c];
      log_weight[slot][c] = weight[c];
      log_burst[slot][c] = window_burst[c];
      log_starved[slot][c] = window_starved[c];
    end
    window_count++;
  endfunction

  function automatic void advance_window(int g);
    int boundary;
    while (g >= window_start + window_length) begin
      close_window();
      boundary = window_start + window_length;
      window_unsure = phase_unsure;
      for (int c = 0; c < 4; c++) begin
        usage[c] = 0;
        window_burst[c] = 0;
      window_starved[c] = 0;
        if (weight_pending[c] && weight_written[c] <= boundary - 1) begin
          // written in the boundary cycle itself: either window may take it
          if (weight_written[c] == boundary - 1) window_unsure = 1'b1;
          weight[c] = weight_next[c];
          weight_pending[c] = 1'b0;
        end
      end
      if (window_pending && window_written <= boundary - 1) begin
        if (window_written == boundary - 1) begin
          phase_unsure = 1'b1;
          window_unsure = 1'b1;
        end
        window_reg = window_next;
        window_pending = 1'b0;
      end
      window_start = boundary;
      window_length = window_reg + 1;
    end
  endfunction

  // Urgency
  // A TARGET or STEP write close to a completion leaves open which value that completion used,
  // so a second urgency is kept that takes the new value for those completions. The urgency
  // is known while both agree.
  function automatic logic urgency_known(logic [3:0] src, int g);
    return !urgency_unknown[src] && urgency[src] == urgency_alt[src] && g >= urgency_changed[src] + URGENCY_SETTLE;
  endfunction

  function automatic void step_urgency(logic alternative, logic [3:0] src, int error, int edge_number);
    int step;
    int level;
    int sum;
    step = step_reg == 0 ? 1 : step_reg;
    level = alternative ? urgency_alt[src] : urgency[src];
    sum = (alternative ? urgency_sum_alt[src] : urgency_sum[src]) + error;
    if (sum >= step) begin
      sum = 0;
      if (level < 7) begin
        level++;
        urgency_changed[src] = edge_number;
        if (!alternative) urgency_rises[src]++;
      end
    end else if (sum <= -step) begin
      sum = 0;
      if (level > 0) begin
        level--;
        urgency_changed[src] = edge_number;
        if (!alternative) urgency_falls[src]++;
      end
    end
    if (alternative) begin
      urgency_alt[src] = level;
      urgency_sum_alt[src] = sum;
    end else begin
      urgency[src] = level;
      urgency_sum[src] = sum;
    end
  endfunction

  function automatic void account_latency(int uid, int edge_number);
    request_t r;
    int latency;
    int slot;
    r = request[uid % SLOTS];
    latency = edge_number - r.flit_edge;
    slot = history_next[r.src];
    history_edge[r.src][slot] = edge_number;
    history_latency[r.src][slot] = latency;
    history_urgency[r.src][slot] = urgency[r.src];
    history_sum[r.src][slot] = urgency_sum[r.src];
    history_next[r.src] = (slot + 1) % 8;
    last_completion[r.src] = edge_number;
    step_urgency(1'b0, r.src, latency - target[r.src], edge_number);
    step_urgency(1'b1, r.src, latency - target[r.src], edge_number);
  endfunction

  // Completions from edge_number - URGENCY_SETTLE on may have used the value just written
  function automatic void replay_urgency(logic [3:0] src, int edge_number);
    int first;
    int slot;
    if (last_completion[src] < edge_number - URGENCY_SETTLE) return;
    if (urgency[src] != urgency_alt[src] || urgency_sum[src] != urgency_sum_alt[src]) begin
      urgency_unknown[src] = 1'b1;
      return;
    end
    first = -1;
    for (int i = 1; i <= 8; i++) begin
      slot = (history_next[src] + 8 - i) % 8;
      if (history_edge[src][slot] < edge_number - URGENCY_SETTLE) break;
      first = slot;
    end
    if (first < 0) return;
    urgency_alt[src] = history_urgency[src][first];
    urgency_sum_alt[src] = history_sum[src][first];
    for (int slot_index = first; slot_index != history_next[src]; slot_index = (slot_index + 1) % 8)
      step_urgency(1'b1, src, history_latency[src][slot_index] - target[src], edge_number);
  endfunction

  // Candidates
  function automatic int beats_waiting();
    return granted_beats_total - left_beats_total;
  endfunction

  function automatic int writes_waiting();
    return granted_writes_total - left_writes_total;
  endfunction

  // A port's reads reach their class queue in AR order, but its writes need not keep AW order
  // there. A complete write that waits for an earlier write of its source on another port, or
  // that the enqueue unit passed over, lets the later complete writes of its port go first.
  function automatic logic certainly_older(int a, int b);
    int sa;
    int sb;
    sa = a % SLOTS;
    sb = b % SLOTS;
    if (request[sa].port == request[sb].port && !request[sa].write && !request[sb].write) return request[sa].seq < request[sb].seq;
    return request[sa].enqueue_sure && request[sa].settled + ENQUEUE_BOUND < request[sb].queued;
  endfunction

  // At most how many commands of the class can be this one or older, with grants seen only up
  // to the refill lag. Commands certainly younger do not count.
  function automatic int pessimistic_rank(int uid, int g);
    int slot;
    int other;
    int rank;
    int cos;
    slot = uid % SLOTS;
    cos = int'(request[slot].cos);
    rank = 0;
    foreach (class_list[cos][i]) begin
      other = class_list[cos][i] % SLOTS;
      if (request[other].queued > request[slot].settled + ENQUEUE_BOUND) break;
      if (class_list[cos][i] != uid && certainly_older(uid, class_list[cos][i])) continue;
      if (!request[other].granted || request[other].grant_cycle > g - REFILL_LAG) rank++;
      if (rank > 4) break;
    end
    return rank;
  endfunction

  function automatic logic sure_candidate(int uid, int g);
    int slot;
    int qi;
    slot = uid % SLOTS;
    if (!current(uid) || request[slot].kind != MEMORY || request[slot].granted) return 1'b0;
    if (!request[slot].enqueue_sure || g - request[slot].settled < ENQUEUE_BOUND + 6) return 1'b0;
    qi = queue_index(request[slot].write, request[slot].src, request[slot].cos);
    if (source_queue[qi].size() == 0) return 1'b0;
    if (source_queue[qi][0] != uid) return 1'b0;
    if (bucket[request[slot].write][request[slot].src] < 0) return 1'b0;
    if (request[slot].write) begin
      if (request[slot].beats_in != int'(request[slot].len) + 1 || g - request[slot].last_beat_in < BEAT_SETTLE) return 1'b0;
      if (beats_waiting() > BEAT_LIMIT || writes_waiting() > WRITE_LIMIT) return 1'b0;
    end
    return pessimistic_rank(uid, g) <= 4;
  endfunction

  // Lifted writes. The writes of a class are lifted in cycle g when, in cycle g - 1, a memory AW
  // of that class waited at the head of its port's input register for space or for its source,
  // and an AW of another class waited behind it, in its own input register or in that of a port
  // whose head waited on it, directly or through a chain of waiting heads. Reads are never
  // lifted. We do not see the input registers, so an AW counts as present until we know it has
  // left, and for LIFT_LAG cycles more. A memory AW has surely left once its port has taken a
  // third W beat of memory writes from that AW on (a port takes at most two beats of writes
  // whose AW waits), or once it or a later write of its port has been granted. An AW that the
  // bridge answers itself has left once its answer has been taken, and every AW has left once a
  // later AW of its port has.
  function automatic void mark_left(int port, int uid, int e);
    foreach (aw_entries[port][i]) begin
      if (request[aw_entries[port][i] % SLOTS].left_edge == 0) request[aw_entries[port][i] % SLOTS].left_edge = e;
      if (aw_entries[port][i] == uid) break;
    end
  endfunction

  function automatic void aw_move(int port, int e);
    int uid;
    uid = aw_waiting[port].pop_front();
    request[uid % SLOTS].moved = 1'b1;
    aw_waiting_beats[port] -= request[uid % SLOTS].beats_in;
    mark_left(port, uid, e);
  endfunction

  // An AW still present can be short of space unless the other writes of its class that may
  // hold space leave enough free quarters and, for a write of two quarters or more, an untouched
  // chunk. Each write holds quarters of one chunk only, so fewer than four of them always leave
  // one. It can also wait for its source while two other writes of its source and class may be
  // ungranted.
  function automatic logic may_hold_space(int uid, int g);
    request_t r;
    r = request[uid % SLOTS];
    return r.uid == uid && (!r.beats_done || r.last_beat_out + LIFT_LAG >= g);
  endfunction

  function automatic logic may_wait(int uid, int g);
    request_t r;
    request_t other;
    int held;
    int touched;
    int same_source;
    r = request[uid % SLOTS];
    held = 0;
    touched = 0;
    same_source = 0;
    foreach (space_writes[r.cos][i]) begin
      other = request[space_writes[r.cos][i] % SLOTS];
      if (space_writes[r.cos][i] == uid || !may_hold_space(space_writes[r.cos][i], g)) continue;
      held += quarters(space_writes[r.cos][i]);
      touched++;
      if (other.src == r.src && (!other.granted || other.grant_cycle + 1 + LIFT_LAG >= g)) same_source++;
    end
    if (same_source >= SOURCE_WRITES) return 1'b1;
    return held + quarters(uid) > CLASS_QUARTERS || (quarters(uid) > 1 && touched >= CLASS_QUARTERS / 4);
  endfunction

  // Whether an entry of port q may wait behind an entry of a port in chain. The entries of port
  // count from i, its head, on, and those of the other ports all count, since any of them may be
  // present. Same-edge handshakes on two ports count as later, to stay on the safe side.
  function automatic logic may_wait_on(int q, logic [3:0] chain, int port, int i);
    request_t entry;
    request_t ahead;
    foreach (aw_entries[q][m]) begin
      entry = request[aw_entries[q][m] % SLOTS];
      for (int k = 0; k < 4; k++) begin
        if (!chain[k]) continue;
        for (int j = k == port ? i : 0; j < aw_entries[k].size(); j++) begin
          ahead = request[aw_entries[k][j] % SLOTS];
          if (entry.src == ahead.src && entry.cos == ahead.cos && entry.taken >= ahead.taken) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Whether aw_entries[port][i], as the port's head, may hold up an AW of a class other than cos,
  // behind it or anywhere in a port whose head may wait on it, directly or through other heads.
  // The chain grows by every port with an entry that may wait behind one of its ports.
  function automatic logic may_hold_up(int port, int i, logic [1:0] cos);
    logic [3:0] chain;
    logic grown;
    for (int j = i + 1; j < aw_entries[port].size(); j++)
      if (request[aw_entries[port][j] % SLOTS].cos != cos) return 1'b1;
    chain = 4'b0001 << port;
    do begin
      grown = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (chain[q] || !may_wait_on(q, chain, port, i)) continue;
        foreach (aw_entries[q][m])
          if (request[aw_entries[q][m] % SLOTS].cos != cos) return 1'b1;
        chain[q] = 1'b1;
        grown = 1'b1;
      end
    end while (grown);
    return 1'b0;
  endfunction

  // A head lifts nothing while its port's list is full. Memory writes whose AW had surely left
  // by edge g - 2 and whose last beat has not been taken held a place in cycle g - 1.
  function automatic int surely_listed(int port, int g);
    int count;
    request_t r;
    count = 0;
    foreach (write_order[port][i]) begin
      r = request[write_order[port][i] % SLOTS];
      if (current(write_order[port][i]) && r.kind == MEMORY && r.left_edge != 0 && r.left_edge <= g - 2) count++;
    end
    return count;
  endfunction

  function automatic void find_liftable(int g);
    request_t r;
    for (int c = 0; c < 4; c++) begin
      for (int i = space_writes[c].size() - 1; i >= 0; i--)
        if (!may_hold_space(space_writes[c][i], g)) space_writes[c].delete(i);
      liftable[c] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      while (aw_entries[k].size() != 0) begin
        r = request[aw_entries[k][0] % SLOTS];
        if (r.uid == aw_entries[k][0] && (r.left_edge == 0 || r.left_edge + LIFT_LAG >= g)) break;
        void'(aw_entries[k].pop_front());
      end
      if (surely_listed(k, g) >= LIST_PLACES) continue;
      foreach (aw_entries[k][i]) begin
        r = request[aw_entries[k][i] % SLOTS];
        if (r.kind != MEMORY || liftable[r.cos]) continue;
        if (r.left_edge == 0 && !may_wait(aw_entries[k][i], g)) continue;
        if (may_hold_up(k, i, r.cos)) liftable[r.cos] = 1'b1;
      end
    end
  endfunction

  // Whether a write surely held its window slot in cycle g, with the same margins as a sure
  // candidate
  function automatic logic held_slot(int uid, int g);
    request_t r;
    r = request[uid % SLOTS];
    if (!r.enqueue_sure || g - r.settled < ENQUEUE_BOUND + 6) return 1'b0;
    if (r.write && g - r.last_beat_in < BEAT_SETTLE) return 1'b0;
    return pessimistic_rank(uid, g) <= 4;
  endfunction

  // 1 when a certainly outranks b in cycle g, -1 when b certainly outranks a, 0 when unknown,
  // on every field of the key but the lift
  function automatic int unlifted_order(int a, int b, int g);
    request_t ra;
    request_t rb;
    logic within_a;
    logic within_b;
    ra = request[a % SLOTS];
    rb = request[b % SLOTS];
    if (window_unsure) return 0;
    // either may be starved, and the model does not know when a command entered its slot
    if (g - ra.queued >= STARVE_AFTER || g - rb.queued >= STARVE_AFTER) return 0;
    within_a = usage[ra.cos] < weight[ra.cos];
    within_b = usage[rb.cos] < weight[rb.cos];
    if (within_a != within_b) return within_a ? 1 : -1;
    if (!urgency_known(ra.src, g) || !urgency_known(rb.src, g)) return 0;
    if (urgency[ra.src] != urgency[rb.src]) return urgency[ra.src] > urgency[rb.src] ? 1 : -1;
    if (ra.cos != rb.cos) return ra.cos < rb.cos ? 1 : -1;
    if (certainly_older(a, b)) return 1;
    if (certainly_older(b, a)) return -1;
    return 0;
  endfunction

  // The same on the whole key, with the classes that find_liftable found for cycle g. A write of
  // a class that may be lifted can rank above any read and any write of another class whatever
  // the later fields say, so an order against it stays open. Against a write of its own class
  // it stands when that write held its slot in cycle g - 1 and so was lifted as well. Starved
  // slots still rank above a lifted write, and unlifted_order already leaves those open.
  function automatic int key_order(int a, int b, int g);
    int order;
    request_t winner;
    request_t loser;
    order = unlifted_order(a, b, g);
    if (order == 0) return 0;
    winner = request[(order > 0 ? a : b) % SLOTS];
    loser = request[(order > 0 ? b : a) % SLOTS];
    if (!loser.write || !liftable[loser.cos]) return order;
    if (winner.write && winner.cos == loser.cos && held_slot(order > 0 ? a : b, g - 1)) return order;
    return 0;
  endfunction

  // Only the first entries in queue order can be among the four oldest, and the list keeps
  // grants of the last few cycles, so eight entries are searched.
  function automatic int find_sure_candidate(int g);
    foreach (class_list[c]) begin
      foreach (class_list[c][i]) begin
        if (i >= 8) break;
        if (sure_candidate(class_list[c][i], g)) return class_list[c][i];
      end
    end
    return 0;
  endfunction

  function automatic void check_arbitration(int granted_uid, int g);
    request_t r;
    int older;
    int order;
    r = request[granted_uid % SLOTS];
    older = 0;
    foreach (class_list[r.cos][i]) begin
      if (class_list[r.cos][i] != granted_uid && current(class_list[r.cos][i]) && !request[class_list[r.cos][i] % SLOTS].granted &&
          certainly_older(class_list[r.cos][i], granted_uid))
        older++;
    end
    if (older >= 4)
      fail($sformatf("grant in cycle %0d of a command behind %0d older commands of its class: %s", g, older, describe(granted_uid)));
    find_liftable(g);
    foreach (class_list[c]) begin
      foreach (class_list[c][i]) begin
        if (i >= 8) break;
        if (class_list[c][i] == granted_uid || !sure_candidate(class_list[c][i], g)) continue;
        order_checks++;
        order = key_order(class_list[c][i], granted_uid, g);
        if (order != 0) sure_orders++;
        else if (unlifted_order(class_list[c][i], granted_uid, g) != 0) lift_open++;
        if (order > 0)
          fail($sformatf("grant in cycle %0d went to %s (urgency %0d, usage %0d of %0d) over %s (urgency %0d, usage %0d of %0d)",
                         g, describe(granted_uid), urgency[r.src], usage[r.cos], weight[r.cos],
                         describe(class_list[c][i]), urgency[request[class_list[c][i] % SLOTS].src],
                         usage[c], weight[c]));
      end
    end
  endfunction

  function automatic void purge_class_lists(int g);
    int slot;
    for (int c = 0; c < 4; c++) begin
      for (int i = class_list[c].size() - 1; i >= 0; i--) begin
        slot = class_list[c][i] % SLOTS;
        if (!current(class_list[c][i]) || (request[slot].granted && request[slot].grant_cycle < g - REFILL_LAG - 1))
          class_list[c].delete(i);
      end
    end
  endfunction

  // Grant of cycle g, seen in the flit of cycle g + 1
  function automatic void check_grant(pins_t p, int g);
    logic write;
    logic [3:0] src;
    logic [1:0] cos;
    logic [7:0] tag;
    int qi;
    int uid;
    int pick;
    int reference;
    request_t r;
    int lag_tags;
    int lag_credits;

    advance_window(g);
    if (beats_waiting() > BEAT_LIMIT) beat_pauses++;
    if (writes_waiting() > WRITE_LIMIT) write_pauses++;
    if (!(p.flit_valid && p.d2d_ready && p.flit[0])) begin
      idle_cycles++;
      lag_tags = tags_out + freed_at[g & 3] + freed_at[(g - 1) & 3];
      lag_credits = credits - credit_in[g & 3] - credit_in[(g - 1) & 3];
      if (drained && drained_edge <= g - 3 && g >= run_start + 2 && lag_tags < TAG_COUNT && lag_credits >= 1) begin
        uid = find_sure_candidate(g);
        idle_checks++;
        if (uid != 0)
          fail($sformatf("no grant in cycle %0d although %s was a candidate (tags out %0d, credits %0d, beats waiting %0d, writes waiting %0d)",
                         g, describe(uid), lag_tags, lag_credits, beats_waiting(), writes_waiting()));
      end
      return;
    end

    write = p.flit[1];
    tag = p.flit[9:2];
    src = p.flit[21:18];
    cos = p.flit[23:22];
    qi = queue_index(write, src, cos);
    pick = -1;
    if (source_queue[qi].size() != 0) begin
      reference = request[source_queue[qi][0] % SLOTS].taken;
      foreach (source_queue[qi][i]) begin
        r = request[source_queue[qi][i] % SLOTS];
        if (r.taken != reference) break;
        if (r.port == p.flit[11:10] && r.id == p.flit[17:12] && r.addr == p.flit[63:24] && r.len == p.flit[71:64] &&
            r.size == p.flit[74:72] && r.burst == p.flit[76:75]) begin
          pick = i;
          break;
        end
      end
    end
    if (pick < 0 && write) begin
      foreach (write_order[p.flit[11:10]][i]) begin
        r = request[write_order[p.flit[11:10]][i] % SLOTS];
        if (current(write_order[p.flit[11:10]][i]) && r.kind == MEMORY && r.id == p.flit[17:12] && r.addr == p.flit[63:24] &&
            r.len == p.flit[71:64]) begin
          fail($sformatf("write granted in cycle %0d with %0d of its %0d beats taken: %s", g, r.beats_in, int'(r.len) + 1,
                         describe(write_order[p.flit[11:10]][i])));
          return;
        end
      end
    end
    if (pick < 0) begin
      if (source_queue[qi].size() == 0)
        fail($sformatf("flit command %s port %0d id %0d src %0d cos %0d addr %h len %0d size %0d burst %0d tag %0d matches no request",
                       write ? "write" : "read", p.flit[11:10], p.flit[17:12], src, cos, p.flit[63:24], p.flit[71:64],
                       p.flit[74:72], p.flit[76:75], tag));
      else
        fail($sformatf("flit command %s port %0d id %0d src %0d cos %0d addr %h len %0d size %0d burst %0d tag %0d, expected next %s",
                       write ? "write" : "read", p.flit[11:10], p.flit[17:12], src, cos, p.flit[63:24], p.flit[71:64],
                       p.flit[74:72], p.flit[76:75], tag, describe(source_queue[qi][0])));
      return;
    end
    uid = source_queue[qi][pick];
    r = request[uid % SLOTS];

    if (g < run_start) fail($sformatf("grant in cycle %0d while the bridge was in reset", g));
    if (!drained || drained_edge >= g + 1) fail($sformatf("flit with a command before cpl_drained was seen: %s", describe(uid)));
    foreach (open_memory[int'(r.port) * 2 + int'(r.write)][i])
      if (request[open_memory[int'(r.port) * 2 + int'(r.write)][i] % SLOTS].seq < r.barrier) begin
        fail($sformatf("%s overtook a request that the bridge answers itself, ahead of it on its channel", describe(uid)));
        break;
      end
    if (r.barrier > answered_seq[int'(r.port) * 2 + int'(r.write)])
      fail($sformatf("%s reached the link before the sideband answer ahead of it on its channel was taken", describe(uid)));
    if (int'(tag) >= TAG_COUNT) fail($sformatf("tag %0d out of range for %s", tag, describe(uid)));
    else if (tag_owner[tag] != 0) fail($sformatf("tag %0d granted in cycle %0d while still outstanding for %s", tag, g,
                                                   describe(tag_owner[tag])));
    else if (tag_freed[tag] >= g) fail($sformatf("tag %0d granted in cycle %0d, completed at edge %0d", tag, g, tag_freed[tag]));
    if (bucket[write][src] < 0)
      fail($sformatf("grant in cycle %0d with the %s bucket of source %0d at %0d: %s", g, write ? "write" : "read", src,
                     bucket[write][src], describe(uid)));
    if (write) begin
      if (int'(r.len) < 2) take_space(uid, $sformatf("%s granted in cycle %0d", describe(uid), g), g);
      if (!r.moved)
        while (aw_waiting[r.port].size() != 0 && !request[uid % SLOTS].moved) aw_move(int'(r.port), g);
      if (r.beats_in != int'(r.len) + 1) fail($sformatf("write granted in cycle %0d before all its beats were taken: %s", g, describe(uid)));
      if (beats_waiting() > BEAT_LIMIT) fail($sformatf("write granted in cycle %0d with %0d granted beats waiting: %s", g, beats_waiting(), describe(uid)));
      if (writes_waiting() > WRITE_LIMIT)
        fail($sformatf("write granted in cycle %0d with %0d granted writes waiting: %s", g, writes_waiting(), describe(uid)));
    end
    check_arbitration(uid, g);

    source_queue[qi].delete(pick);
    request[uid % SLOTS].granted = 1'b1;
    request[uid % SLOTS].grant_cycle = g;
    request[uid % SLOTS].flit_edge = g + 1;
    request[uid % SLOTS].tag = tag;
    if (int'(tag) < TAG_COUNT) tag_owner[tag] = uid;
    tags_out++;
    class_pending[cos]--;
    usage[cos] += int'(r.len) + 1;
    if (int'(r.len) + 1 > window_burst[cos]) window_burst[cos] = int'(r.len) + 1;
    if (g - r.queued >= STARVE_AFTER) window_starved[cos] += int'(r.len) + 1;
    grant_count[write][src]++;
    grant_beats[write][src] += int'(r.len) + 1;
    if (int'(r.len) + 1 > burst_high[write][src]) burst_high[write][src] = int'(r.len) + 1;
    grant_cycles++;
    last_grant_cycle = g;
    if (write) begin
      beat_order.push_back(uid);
      granted_beats_total += int'(r.len) + 1;
      granted_writes_total++;
    end
  endfunction

  // Bucket update at edge g
  function automatic void update_buckets(pins_t p, int g);
    int charge;
    int cap;
    int next;
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < 16; s++) begin
        charge = 0;
        if (p.flit_valid && p.d2d_ready && p.flit[0] && int'(p.flit[1]) == d && int'(p.flit[21:18]) == s)
          charge = (int'(p.flit[71:64]) + 1) * 256;
        cap = depth[d][s] * 256;
        next = bucket[d][s] + (rate[d][s] == 0 ? 1 : rate[d][s]);
        if (next > cap) next = cap;
        bucket[d][s] = next - charge;
        if (bucket[d][s] < bucket_low[d][s]) bucket_low[d][s] = bucket[d][s];
      end
    end
  endfunction

  // Beat half of the flit at edge e
  function automatic void check_beat(pins_t p, int e);
    int uid;
    int index;
    int slot;
    if (p.flit[111:96] != byte_parity(p.flit[239:112]))
      fail($sformatf("flit parity %h, expected %h for data %h", p.flit[111:96], byte_parity(p.flit[239:112]), p.flit[239:112]));
    if (!p.flit[77]) return;
    beat_flits++;
    if (beat_order.size() == 0) begin
      fail($sformatf("write beat with beat_tag %0d but no granted write has beats left", p.flit[247:240]));
      return;
    end
    uid = beat_order[0];
    slot = uid % SLOTS;
    index = request[slot].beats_out;
    if (p.flit[247:240] != request[slot].tag)
      fail($sformatf("beat %0d with beat_tag %0d, expected tag %0d of %s", index, p.flit[247:240], request[slot].tag, describe(uid)));
    if (index >= request[slot].beats_in)
      fail($sformatf("beat %0d left before the bridge took it: %s", index, describe(uid)));
    else if (p.flit[239:112] != beat_data[slot][index] || p.flit[95:80] != beat_strb[slot][index] ||
             p.flit[78] != beat_last[slot][index])
      fail($sformatf("beat %0d of %s: data %h strb %h last %0d, expected %h %h %0d", index, describe(uid), p.flit[239:112],
                     p.flit[95:80], p.flit[78], beat_data[slot][index], beat_strb[slot][index], beat_last[slot][index]));
    request[slot].beats_out++;
    left_beats_total++;
    if (request[slot].beats_out == int'(request[slot].len) + 1) begin
      void'(beat_order.pop_front());
      request[slot].beats_done = 1'b1;
      request[slot].last_beat_out = e;
      left_writes_total++;
      release_space(uid);
      if (request[slot].completed) kill(uid);
    end
  endfunction

  function automatic void check_flit(pins_t p, int e);
    if (!p.d2d_ready) begin
      if (p.flit_valid) fail("d2d_flit_valid high while d2d_ready is low");
      credits = 0;
      credit_in[e & 3] = 0;
      return;
    end
    if (p.flit_valid) begin
      flit_count++;
      if (credits < 1) fail("flit sent at a credit count of 0");
      if (p.flit[79] || p.flit[255:248] != 8'd0) fail($sformatf("reserved flit bits set: %h", p.flit));
      if (p.flit[0]) command_flits++;
      if (!drained) fail("flit sent before cpl_drained was seen");
      check_beat(p, e);
    end
    credits = credits + int'(p.credit) - int'(p.flit_valid);
    credit_in[e & 3] = int'(p.credit);
  endfunction

  function automatic void check_completion(pins_t p, int e);
    int uid;
    int slot;
    freed_at[e & 3] = 0;
    if (!p.cpl_valid) return;
    if (!drained) begin
      stale_drops++;
      return;
    end
    if (int'(p.cpl_tag) >= TAG_COUNT || tag_owner[p.cpl_tag] == 0) begin
      unknown_drops++;
      return;
    end
    uid = tag_owner[p.cpl_tag];
    slot = uid % SLOTS;
    tag_owner[p.cpl_tag] = 0;
    tag_freed[p.cpl_tag] = e;
    tags_out--;
    freed_at[e & 3] = 1;
    request[slot].completed = 1'b1;
    request[slot].cpl_edge = e;
    foreach (open_memory[request[slot].port * 2 + request[slot].write][i])
      if (open_memory[request[slot].port * 2 + request[slot].write][i] == uid) begin
        open_memory[request[slot].port * 2 + request[slot].write].delete(i);
        break;
      end
    account_latency(uid, e);
    if (request[slot].write && !request[slot].beats_done)
      fail($sformatf("testbench completed a write before its last beat left: %s", describe(uid)));
    else kill(uid);
  endfunction

  function automatic void write_register(int uid, int e);
    logic [7:0] index;
    logic [31:0] value;
    index = request[uid % SLOTS].addr[11:4];
    value = beat_data[uid % SLOTS][0][31:0];
    if (index < 8'h10) begin
      rate[0][index[3:0]] = int'(value[9:0]);
      depth[0][index[3:0]] = int'(value[23:16]);
    end else if (index < 8'h20) begin
      rate[1][index[3:0]] = int'(value[9:0]);
      depth[1][index[3:0]] = int'(value[23:16]);
    end else if (index < 8'h24) begin
      weight_next[index[1:0]] = int'(value[15:0]);
      weight_pending[index[1:0]] = 1'b1;
      weight_written[index[1:0]] = e;
    end else if (index == 8'h24) begin
      window_next = int'(value[15:0]);
      window_pending = 1'b1;
      window_written = e;
    end else if (index == 8'h25) begin
      step_reg = int'(value[15:0]);
      for (int s = 0; s < 16; s++) replay_urgency(4'(s), e);
    end else begin
      target[index[3:0]] = int'(value[15:0]);
      replay_urgency(index[3:0], e);
    end
  endfunction

  function automatic void check_sideband(pins_t p, int e);
    int channel;
    int uid;
    int slot;
    logic [18:0] word;
    word = {p.sb_port, p.sb_id, p.sb_write, p.sb_len, p.sb_resp};
    if (sb_held) begin
      if (!p.sb_valid) fail("sb_valid fell before sb_ready took the response");
      else if (word != sb_word) fail($sformatf("sideband word changed while stalled: %h, then %h", sb_word, word));
    end
    if (!p.sb_valid) begin
      sb_held = 1'b0;
      return;
    end
    if (!drained) fail($sformatf("sb_valid high after the reset before cpl_drained was seen: port %0d id %0d write %0d len %0d resp %0d",
                                 p.sb_port, p.sb_id, p.sb_write, p.sb_len, p.sb_resp));
    channel = int'(p.sb_port) * 2 + int'(p.sb_write);
    if (!sb_held) begin
      if (answer_queue[channel].size() == 0) begin
        fail($sformatf("sideband response port %0d id %0d write %0d len %0d resp %0d with no request of its own to answer",
                       p.sb_port, p.sb_id, p.sb_write, p.sb_len, p.sb_resp));
      end else begin
        uid = answer_queue[channel][0];
        slot = uid % SLOTS;
        if (p.sb_id != request[slot].id || p.sb_len != request[slot].len ||
            p.sb_resp != (request[slot].kind == REGISTER ? 2'd0 : 2'd2))
          fail($sformatf("sideband id %0d len %0d resp %0d, expected id %0d len %0d resp %0d for %s", p.sb_id, p.sb_len, p.sb_resp,
                         request[slot].id, request[slot].len, request[slot].kind == REGISTER ? 0 : 2, describe(uid)));
        foreach (open_memory[channel][i])
          if (request[open_memory[channel][i] % SLOTS].seq < request[slot].seq) begin
            fail($sformatf("sideband answer to %s offered before the earlier %s completed", describe(uid),
                           describe(open_memory[channel][i])));
            break;
          end
        if (request[slot].write && (request[slot].beats_in != int'(request[slot].len) + 1 || request[slot].last_beat_in >= e))
          fail($sformatf("sideband answer to %s offered before all its beats were taken", describe(uid)));
        request[slot].offered = 1'b1;
        request[slot].offer_edge = e;
        if (request[slot].kind == REGISTER) write_register(uid, e);
      end
    end
    if (p.sb_ready) begin
      sb_held = 1'b0;
      if (answer_queue[channel].size() != 0) begin
        uid = answer_queue[channel].pop_front();
        request[uid % SLOTS].answered = 1'b1;
        answered_seq[channel] = request[uid % SLOTS].seq;
        if (request[uid % SLOTS].write) mark_left(int'(request[uid % SLOTS].port), uid, e);
        if (!request[uid % SLOTS].write || request[uid % SLOTS].beats_in == int'(request[uid % SLOTS].len) + 1) kill(uid);
      end
    end else begin
      sb_held = 1'b1;
      sb_word = word;
    end
  endfunction

  function automatic void take_request(int port, logic write, address_channel_t a, int e);
    int uid;
    int slot;
    int channel;
    kind_t kind;
    uid = next_uid++;
    slot = uid % SLOTS;
    if (request[slot].live) fail("reference model ran out of request records");
    kind = classify(port[1:0], write, a.addr, a.len, a.size, a.burst);
    channel = port * 2 + int'(write);
    request[slot] = '0;
    request[slot].live = 1'b1;
    request[slot].uid = uid;
    request[slot].kind = kind;
    request[slot].port = port[1:0];
    request[slot].write = write;
    request[slot].id = a.id;
    request[slot].addr = a.addr;
    request[slot].len = a.len;
    request[slot].size = a.size;
    request[slot].burst = a.burst;
    request[slot].src = a.src;
    request[slot].cos = a.cos;
    request[slot].taken = e;
    request[slot].queued = e;
    request[slot].seq = ++channel_seq[channel];
    request[slot].ahead = last_on_channel[channel];
    request[slot].barrier = last_answered_seq[channel];
    request[slot].enqueue_sure = answer_queue[channel].size() == 0;
    live_count++;
    last_on_channel[channel] = uid;
    if (kind == MEMORY) begin
      if (!write) enqueue(uid, e);
      else begin
        source_queue[queue_index(write, a.src, a.cos)].push_back(uid);
        aw_waiting[port].push_back(uid);
        space_writes[a.cos].push_back(uid);
      end
      open_memory[channel].push_back(uid);
      class_pending[a.cos]++;
    end else begin
      answer_queue[channel].push_back(uid);
      last_answered_seq[channel] = request[slot].seq;
    end
    if (write) begin
      write_order[port].push_back(uid);
      aw_entries[port].push_back(uid);
    end
  endfunction

  // A read joins its class queue from its handshake, a write from its last beat. Both keep the
  // order of their source from the handshake on, so a write took its place there at its AW.
  // A write also waits for every earlier write of its source and class to be queued, which on
  // another port can take as long as that write's beats do. Its enqueue bound therefore counts
  // from the latest of their last beats (settled), and it is unsure when one of them is. An
  // earlier write leaves the source queue at its grant, so settled only ever grows and passes on
  // to the writes behind.
  function automatic void enqueue(int uid, int e);
    int slot;
    int qi;
    int other;
    int latest;
    logic sure;
    slot = uid % SLOTS;
    request[slot].queued = e;
    request[slot].settled = e;
    if (request[slot].write) begin
      qi = queue_index(1'b1, request[slot].src, request[slot].cos);
      latest = 0;
      sure = 1'b1;
      foreach (source_queue[qi][i]) begin
        other = source_queue[qi][i] % SLOTS;
        if (request[other].beats_in != int'(request[other].len) + 1) break;
        if (request[other].settled > latest) latest = request[other].settled;
        request[other].settled = latest;
        if (!sure) request[other].enqueue_sure = 1'b0;
        sure = sure && request[other].enqueue_sure;
      end
    end
    if (!request[slot].write) source_queue[queue_index(1'b0, request[slot].src, request[slot].cos)].push_back(uid);
    class_list[request[slot].cos].push_back(uid);
    young.push_back(uid);
  endfunction

  // Buffer space. A memory write holds one quarter of its class for every four beats or part of
  // four, until its last beat has left. We count it from its third beat on, because we allow up
  // to two beats to wait in front of the buffer. A write of one or two beats has no third beat,
  // so it is counted from its grant, by which its beats are surely in the buffer. The space
  // counted may never exceed 16 quarters of a class.
  function automatic int quarters(int uid);
    return int'(request[uid % SLOTS].len) / 4 + 1;
  endfunction

  // A write is ungranted up to the end of the cycle after its grant
  function automatic logic ungranted_at(int uid, int t);
    return !request[uid % SLOTS].granted || request[uid % SLOTS].grant_cycle + 1 >= t;
  endfunction

  // A source may hold space for two ungranted writes of a class. We check it in the cycle from
  // which we know that the new write holds space (its third beat or its grant), against the
  // writes of its source already known. Three writes that were ungranted at the same time all
  // were in the cycle from which the last of them is known, so that cycle is enough.
  function automatic void take_space(int uid, string moment, int from);
    int slot;
    int other;
    int cos;
    int class_held;
    int source_writes;
    slot = uid % SLOTS;
    cos = int'(request[slot].cos);
    class_held = 0;
    source_writes = 0;
    foreach (space_holders[cos][i]) begin
      other = space_holders[cos][i] % SLOTS;
      class_held += quarters(space_holders[cos][i]);
      if (request[other].src == request[slot].src && ungranted_at(space_holders[cos][i], from)) source_writes++;
    end
    if (class_held + quarters(uid) > CLASS_QUARTERS)
      fail($sformatf("%s while its class already holds %0d of its %0d quarters and the write needs %0d", moment, class_held,
                     CLASS_QUARTERS, quarters(uid)));
    else if (source_writes >= SOURCE_WRITES)
      fail($sformatf("%s while its source already holds space for %0d ungranted writes of its class, %0d at most", moment,
                     source_writes, SOURCE_WRITES));
    space_holders[cos].push_back(uid);
  endfunction

  function automatic void release_space(int uid);
    int cos;
    cos = int'(request[uid % SLOTS].cos);
    foreach (space_holders[cos][i])
      if (space_holders[cos][i] == uid) begin
        space_holders[cos].delete(i);
        break;
      end
  endfunction

  function automatic void take_beat(int port, write_channel_t w, int e);
    int uid;
    int slot;
    while (write_order[port].size() != 0 && !current(write_order[port][0])) void'(write_order[port].pop_front());
    if (write_order[port].size() == 0) begin
      fail($sformatf("W beat taken on port %0d with no write expecting beats", port));
      return;
    end
    uid = write_order[port][0];
    slot = uid % SLOTS;
    beat_data[slot][request[slot].beats_in] = w.data;
    beat_strb[slot][request[slot].beats_in] = w.strb;
    beat_last[slot][request[slot].beats_in] = w.last;
    if (request[slot].kind == MEMORY && request[slot].beats_in == 2) take_space(uid, $sformatf("third beat of %s taken", describe(uid)), e);
    request[slot].beats_in++;
    request[slot].last_beat_in = e;
    if (request[slot].kind == MEMORY && !request[slot].moved) begin
      aw_waiting_beats[port]++;
      while (aw_waiting_beats[port] >= 3 && aw_waiting[port].size() != 0) aw_move(port, e);
    end
    if (request[slot].beats_in == int'(request[slot].len) + 1) begin
      void'(write_order[port].pop_front());
      if (request[slot].kind == MEMORY) begin
        // With all its beats in the buffer the write leaves its port's list for the class queue.
        // A write of one or two beats may still have them all in front of the buffer while its AW
        // waits for its space, so we do not know when it is queued.
        request[slot].enqueue_sure = request[slot].len >= 8'd2;
        enqueue(uid, e);
      end
      if (request[slot].kind != MEMORY && request[slot].answered) kill(uid);
    end
  endfunction

  function automatic void check_handshakes(pins_t p, int e);
    for (int k = 0; k < 4; k++) begin
      if (p.w[k].ready) begin
        while (write_order[k].size() != 0 && !current(write_order[k][0])) void'(write_order[k].pop_front());
        if (write_order[k].size() == 0) fail($sformatf("wready high on port %0d with no write expecting beats", k));
      end
      if (p.w[k].valid && p.w[k].ready) take_beat(k, p.w[k], e);
    end
    for (int k = 0; k < 4; k++) begin
      if (p.ar[k].valid && p.ar[k].ready) take_request(k, 1'b0, p.ar[k], e);
      if (p.aw[k].valid && p.aw[k].ready) take_request(k, 1'b1, p.aw[k], e);
    end
  endfunction

  // Whether each young command is sure to reach its class queue within the enqueue bound
  function automatic void follow_young(int e);
    int uid;
    int slot;
    int ahead;
    for (int i = 0; i < young.size(); i++) begin
      uid = young[i];
      slot = uid % SLOTS;
      if (!current(uid) || e > request[slot].queued + ENQUEUE_BOUND) begin
        young.delete(i);
        i--;
        continue;
      end
      if (class_pending[request[slot].cos] >= QUEUE_PRESSURE) request[slot].enqueue_sure = 1'b0;
      ahead = request[slot].ahead;
      if (ahead != 0 && current(ahead) && request[ahead % SLOTS].kind == MEMORY && !request[ahead % SLOTS].enqueue_sure)
        request[slot].enqueue_sure = 1'b0;
    end
  endfunction

  function automatic void check_reset_outputs(pins_t p);
    logic any;
    any = p.flit_valid || p.d2d_ready || p.sb_valid;
    for (int k = 0; k < 4; k++) any = any || p.ar[k].ready || p.aw[k].ready || p.w[k].ready;
    if (any) fail("a ready or valid output is high while the bridge is held in reset");
  endfunction

  // One rising edge
  function automatic void step(pins_t p);
    logic run_now;
    int e;
    cycle++;
    e = cycle;
    run_now = reset_history[2];
    reset_history = {reset_history[1:0], p.rst_n};
    if (!run_now && !armed) begin
      armed = 1'b1;
      in_reset = 1'b0;
    end
    if (!armed) return;

    if (!run_now) begin
      check_reset_outputs(p);
      if (!in_reset) begin
        discard_all();
        in_reset = 1'b1;
        resets_seen++;
      end
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      run_start = e;
      window_start = e;
      window_length = window_reg + 1;
      window_count = 0;
    end

    if (p.d2d_ready && !ready_seen) begin
      ready_seen = 1'b1;
      for (int k = 0; k < 4; k++)
        if (!p.ar[k].ready || !p.aw[k].ready) fail($sformatf("port %0d not ready in the first cycle of d2d_ready", k));
    end else if (!p.d2d_ready && ready_seen) fail("d2d_ready fell while the bridge runs");

    purge_class_lists(e - 1);
    if (e - 1 >= run_start) begin
      check_grant(p, e - 1);
      update_buckets(p, e - 1);
    end else if (p.flit_valid && p.flit[0]) fail("flit with a command in the first cycle after reset");
    check_flit(p, e);
    check_completion(p, e);
    check_sideband(p, e);
    check_handshakes(p, e);
    if (p.cpl_drained && !drained) begin
      drained = 1'b1;
      drained_edge = e;
    end
    follow_young(e);
  endfunction

  function automatic void init();
    cycle = 0;
    armed = 1'b0;
    in_reset = 1'b0;
    reset_history = 3'b111;
    run_start = 0;
    errors = 0;
    messages = 0;
    resets_seen = 0;
    next_uid = 1;
    window_count = 0;
    grant_cycles = 0;
    idle_cycles = 0;
    flit_count = 0;
    command_flits = 0;
    beat_flits = 0;
    stale_drops = 0;
    unknown_drops = 0;
    order_checks = 0;
    sure_orders = 0;
    lift_open = 0;
    idle_checks = 0;
    beat_pauses = 0;
    write_pauses = 0;
    drained_edge = 0;
    sb_word = '0;
    for (int i = 0; i < SLOTS; i++) request[i] = '0;
    for (int i = 0; i < 8; i++) begin
      channel_seq[i] = 0;
      answered_seq[i] = 0;
    end
    for (int s = 0; s < 16; s++) begin
      urgency_rises[s] = 0;
      urgency_falls[s] = 0;
      for (int d = 0; d < 2; d++) begin
        grant_count[d][s] = 0;
        grant_beats[d][s] = 0;
        bucket_low[d][s] = 0;
        burst_high[d][s] = 0;
      end
    end
    discard_all();
  endfunction

  // Queries for the testbench
  function automatic logic idle();
    return live_count == 0;
  endfunction

  // Requests taken and neither answered on the sideband nor completed
  function automatic int open_requests();
    int count;
    count = 0;
    for (int i = 0; i < SLOTS; i++) if (request[i].live && !request[i].completed && !request[i].answered) count++;
    return count;
  endfunction

  function automatic logic bridge_in_reset();
    return in_reset;
  endfunction

  function automatic int window_usage(int index, int c);
    return log_usage[index % WINDOW_LOG][c];
  endfunction

  function automatic int window_weight(int index, int c);
    return log_weight[index % WINDOW_LOG][c];
  endfunction

  function automatic int window_burst_of(int index, int c);
    return log_burst[index % WINDOW_LOG][c];
  endfunction

  function automatic int window_starved_of(int index, int c);
    return log_starved[index % WINDOW_LOG][c];
  endfunction

  function automatic logic window_was_unsure(int index);
    return log_unsure[index % WINDOW_LOG];
  endfunction

  function automatic int window_start_of(int index);
    return log_start[index % WINDOW_LOG];
  endfunction

  function automatic int window_length_of(int index);
    return log_length[index % WINDOW_LOG];
  endfunction

  function automatic void clear_bucket_lows();
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 16; s++) begin
        bucket_low[d][s] = bucket[d][s];
        burst_high[d][s] = 0;
      end
  endfunction

  function automatic void report();
    $display("qrb_ref: %0d cycles, %0d flits, %0d with a command, %0d with a beat, %0d stale and %0d unknown completions dropped",
             cycle, flit_count, command_flits, beat_flits, stale_drops, unknown_drops);
    $display("qrb_ref: %0d grants compared against sure candidates, %0d idle cycles searched for one, %0d errors", order_checks,
             idle_checks, errors);
    $display("qrb_ref: %0d of those compares with a sure order, %0d left open because a write may have been lifted", sure_orders,
             lift_open);
    $display("qrb_ref: %0d cycles with more than %0d granted beats waiting, %0d with more than %0d granted writes", beat_pauses,
             BEAT_LIMIT, write_pauses, WRITE_LIMIT);
  endfunction

endpackage
