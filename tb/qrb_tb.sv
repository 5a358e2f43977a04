// Self-checking top-level testbench of qrb, one run per +test=NAME
module qrb_tb;

  import qrb_pkg::NUM_TAGS;

  localparam int TAG_COUNT = NUM_TAGS + 3;
  localparam real REQUIRED_GHZ = 0.85;

  typedef struct packed {
    logic [5:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  src;
    logic [1:0]  cos;
  } command_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } beat_t;

  typedef struct packed {
    int          edge_number;
    logic [1:0]  port;
    logic [5:0]  id;
    logic        write;
    logic [7:0]  len;
    logic [1:0]  resp;
  } answer_t;

  typedef struct packed {
    int          edge_number;
    logic [7:0]  tag;
    logic [1:0]  port;
    logic        write;
    logic [5:0]  id;
    logic [3:0]  src;
  } completion_t;

  typedef struct packed {
    int           edge_number;
    logic         command;
    logic         write;
    logic [7:0]   tag;
    logic [1:0]   port;
    logic [5:0]   id;
    logic [3:0]   src;
    logic [1:0]   cos;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic         beat;
    logic [7:0]   beat_tag;
    logic [127:0] data;
  } flit_record_t;

  typedef struct packed {
    int          edge_number;
    logic [1:0]  port;
    logic [1:0]  cos;
  } handshake_t;

  typedef logic [127:0] data_list_t [$];

  // Clock and reset
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Pins
  logic [3:0]         ar_valid = '0;
  logic [3:0]         ar_ready;
  logic [3:0][5:0]    ar_id = '0;
  logic [3:0][39:0]   ar_addr = '0;
  logic [3:0][7:0]    ar_len = '0;
  logic [3:0][2:0]    ar_size = '0;
  logic [3:0][1:0]    ar_burst = '0;
  logic [3:0][3:0]    ar_src = '0;
  logic [3:0][1:0]    ar_cos = '0;
  logic [3:0]         aw_valid = '0;
  logic [3:0]         aw_ready;
  logic [3:0][5:0]    aw_id = '0;
  logic [3:0][39:0]   aw_addr = '0;
  logic [3:0][7:0]    aw_len = '0;
  logic [3:0][2:0]    aw_size = '0;
  logic [3:0][1:0]    aw_burst = '0;
  logic [3:0][3:0]    aw_src = '0;
  logic [3:0][1:0]    aw_cos = '0;
  logic [3:0]         w_valid = '0;
  logic [3:0]         w_ready;
  logic [3:0][127:0]  w_data = '0;
  logic [3:0][15:0]   w_strb = '0;
  logic [3:0]         w_last = '0;
  logic               d2d_flit_valid;
  logic [255:0]       d2d_flit;
  logic               d2d_ready;
  logic               d2d_credit = 1'b0;
  logic               cpl_valid = 1'b0;
  logic [7:0]         cpl_tag = '0;
  logic               cpl_drained = 1'b0;
  logic               sb_valid;
  logic [1:0]         sb_port;
  logic [5:0]         sb_id;
  logic               sb_write;
  logic [7:0]         sb_len;
  logic [1:0]         sb_resp;
  logic               sb_ready = 1'b0;
  logic [287:0]       ring_in = '0;
  logic [287:0]       ring_out;
  logic               scan_en = 1'b0;
  logic [15:0]        scan_in = '0;
  logic [15:0]        scan_out;

  qrb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi0_arvalid  (ar_valid[0]),
    .axi0_arready  (ar_ready[0]),
    .axi0_arid      (ar_id[0]),
    .axi0_araddr    (ar_addr[0]),
    .axi0_arlen     (ar_len[0]),
    .axi0_arsize    (ar_size[0]),
    .axi0_arburst   (ar_burst[0]),
    .axi0_arsrc     (ar_src[0]),
    .axi0_arcos     (ar_cos[0]),
    .axi0_awvalid  (aw_valid[0]),
    .axi0_awready  (aw_ready[0]),
    .axi0_awid      (aw_id[0]),
    .axi0_awaddr    (aw_addr[0]),
    .axi0_awlen     (aw_len[0]),
    .axi0_awsize    (aw_size[0]),
    .axi0_awburst   (aw_burst[0]),
    .axi0_awsrc     (aw_src[0]),
    .axi0_awcos     (aw_cos[0]),
    .axi0_wvalid    (w_valid[0]),
    .axi0_wready    (w_ready[0]),
    .axi0_wdata     (w_data[0]),
    .axi0_wstrb     (w_strb[0]),
    .axi0_wlast     (w_last[0]),
    .axi1_arvalid  (ar_valid[1]),
    .axi1_arready  (ar_ready[1]),
    .axi1_arid      (ar_id[1]),
    .axi1_araddr    (ar_addr[1]),
    .axi1_arlen     (ar_len[1]),
    .axi1_arsize    (ar_size[1]),
    .axi1_arburst   (ar_burst[1]),
    .axi1_arsrc     (ar_src[1]),
    .axi1_arcos     (ar_cos[1]),
    .axi1_awvalid  (aw_valid[1]),
    .axi1_awready  (aw_ready[1]),
    .axi1_awid      (aw_id[1]),
    .axi1_awaddr    (aw_addr[1]),
    .axi1_awlen     (aw_len[1]),
    .axi1_awsize    (aw_size[1]),
    .axi1_awburst   (aw_burst[1]),
    .axi1_awsrc     (aw_src[1]),
    .axi1_awcos     (aw_cos[1]),
    .axi1_wvalid    (w_valid[1]),
    .axi1_wready    (w_ready[1]),
    .axi1_wdata     (w_data[1]),
    .axi1_wstrb     (w_strb[1]),
    .axi1_wlast     (w_last[1]),
    .axi2_arvalid  (ar_valid[2]),
    .axi2_arready  (ar_ready[2]),
    .axi2_arid      (ar_id[2]),
    .axi2_araddr    (ar_addr[2]),
    .axi2_arlen     (ar_len[2]),
    .axi2_arsize    (ar_size[2]),
    .axi2_arburst   (ar_burst[2]),
    .axi2_arsrc     (ar_src[2]),
    .axi2_arcos     (ar_cos[2]),
    .axi2_awvalid  (aw_valid[2]),
    .axi2_awready  (aw_ready[2]),
    .axi2_awid      (aw_id[2]),
    .axi2_awaddr    (aw_addr[2]),
    .axi2_awlen     (aw_len[2]),
    .axi2_awsize    (aw_size[2]),
    .axi2_awburst   (aw_burst[2]),
    .axi2_awsrc     (aw_src[2]),
    .axi2_awcos     (aw_cos[2]),
    .axi2_wvalid    (w_valid[2]),
    .axi2_wready    (w_ready[2]),
    .axi2_wdata     (w_data[2]),
    .axi2_wstrb     (w_strb[2]),
    .axi2_wlast     (w_last[2]),
    .axi3_arvalid  (ar_valid[3]),
    .axi3_arready  (ar_ready[3]),
    .axi3_arid      (ar_id[3]),
    .axi3_araddr    (ar_addr[3]),
    .axi3_arlen     (ar_len[3]),
    .axi3_arsize    (ar_size[3]),
    .axi3_arburst   (ar_burst[3]),
    .axi3_arsrc     (ar_src[3]),
    .axi3_arcos     (ar_cos[3]),
    .axi3_awvalid  (aw_valid[3]),
    .axi3_awready  (aw_ready[3]),
    .axi3_awid      (aw_id[3]),
    .axi3_awaddr    (aw_addr[3]),
    .axi3_awlen     (aw_len[3]),
    .axi3_awsize    (aw_size[3]),
    .axi3_awburst   (aw_burst[3]),
    .axi3_awsrc     (aw_src[3]),
    .axi3_awcos     (aw_cos[3]),
    .axi3_wvalid    (w_valid[3]),
    .axi3_wready    (w_ready[3]),
    .axi3_wdata     (w_data[3]),
    .axi3_wstrb     (w_strb[3]),
    .axi3_wlast     (w_last[3]),
    .d2d_flit_valid (d2d_flit_valid),
    .d2d_flit       (d2d_flit),
    .d2d_ready      (d2d_ready),
    .d2d_credit     (d2d_credit),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_drained    (cpl_drained),
    .sb_valid       (sb_valid),
    .sb_port        (sb_port),
    .sb_id          (sb_id),
    .sb_write       (sb_write),
    .sb_len         (sb_len),
    .sb_resp        (sb_resp),
    .sb_ready       (sb_ready),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string current_test = "";
  logic last_test = 1'b1;
  int errors_before [2];
  int seed = 1;
  int bench_errors = 0;
  int bench_messages = 0;
  int max_cycles = 100000;
  int trace_from = -1;
  int trace_to = -1;
  int stall_limit = 20000;

  // AXI masters
  command_t read_queue [4][$];
  command_t write_queue [4][$];
  beat_t beat_queue [4][$];
  logic [3:0] read_on = '0;
  logic [3:0] write_on = '0;
  logic [3:0] beat_on = '0;
  int beats_owed [4];
  int beat_budget [4] = '{-1, -1, -1, -1};
  int aw_count [4];
  int read_gap [4];
  int write_gap [4];
  int beat_gap [4];

  // Feeders
  logic [3:0] feed_reads = '0;
  logic [3:0] feed_writes = '0;
  int feed_level = 3;
  int feed_cap = 48;
  logic [15:0] feed_sources [4];
  logic [3:0] source_classes [16];
  int read_len_low = 0;
  int read_len_high = 7;
  int write_len_low = 0;
  int write_len_high = 15;
  logic full_strobes = 1'b1;
  int wrong_last_percent = 0;
  logic random_shapes = 1'b0;
  int illegal_share = 0;
  logic sources_in_turn = 1'b0;
  int next_source = 0;

  // Die-to-die adapter
  int adapter_depth = 32;
  int adapter_delay = 4;
  logic adapter_returns = 1'b1;
  logic adapter_reset_pulses = 1'b0;
  int adapter_held = 0;
  int adapter_backlog = 0;
  int adapter_buffer [$];
  int held_at_release = 0;
  logic ready_before = 1'b0;
  logic credit_next = 1'b0;

  // Response block
  int trip_low = 20;
  int trip_high = 20;
  int trip_after_last = -1;
  int trip_channel [8];
  int owed_due [TAG_COUNT];
  int owed_flit [TAG_COUNT];
  int owed_beats [TAG_COUNT];
  int owed_trip [TAG_COUNT];
  logic owed_stale [TAG_COUNT];
  logic [1:0] owed_port [TAG_COUNT];
  logic owed_write [TAG_COUNT];
  logic [5:0] owed_id [TAG_COUNT];
  int owed_count = 0;
  int stale_count = 0;
  int drained_hold = 2;
  logic drained_with_last = 1'b0;
  logic drained_out = 1'b0;
  logic drained_force_low = 1'b0;
  logic cpl_valid_next = 1'b0;
  logic [7:0] cpl_tag_next = '0;
  logic cpl_hold = 1'b0;
  int cpl_release [$];
  int writes_cut = 0;
  int bogus_tags [$];
  completion_t completion_log [$];
  int last_port0_write_tag [$];

  // Sideband sink
  int sb_ready_percent = 100;
  answer_t answer_log [$];

  // Ring
  logic [287:0] ring_sent [4];

  // Observations
  int now = 0;
  int last_progress = 0;
  logic reset_seen = 1'b0;
  logic measuring = 1'b0;
  int measured_cycles = 0;
  int measured_flits = 0;
  int measured_commands = 0;
  int measured_bytes = 0;
  int measured_beat_flits = 0;
  int measured_grants [2][16];
  int measured_command_beats [2][16];
  int measured_beats [16];
  logic [3:0] tag_source [TAG_COUNT];
  logic probe_latency = 1'b0;
  command_t probe_command [$];
  int probe_port [$];
  int probe_edge [$];
  int latency_samples [$];
  int last_ar_edge [4];
  int last_aw_edge [4];
  int flits_seen = 0;
  int source_flit_edges [16][$];
  logic log_flits = 1'b0;
  flit_record_t flit_log [$];
  handshake_t ar_log [$];

  // Fabric side of a bridge reset
  logic rst_before = 1'b0;
  logic fabric_quiet = 1'b0;
  int reset_low_edge = -1;
  int release_edge = -1;
  int fabric_answers = 0;
  logic watch_readies = 1'b0;
  int readies_checked = 0;
  int readies_high = 0;
  int beats_in_reset = 0;

  // Scripted full write loads (lift_full_register, chunk_wait). Each port takes the AWs listed
  // for it in write_script, in order, and where its list has run out the draws of the standard
  // full load: the next source in turn, a class of the source and a length of the load's range.
  typedef struct packed {
    logic [3:0] src;
    logic [1:0] cos;
    logic [7:0] len;
  } script_t;

  // listed AWs carry this ID, drawn ones a lower one, so that the bench can tell them apart
  localparam int SCRIPT_ID = 63;
  script_t write_script [4][$];
  logic script_writes = 1'b0;
  int script_source = 0;
  int script_drawn = 0;

  // AWs taken at each port, the latest last, and the counted cycles without a write beat
  command_t taken_aws [4][$];
  logic note_misses = 1'b0;
  int miss_edges [$];

  // A port is stalled at edge n when its AW waited at the pins in the cycles ending at n - 1 and
  // n. Its input register is then full and holds the last three AWs it took, the head first.
  logic [3:0] aw_held_before = '0;
  logic [3:0] aw_stalled = '0;
  logic [3:0] w_moved = '0;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_messages < 40) $display("testbench: cycle %0d: ERROR %s", now, text);
    bench_messages++;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Pin sample for the reference model
  function automatic qrb_ref::pins_t sample();
    qrb_ref::pins_t p;
    p.rst_n = rst_n;
    for (int k = 0; k < 4; k++) begin
      p.ar[k] = '{valid: ar_valid[k], ready: ar_ready[k], id: ar_id[k], addr: ar_addr[k], len: ar_len[k], size: ar_size[k],
                  burst: ar_burst[k], src: ar_src[k], cos: ar_cos[k]};
      p.aw[k] = '{valid: aw_valid[k], ready: aw_ready[k], id: aw_id[k], addr: aw_addr[k], len: aw_len[k], size: aw_size[k],
                  burst: aw_burst[k], src: aw_src[k], cos: aw_cos[k]};
      p.w[k] = '{valid: w_valid[k], ready: w_ready[k], data: w_data[k], strb: w_strb[k], last: w_last[k]};
    end
    p.flit_valid = d2d_flit_valid;
    p.flit = d2d_flit;
    p.d2d_ready = d2d_ready;
    p.credit = d2d_credit;
    p.cpl_valid = cpl_valid;
    p.cpl_tag = cpl_tag;
    p.cpl_drained = cpl_drained;
    p.sb_valid = sb_valid;
    p.sb_port = sb_port;
    p.sb_id = sb_id;
    p.sb_write = sb_write;
    p.sb_len = sb_len;
    p.sb_resp = sb_resp;
    p.sb_ready = sb_ready;
    return p;
  endfunction

  // Request shapes
  function automatic logic [39:0] pick_address(int len, int size, int burst, int port);
    logic [39:0] address;
    int bytes;
    int span;
    bytes = 1 << size;
    span = (len + 1) * bytes;
    address = {1'b0, 27'($urandom), 12'($urandom)};
    address = address & ~40'(bytes - 1);
    if (burst == 1 && int'(address[11:0]) + span > 4096) address[11:0] = 12'((4096 - span) & ~(bytes - 1));
    return address;
  endfunction

  function automatic command_t shape(int id, logic [39:0] addr, int len, int size, int burst, int src, int cos);
    command_t c;
    c.id = 6'(id);
    c.addr = addr;
    c.len = 8'(len);
    c.size = 3'(size);
    c.burst = 2'(burst);
    c.src = 4'(src);
    c.cos = 2'(cos);
    return c;
  endfunction

  function automatic void push_read(int port, command_t c);
    read_queue[port].push_back(c);
  endfunction

  function automatic void push_write(int port, command_t c, logic [31:0] value = '0, logic use_value = 1'b0);
    beat_t b;
    write_queue[port].push_back(c);
    for (int i = 0; i <= int'(c.len); i++) begin
      b.data = random_data();
      if (i == 0 && use_value) b.data[31:0] = value;
      b.strb = full_strobes ? 16'hFFFF : 16'($urandom);
      b.last = i == int'(c.len);
      if (chance(wrong_last_percent)) b.last = ~b.last;
      beat_queue[port].push_back(b);
    end
  endfunction

  function automatic logic [31:0] bucket_value(int rate, int depth);
    logic [31:0] value;
    value = $urandom;
    value[9:0] = 10'(rate);
    value[23:16] = 8'(depth);
    return value;
  endfunction

  function automatic logic [31:0] field_value(int field);
    logic [31:0] value;
    value = $urandom;
    value[15:0] = 16'(field);
    return value;
  endfunction

  function automatic void register_write(int index, logic [31:0] value, int id = 0, int size = 4, int burst = 1);
    command_t c;
    c = shape(id, {28'hFFF_FFFF, 8'(index), 4'h0}, 0, size, burst, pick(0, 15), pick(0, 3));
    push_write(0, c, value, 1'b1);
  endfunction

  function automatic int pick_source(int port);
    int choices [$];
    for (int s = 0; s < 16; s++) if (feed_sources[port][s]) choices.push_back(s);
    if (choices.size() == 0) return 4 * port;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int pick_class(int src);
    int choices [$];
    for (int c = 0; c < 4; c++) if (source_classes[src][c]) choices.push_back(c);
    if (choices.size() == 0) return 0;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // One request that breaks exactly one rule of its own choosing
  function automatic command_t illegal_shape(int port, logic write);
    command_t c;
    int rule;
    int src;
    src = pick_source(port);
    c = shape(pick(0, 63), pick_address(0, 4, 1, port), 0, 4, 1, src, pick_class(src));
    rule = pick(1, port == 0 ? 9 : 7);
    case (rule)
      1: c.burst = 2'd3;
      2: c.size = 3'(pick(5, 7));
      3: begin
        c.burst = 2'd2;
        c.len = 8'(write ? pick(4, 6) : pick(16, 40));
      end
      4: begin
        c.burst = 2'd2;
        c.len = 8'd3;
        c.size = 3'd2;
        c.addr[1:0] = 2'(pick(1, 3));
      end
      5: begin
        c.burst = 2'd1;
        c.size = 3'd4;
        c.len = 8'(write ? 15 : pick(2, 60));
        c.addr[11:0] = 12'hFF0 - 12'(16 * pick(0, int'(c.len) - 1));
      end
      6: begin
        c.burst = 2'd0;
        c.len = 8'(write ? 16 : pick(16, 255));
      end
      7: begin
        c.burst = 2'd1;
        c.size = 3'd0;
        c.len = 8'(pick(16, 40));
        c.addr[11:0] = 12'h100;
      end
      8: begin
        c.addr = {28'hFFF_FFFF, 12'(16 * pick(0, 255))};
      end
      default: begin
        c.addr = {28'hFFF_FFFF, 8'(pick(0, 1) ? pick(8'h26, 8'h2F) : pick(8'h40, 8'hFF)), 4'h0};
      end
    endcase
    if (rule == 7 && !write) c.len = 8'd255;
    return c;
  endfunction

  function automatic command_t random_shape(int port, logic write);
    command_t c;
    int src;
    int burst;
    int size;
    int len;
    src = pick_source(port);
    burst = pick(0, 2);
    size = pick(0, 4);
    if (burst == 2) len = (2 << pick(0, 3)) - 1;
    else if (burst == 0) len = pick(0, 15);
    else len = write ? pick(write_len_low, write_len_high) : pick(read_len_low, read_len_high);
    c = shape(pick(0, 63), pick_address(len, size, burst, port), len, size, burst, src, pick_class(src));
    return c;
  endfunction

  function automatic command_t scripted_shape(int port);
    script_t entry;
    int len;
    int src;
    if (write_script[port].size() != 0) begin
      entry = write_script[port].pop_front();
      len = int'(entry.len);
      return shape(SCRIPT_ID, pick_address(len, 4, 1, port), len, 4, 1, int'(entry.src), int'(entry.cos));
    end
    script_drawn++;
    src = script_source;
    script_source = (script_source + 1) % 16;
    len = pick(write_len_low, write_len_high);
    return shape(pick(0, SCRIPT_ID - 1), pick_address(len, 4, 1, port), len, 4, 1, src, pick_class(src));
  endfunction

  function automatic void feed();
    command_t c;
    int len;
    int src;
    for (int k = 0; k < 4; k++) begin
      if (feed_reads[k] && read_queue[k].size() < feed_level) begin
        if (chance(illegal_share)) c = illegal_shape(k, 1'b0);
        else if (random_shapes) c = random_shape(k, 1'b0);
        else begin
          src = pick_source(k);
          len = pick(read_len_low, read_len_high);
          c = shape(pick(0, 63), pick_address(len, 4, 1, k), len, 4, 1, src, pick_class(src));
        end
        if (feed_cap == 0 || qrb_ref::class_pending[c.cos] < feed_cap) push_read(k, c);
      end
      if (feed_writes[k] && write_queue[k].size() < feed_level) begin
        if (script_writes) c = scripted_shape(k);
        else if (chance(illegal_share)) c = illegal_shape(k, 1'b1);
        else if (random_shapes) c = random_shape(k, 1'b1);
        else begin
          src = pick_source(k);
          len = pick(write_len_low, write_len_high);
          c = shape(pick(0, 63), pick_address(len, 4, 1, k), len, 4, 1, src, pick_class(src));
        end
        if (feed_cap == 0 || qrb_ref::class_pending[c.cos] < feed_cap) push_write(k, c);
      end
    end
  endfunction

  // Masters, after the edge
  function automatic void masters_after_edge();
    if (!qrb_ref::armed) return;
    for (int k = 0; k < 4; k++) begin
      if (read_on[k] && ar_ready[k]) begin
        if (log_flits) ar_log.push_back('{edge_number: now, port: 2'(k), cos: read_queue[k][0].cos});
        if (probe_latency) begin
          probe_command.push_back(read_queue[k][0]);
          probe_port.push_back(k);
          probe_edge.push_back(now);
        end
        void'(read_queue[k].pop_front());
        read_on[k] = 1'b0;
        last_ar_edge[k] = now;
        last_progress = now;
      end
      if (write_on[k] && aw_ready[k]) begin
        taken_aws[k].push_back(write_queue[k][0]);
        if (taken_aws[k].size() > 8) void'(taken_aws[k].pop_front());
        beats_owed[k] += int'(write_queue[k][0].len) + 1;
        aw_count[k]++;
        void'(write_queue[k].pop_front());
        write_on[k] = 1'b0;
        last_aw_edge[k] = now;
        last_progress = now;
      end
      if (beat_on[k] && w_ready[k]) begin
        void'(beat_queue[k].pop_front());
        beats_owed[k]--;
        if (beat_budget[k] > 0) beat_budget[k]--;
        beat_on[k] = 1'b0;
        last_progress = now;
      end
    end
  endfunction

  // A bridge reset forgets every write whose AW it took, so those beats are dropped
  function automatic void masters_forget();
    for (int k = 0; k < 4; k++) begin
      if (beats_owed[k] > 0) beat_on[k] = 1'b0;
      while (beats_owed[k] > 0 && beat_queue[k].size() != 0) begin
        void'(beat_queue[k].pop_front());
        beats_owed[k]--;
      end
      beats_owed[k] = 0;
    end
  endfunction

  // With sources in turn, each AW takes the next source and a class of it as it goes on the bus,
  // so that AWs offered in one cycle take them in port order.
  function automatic void masters_choose();
    if (fabric_quiet) return;
    for (int k = 0; k < 4; k++) begin
      if (!read_on[k] && read_queue[k].size() != 0 && !chance(read_gap[k])) read_on[k] = 1'b1;
      if (!write_on[k] && write_queue[k].size() != 0 && !chance(write_gap[k])) begin
        write_on[k] = 1'b1;
        if (sources_in_turn) begin
          write_queue[k][0].src = 4'(next_source);
          write_queue[k][0].cos = 2'(pick_class(next_source));
          next_source = (next_source + 1) % 16;
        end
      end
      if (!beat_on[k] && beat_queue[k].size() != 0 && beat_budget[k] != 0 && !chance(beat_gap[k])) beat_on[k] = 1'b1;
    end
  endfunction

  // The fabric side of each port shares rst_n. From the first edge at which it sees rst_n low it
  // drops the rest of every write whose AW the bridge took, answers what the bridge still owed,
  // and offers nothing until the bridge is held in reset and its readies are low.
  function automatic void fabric_after_edge(logic rst_sample);
    logic any_ready;
    if (qrb_ref::armed && rst_before && !rst_sample) begin
      reset_low_edge = now;
      fabric_answers += qrb_ref::open_requests();
      masters_forget();
      fabric_quiet = 1'b1;
    end
    if (rst_sample && !rst_before) release_edge = now;
    rst_before = rst_sample;
    if (qrb_ref::in_reset) fabric_quiet = 1'b0;
    if (fabric_quiet) begin
      read_on = '0;
      write_on = '0;
      beat_on = '0;
    end

    // readies from F + 3 up to the edge before the first transfer after the release
    if (watch_readies && reset_low_edge >= 0 && (release_edge < reset_low_edge || now <= release_edge + 2)) begin
      any_ready = d2d_ready || (|ar_ready) || (|aw_ready) || (|w_ready);
      if (now >= reset_low_edge + 3) begin
        readies_checked++;
        if (any_ready) begin
          readies_high++;
          bench_fail($sformatf("ready high during the reset: d2d %b ar %b aw %b w %b", d2d_ready, ar_ready, aw_ready, w_ready));
        end
      end
      if (now > reset_low_edge && |(w_valid & w_ready)) beats_in_reset++;
    end
  endfunction

  // Adapter, after the edge. The buffer keeps the leave time of every flit it holds, and a
  // flit that leaves while d2d_ready is low frees its entry without a credit. After the
  // release one credit goes back for each free entry, so a flit still held from before the
  // reset is credited only when it leaves.
  function automatic void adapter_after_edge();
    credit_next = 1'b0;
    if (!qrb_ref::armed) return;
    if (d2d_ready) begin
      // a pulse sent in the cycle in which d2d_ready rose is counted by the bridge
      if (d2d_credit) adapter_held++;
      if (!ready_before) begin
        held_at_release = adapter_buffer.size();
        adapter_backlog = adapter_depth - adapter_buffer.size() - adapter_held;
        if (adapter_backlog < 0) adapter_backlog = 0;
      end
      if (d2d_flit_valid) begin
        if (adapter_held <= 0) bench_fail("flit arrived at the adapter with no credit outstanding");
        adapter_held--;
        if (adapter_returns) begin
          if (adapter_buffer.size() >= adapter_depth)
            bench_fail($sformatf("flit arrived at the adapter with all %0d entries full", adapter_depth));
          adapter_buffer.push_back(now + adapter_delay);
        end
      end
      if (adapter_held > 255) bench_fail("adapter returned more than 255 credits");
    end else begin
      adapter_held = 0;
      adapter_backlog = 0;
      while (adapter_buffer.size() != 0 && adapter_buffer[0] <= now) void'(adapter_buffer.pop_front());
    end
    ready_before = d2d_ready;
    if (d2d_ready) begin
      if (adapter_backlog > 0) begin
        credit_next = 1'b1;
        adapter_backlog--;
      end else if (adapter_buffer.size() != 0 && adapter_buffer[0] <= now + 1) begin
        credit_next = 1'b1;
        void'(adapter_buffer.pop_front());
      end
    end else if (adapter_reset_pulses) begin
      // a stray pulse can fall in the first cycle of d2d_ready and is then counted, so it is sent
      // only while an entry is free for it
      credit_next = adapter_buffer.size() < adapter_depth && chance(50);
    end
  endfunction

  // Response block, after the edge
  function automatic int trip_for(int port, logic write);
    if (trip_channel[port * 2 + int'(write)] > 0) return trip_channel[port * 2 + int'(write)];
    return pick(trip_low, trip_high);
  endfunction

  function automatic void responder_after_edge();
    int tag;
    int best;
    int next;
    logic ready_to_drain;
    logic release_now;
    cpl_valid_next = 1'b0;
    if (!qrb_ref::armed) return;
    if (d2d_flit_valid && d2d_ready) begin
      if (d2d_flit[0]) begin
        tag = int'(d2d_flit[9:2]);
        if (tag < TAG_COUNT && owed_due[tag] == -1) begin
          owed_count++;
          owed_stale[tag] = 1'b0;
          owed_flit[tag] = now;
          owed_port[tag] = d2d_flit[11:10];
          owed_write[tag] = d2d_flit[1];
          owed_id[tag] = d2d_flit[17:12];
          owed_trip[tag] = trip_for(int'(d2d_flit[11:10]), d2d_flit[1]);
          tag_source[tag] = d2d_flit[21:18];
          // A write is answered no earlier than the cycle after its last beat has left
          if (d2d_flit[1]) begin
            owed_due[tag] = -2;
            owed_beats[tag] = int'(d2d_flit[71:64]) + 1;
          end else begin
            owed_due[tag] = now + owed_trip[tag];
          end
        end
      end
      if (d2d_flit[77]) begin
        tag = int'(d2d_flit[247:240]);
        if (tag < TAG_COUNT && owed_due[tag] == -2) begin
          owed_beats[tag]--;
          if (owed_beats[tag] == 0 && trip_after_last >= 0) owed_due[tag] = now + trip_after_last;
          else if (owed_beats[tag] == 0) owed_due[tag] = owed_flit[tag] + owed_trip[tag] > now + 1 ? owed_flit[tag] + owed_trip[tag] : now + 1;
        end
      end
    end

    next = now + 1;
    cpl_valid_next = 1'b0;
    best = -1;
    for (int t = 0; t < TAG_COUNT; t++)
      if (owed_due[t] >= 0 && owed_due[t] <= next && (best < 0 || owed_due[t] < owed_due[best])) best = t;

    // Held completions leave only at the edges listed in cpl_release
    if (cpl_hold && best >= 0) begin
      release_now = 1'b0;
      foreach (cpl_release[i]) if (cpl_release[i] == next) release_now = 1'b1;
      if (!release_now) best = -1;
    end

    if (!drained_out) begin
      ready_to_drain = !qrb_ref::in_reset && qrb_ref::armed && next >= qrb_ref::run_start + drained_hold;
      if (stale_count == 1 && drained_with_last && !ready_to_drain) best = -1;
      if (stale_count == 1 && drained_with_last && ready_to_drain && best < 0)
        for (int t = 0; t < TAG_COUNT; t++) if (owed_due[t] != -1) best = t;
      if (stale_count <= 1 && ready_to_drain && (stale_count == 0 || best >= 0)) drained_out = 1'b1;
    end else if (best < 0 && bogus_tags.size() != 0) begin
      cpl_valid_next = 1'b1;
      cpl_tag_next = 8'(bogus_tags.pop_front());
      return;
    end
    if (best >= 0) begin
      cpl_valid_next = 1'b1;
      cpl_tag_next = 8'(best);
      owed_due[best] = -1;
      owed_count--;
      if (owed_stale[best]) stale_count--;
      else completion_log.push_back('{edge_number: next, tag: 8'(best), port: owed_port[best], write: owed_write[best],
                                      id: owed_id[best], src: tag_source[best]});
      if (owed_port[best] == 2'd0 && owed_write[best]) begin
        last_port0_write_tag.push_back(best);
        if (last_port0_write_tag.size() > 8) void'(last_port0_write_tag.pop_front());
      end
    end
  endfunction

  // Every tag that the bridge issued before its reset is now stale
  function automatic void responder_forget();
    drained_out = 1'b0;
    stale_count = 0;
    for (int t = 0; t < TAG_COUNT; t++)
      if (owed_due[t] != -1) begin
        owed_stale[t] = 1'b1;
        stale_count++;
        // the far side gives up a write whose beats stopped and completes its tag
        if (owed_due[t] == -2) begin
          owed_due[t] = now + pick(4, 60);
          writes_cut++;
        end
      end
  endfunction

  // Sideband sink, after the edge
  function automatic void sideband_after_edge();
    if (!qrb_ref::armed) return;
    if (sb_valid && sb_ready && !qrb_ref::in_reset) begin
      answer_log.push_back('{edge_number: now, port: sb_port, id: sb_id, write: sb_write, len: sb_len, resp: sb_resp});
      last_progress = now;
    end
  endfunction

  // Ring, checked at every edge including reset
  function automatic void ring_after_edge();
    if (now > 4 && ring_out != ring_sent[(now - 2) & 3])
      bench_fail($sformatf("ring_out %h, expected ring_in of two cycles before %h", ring_out, ring_sent[(now - 2) & 3]));
  endfunction

  function automatic void observe(qrb_ref::pins_t p);
    int index;
    if (!qrb_ref::armed) return;
    if (d2d_flit_valid && d2d_ready) begin
      if (log_flits)
        flit_log.push_back('{edge_number: now, command: d2d_flit[0], write: d2d_flit[1], tag: d2d_flit[9:2], port: d2d_flit[11:10],
                             id: d2d_flit[17:12], src: d2d_flit[21:18], cos: d2d_flit[23:22], addr: d2d_flit[63:24],
                             len: d2d_flit[71:64], beat: d2d_flit[77], beat_tag: d2d_flit[247:240], data: d2d_flit[239:112]});
      flits_seen++;
      last_progress = now;
      if (d2d_flit[0] && int'(d2d_flit[9:2]) < TAG_COUNT) tag_source[d2d_flit[9:2]] = d2d_flit[21:18];
      if (d2d_flit[0]) source_flit_edges[d2d_flit[21:18]].push_back(now);
      if (d2d_flit[0] && source_flit_edges[d2d_flit[21:18]].size() > 64) void'(source_flit_edges[d2d_flit[21:18]].pop_front());
    end
    if (cpl_valid) last_progress = now;
    if (probe_latency && d2d_flit_valid && d2d_flit[0] && !d2d_flit[1]) begin
      index = -1;
      foreach (probe_command[i])
        if (probe_port[i] == int'(d2d_flit[11:10]) && probe_command[i].id == d2d_flit[17:12] && probe_command[i].addr == d2d_flit[63:24])
          index = i;
      if (index >= 0) begin
        latency_samples.push_back(now - probe_edge[index]);
        probe_command.delete(index);
        probe_port.delete(index);
        probe_edge.delete(index);
      end
    end
    for (int k = 0; k < 4; k++) begin
      aw_stalled[k] = aw_held_before[k] && p.aw[k].valid && !p.aw[k].ready;
      aw_held_before[k] = p.aw[k].valid && !p.aw[k].ready;
      w_moved[k] = p.w[k].valid && p.w[k].ready;
    end
    if (measuring) begin
      measured_cycles++;
      if (note_misses && !(d2d_flit_valid && d2d_ready)) miss_edges.push_back(now);
      if (d2d_flit_valid && d2d_ready) begin
        measured_flits++;
        if (d2d_flit[0]) begin
          measured_commands++;
          measured_grants[d2d_flit[1]][d2d_flit[21:18]]++;
          measured_command_beats[d2d_flit[1]][d2d_flit[21:18]] += int'(d2d_flit[71:64]) + 1;
        end
        if (note_misses && !d2d_flit[77]) miss_edges.push_back(now);
        if (d2d_flit[77]) begin
          measured_beat_flits++;
          measured_bytes += $countones(d2d_flit[95:80]);
          if (int'(d2d_flit[247:240]) < TAG_COUNT) measured_beats[tag_source[d2d_flit[247:240]]]++;
        end
      end
    end
  endfunction

  function automatic void trace(qrb_ref::pins_t p);
    if (now < trace_from || now > trace_to) return;
    $display("trace %0d: rst_n %b run %b ready %b ar %b/%b aw %b/%b w %b/%b flit %b cmd %b tag %0d src %0d beat %b btag %0d credit %b cpl %b/%0d drained %b sb %b/%b",
             now, rst_n, !qrb_ref::in_reset, d2d_ready, ar_valid, ar_ready, aw_valid, aw_ready, w_valid, w_ready, d2d_flit_valid,
             d2d_flit[0], d2d_flit[9:2], d2d_flit[21:18], d2d_flit[77], d2d_flit[247:240], d2d_credit, cpl_valid, cpl_tag, cpl_drained,
             sb_valid, sb_ready);
  endfunction

  function automatic void watchdog();
    if (now >= max_cycles) begin
      $display("testbench: cycle %0d: ERROR watchdog, the run did not end within %0d cycles", now, max_cycles);
      qrb_ref::report();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (now - last_progress > stall_limit) begin
      $display("testbench: cycle %0d: ERROR watchdog, nothing moved for %0d cycles", now, stall_limit);
      qrb_ref::report();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (qrb_ref::errors > 200 || bench_errors > 200) begin
      qrb_ref::report();
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

`ifdef QRB_TB_PROBES
  // Diagnostics only, from inside the bridge (scripts/beat_stream.sh defines QRB_TB_PROBES): the
  // lift, each AW head's wait, and the class 3 write buffer
  logic [3:0][2:0]               probe_valid;
  qrb_pkg::request_t [3:0][2:0]  probe_entry;
  logic [3:0][3:0]               probe_list;

  assign probe_valid[0] = dut.u_port0.aw_entry_valid;
  assign probe_valid[1] = dut.u_port1.aw_entry_valid;
  assign probe_valid[2] = dut.u_port2.aw_entry_valid;
  assign probe_valid[3] = dut.u_port3.aw_entry_valid;
  assign probe_entry[0] = dut.u_port0.aw_entry_data;
  assign probe_entry[1] = dut.u_port1.aw_entry_data;
  assign probe_entry[2] = dut.u_port2.aw_entry_data;
  assign probe_entry[3] = dut.u_port3.aw_entry_data;
  assign probe_list[0] = dut.u_port0.list_valid;
  assign probe_list[1] = dut.u_port1.list_valid;
  assign probe_list[2] = dut.u_port2.list_valid;
  assign probe_list[3] = dut.u_port3.list_valid;

  function automatic string probe_state();
    string text;
    string held;
    int head;
    int cls;
    int src;
    int span;
    logic [15:0] free;
    text = $sformatf("bridge: lift %b", dut.u_enqueue.lift);
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf("; port %0d entries", k)};
      for (int e = 2; e >= 0; e--)
        if (probe_valid[k][e]) text = {text, $sformatf(" %0d/%0d/%0d", probe_entry[k][e].src, probe_entry[k][e].cos, int'(probe_entry[k][e].len) + 1)};
        else text = {text, " -"};
      head = probe_valid[k][2] ? 2 : 1;
      cls = int'(probe_entry[k][head].cos);
      src = int'(probe_entry[k][head].src);
      span = int'(probe_entry[k][head].len[3:2]);
      text = {text, $sformatf(" list %0d", $countones(probe_list[k]))};
      if (probe_valid[k][head]) begin
        if (dut.u_enqueue.aw_take[k]) text = {text, " head moves"};
        else if (!dut.u_enqueue.aw_request[k]) text = {text, " head not offered"};
        else begin
          text = {text, " head waits:"};
          if (dut.u_enqueue.behind[2 * k + 1]) text = {text, " behind another port"};
          if (dut.u_enqueue.source_full[cls][src]) text = {text, " source full"};
          if (!dut.u_enqueue.fits[cls][span]) text = {text, " no space"};
        end
      end
    end
    free = dut.u_enqueue.quarter_free[3];
    held = "";
    for (int s = 0; s < 16; s++) if (dut.u_wbuf.held[3][s] != 2'd0) held = {held, $sformatf(" %0d:%0d", s, dut.u_wbuf.held[3][s])};
    text = {text, $sformatf("; class 3 free quarters %0d (%b, chunks 3 to 0), whole chunks free %0d, ungranted writes by source%s",
                            $countones(free), free, int'(&free[3:0]) + int'(&free[7:4]) + int'(&free[11:8]) + int'(&free[15:12]), held)};
    text = {text, $sformatf("; free quarters of classes 0 to 2: %0d %0d %0d; granted beats waiting %0d in %0d writes; in weight %b",
                            $countones(dut.u_enqueue.quarter_free[0]), $countones(dut.u_enqueue.quarter_free[1]),
                            $countones(dut.u_enqueue.quarter_free[2]), dut.u_arbiter.waiting, dut.u_arbiter.writes,
                            dut.u_arbiter.in_weight)};
    text = {text, $sformatf("; candidates %b", dut.u_arbiter.candidate)};
    return text;
  endfunction
  // Over the cycles of the arranged stalls: class 3 lifted, and class 3 with four free quarters
  // or more but no whole chunk, and heads waiting for their source or for space
  function automatic void probe_tally();
    logic [15:0] free;
    free = dut.u_enqueue.quarter_free[3];
    if (dut.u_enqueue.lift[3]) tally_lifted++;
    if ($countones(free) >= 4 && !(&free[3:0]) && !(&free[7:4]) && !(&free[11:8]) && !(&free[15:12])) tally_broken++;
    for (int k = 0; k < 4; k++)
      if (dut.u_enqueue.aw_request[k] && !dut.u_enqueue.aw_take[k] && !dut.u_enqueue.behind[2 * k + 1] &&
          (dut.u_enqueue.source_full[dut.u_enqueue.aw_class[k]][dut.u_enqueue.aw_source[k]] ||
           !dut.u_enqueue.fits[dut.u_enqueue.aw_class[k]][dut.u_enqueue.aw_span[k]])) tally_waits++;
  endfunction

  function automatic string probe_summary();
    return $sformatf("in the %0d cycles of arranged stalls class 3 was lifted in %0d, had four free quarters or more but no whole chunk in %0d, and %0d port-cycles had a head waiting for its source or for space",
                     arranged_cycles, tally_lifted, tally_broken, tally_waits);
  endfunction
`else
  function automatic void probe_tally();
  endfunction

  function automatic string probe_summary();
    return "the bridge's lift and buffer state are printed by a bench built with +define+QRB_TB_PROBES";
  endfunction

  function automatic string probe_state();
    return "the bridge's lift and buffer state are printed by a bench built with +define+QRB_TB_PROBES";
  endfunction
`endif

  // Arrangements of the scripted loads, seen from the pins. A port's arranged wait is what the
  // script sets up at one port, and it comes whatever the bridge then does about it: kind 1, the
  // port stalled with three listed class 3 AWs in its input register and an AW of another class at
  // its pins; kind 2, the port stalled with a listed class 3 AW of 13 to 16 beats at its head and
  // an AW of another class behind it. An arranged stall is where the fault shows: kind 1, every port in
  // its arranged wait at once; kind 2, every port stalled at a class 3 head, at least three of 13
  // to 16 beats, one with another class behind it, and no port taking a W beat.
  int arranged_kind = 0;
  logic arranged_before = 1'b0;
  int arranged_cycles = 0;
  int arranged_edges [$];
  int probe_from = -1;
  int probe_to = -1;
  int port_arranged [4];
  logic [3:0] port_arranged_before = '0;
  int tally_lifted = 0;
  int tally_broken = 0;
  int tally_waits = 0;

  function automatic string entry_text(command_t c);
    return $sformatf("%0d/%0d/%0d", c.src, c.cos, int'(c.len) + 1);
  endfunction

  // input register of a stalled port, the head first, as source/class/beats, then the pins
  function automatic string register_text(int k);
    string text;
    int size;
    size = taken_aws[k].size();
    text = $sformatf("port %0d", k);
    for (int i = size - 3; i < size; i++) if (i >= 0) text = {text, " ", entry_text(taken_aws[k][i])};
    text = {text, $sformatf(" | pins %0d/%0d/%0d", aw_src[k], aw_cos[k], int'(aw_len[k]) + 1)};
    return text;
  endfunction

  // Kind 1, one port: stalled with three class 3 AWs in its input register and an AW of another
  // class at its pins
  function automatic logic lift_port_arranged(int k);
    int size;
    size = taken_aws[k].size();
    if (!aw_stalled[k] || size < 3 || aw_cos[k] == 2'd3) return 1'b0;
    for (int i = size - 3; i < size; i++) if (taken_aws[k][i].cos != 2'd3 || taken_aws[k][i].id != 6'(SCRIPT_ID)) return 1'b0;
    return 1'b1;
  endfunction

  // Kind 2, one port: stalled with a class 3 AW of 13 to 16 beats at its head and an AW of another
  // class behind it in its input register
  function automatic logic chunk_port_arranged(int k);
    int size;
    size = taken_aws[k].size();
    if (!aw_stalled[k] || size < 3 || taken_aws[k][size - 3].id != 6'(SCRIPT_ID)) return 1'b0;
    if (taken_aws[k][size - 3].cos != 2'd3 || taken_aws[k][size - 3].len < 8'd12) return 1'b0;
    return taken_aws[k][size - 2].cos != 2'd3 || taken_aws[k][size - 1].cos != 2'd3;
  endfunction

  function automatic logic lift_arranged();
    for (int k = 0; k < 4; k++) if (!lift_port_arranged(k)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic chunk_arranged();
    int long_heads;
    logic crossed;
    int size;
    long_heads = 0;
    crossed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      size = taken_aws[k].size();
      if (!aw_stalled[k] || size < 3 || w_moved[k]) return 1'b0;
      if (taken_aws[k][size - 3].cos != 2'd3) return 1'b0;
      if (taken_aws[k][size - 3].len >= 8'd12) long_heads++;
      if (chunk_port_arranged(k)) crossed = 1'b1;
    end
    return long_heads >= 3 && crossed;
  endfunction

  function automatic void watch_arranged();
    logic state;
    logic port_state;
    for (int k = 0; k < 4; k++) begin
      port_state = arranged_kind == 1 ? lift_port_arranged(k) : chunk_port_arranged(k);
      if (port_state && !port_arranged_before[k] && measuring) port_arranged[k]++;
      port_arranged_before[k] = port_state;
    end
    state = arranged_kind == 1 ? lift_arranged() : chunk_arranged();
    if (state && measuring) begin
      arranged_cycles++;
      probe_tally();
      if (!arranged_before) begin
        arranged_edges.push_back(now);
        if (arranged_edges.size() <= 4) begin
          $display("testbench: cycle %0d: arranged stall %0d (source/class/beats, head first): %s; %s; %s; %s", now,
                   arranged_edges.size(), register_text(0), register_text(1), register_text(2), register_text(3));
          $display("testbench: cycle %0d: %s", now, probe_state());
        end
      end
    end
    arranged_before = state;
    if (now >= probe_from && now <= probe_to)
      $display("probe %0d: %s; %s; %s; %s; flit %b beat %b; %s", now, register_text(0), register_text(1), register_text(2),
               register_text(3), d2d_flit_valid, d2d_flit[77], probe_state());
  endfunction

  // Cycle engine: sample at the rising edge, drive at the falling edge
  always @(posedge clk) begin
    qrb_ref::pins_t p;
    p = sample();
    qrb_ref::step(p);
    now = qrb_ref::cycle;
    if (qrb_ref::in_reset && !reset_seen) begin
      reset_seen = 1'b1;
      masters_forget();
      responder_forget();
    end
    if (!qrb_ref::in_reset) reset_seen = 1'b0;
    trace(p);
    observe(p);
    if (arranged_kind != 0 && qrb_ref::armed) watch_arranged();
    masters_after_edge();
    fabric_after_edge(p.rst_n);
    adapter_after_edge();
    responder_after_edge();
    sideband_after_edge();
    ring_after_edge();
    feed();
    masters_choose();
    watchdog();
  end

  always @(negedge clk) begin
    logic [287:0] ring_value;
    for (int k = 0; k < 4; k++) begin
      ar_valid[k] <= read_on[k];
      if (read_on[k]) begin
        ar_id[k] <= read_queue[k][0].id;
        ar_addr[k] <= read_queue[k][0].addr;
        ar_len[k] <= read_queue[k][0].len;
        ar_size[k] <= read_queue[k][0].size;
        ar_burst[k] <= read_queue[k][0].burst;
        ar_src[k] <= read_queue[k][0].src;
        ar_cos[k] <= read_queue[k][0].cos;
      end
      aw_valid[k] <= write_on[k];
      if (write_on[k]) begin
        aw_id[k] <= write_queue[k][0].id;
        aw_addr[k] <= write_queue[k][0].addr;
        aw_len[k] <= write_queue[k][0].len;
        aw_size[k] <= write_queue[k][0].size;
        aw_burst[k] <= write_queue[k][0].burst;
        aw_src[k] <= write_queue[k][0].src;
        aw_cos[k] <= write_queue[k][0].cos;
      end
      w_valid[k] <= beat_on[k];
      if (beat_on[k]) begin
        w_data[k] <= beat_queue[k][0].data;
        w_strb[k] <= beat_queue[k][0].strb;
        w_last[k] <= beat_queue[k][0].last;
      end
    end
    d2d_credit <= credit_next;
    cpl_valid <= cpl_valid_next;
    cpl_tag <= cpl_tag_next;
    cpl_drained <= drained_out && !drained_force_low;
    sb_ready <= chance(sb_ready_percent);
    for (int i = 0; i < 9; i++) ring_value[32*i +: 32] = $urandom;
    ring_in <= ring_value;
    ring_sent[(now + 1) & 3] = ring_value;
  end

  // Test helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_bridge(int low);
    int count;
    count = qrb_ref::resets_seen;
    @(negedge clk);
    rst_n = 1'b0;
    cycles(low);
    rst_n = 1'b1;
    while (qrb_ref::resets_seen == count) cycles(1);
  endtask

  // Waits until the bridge has released and seen cpl_drained
  task automatic wait_running(int limit = 400);
    int start;
    start = now;
    while (!(qrb_ref::armed && !qrb_ref::in_reset && qrb_ref::drained && qrb_ref::ready_seen)) begin
      if (now - start > limit) begin
        bench_fail("the bridge did not come out of reset");
        return;
      end
      cycles(1);
    end
  endtask

  function automatic logic queues_empty();
    for (int k = 0; k < 4; k++)
      if (read_queue[k].size() != 0 || write_queue[k].size() != 0 || beat_queue[k].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic stop_feeding();
    feed_reads = '0;
    feed_writes = '0;
  endtask

  task automatic wait_idle(int limit, string what);
    int start;
    start = now;
    while (!(queues_empty() && qrb_ref::idle() && owed_count == 0 && qrb_ref::tags_out == 0)) begin
      if (now - start > limit) begin
        bench_fail($sformatf("%s: traffic did not drain within %0d cycles (%0d requests open, %0d tags owed)", what, limit,
                             qrb_ref::live_count, owed_count));
        return;
      end
      cycles(1);
    end
  endtask

  task automatic start_measure();
    @(negedge clk);
    measuring = 1'b1;
    measured_cycles = 0;
    measured_flits = 0;
    measured_commands = 0;
    measured_bytes = 0;
    measured_beat_flits = 0;
    for (int s = 0; s < 16; s++) begin
      measured_grants[0][s] = 0;
      measured_grants[1][s] = 0;
      measured_command_beats[0][s] = 0;
      measured_command_beats[1][s] = 0;
      measured_beats[s] = 0;
    end
  endtask

  task automatic stop_measure();
    @(negedge clk);
    measuring = 1'b0;
  endtask

  task automatic measure(int count);
    start_measure();
    cycles(count - 1);
    stop_measure();
  endtask

  function automatic void default_setup();
    for (int k = 0; k < 4; k++) begin
      read_gap[k] = 0;
      write_gap[k] = 0;
      beat_gap[k] = 0;
      beats_owed[k] = 0;
      beat_budget[k] = -1;
      aw_count[k] = 0;
      feed_sources[k] = 16'hF << (4 * k);
      last_ar_edge[k] = 0;
      last_aw_edge[k] = 0;
    end
    for (int c = 0; c < 8; c++) trip_channel[c] = 0;
    for (int s = 0; s < 16; s++) source_classes[s] = 4'hF;
    for (int t = 0; t < TAG_COUNT; t++) begin
      owed_due[t] = -1;
      owed_stale[t] = 1'b0;
      tag_source[t] = '0;
    end

    // Knobs back to their declared values, so that tests can follow each other in one run
    feed_level = 3;
    feed_cap = 48;
    read_len_low = 0;
    read_len_high = 7;
    write_len_low = 0;
    write_len_high = 15;
    full_strobes = 1'b1;
    wrong_last_percent = 0;
    random_shapes = 1'b0;
    illegal_share = 0;
    sources_in_turn = 1'b0;
    next_source = 0;
    trip_after_last = -1;
    adapter_returns = 1'b1;
    adapter_reset_pulses = 1'b0;
    drained_hold = 2;
    drained_with_last = 1'b0;
    drained_force_low = 1'b0;
    cpl_hold = 1'b0;
    cpl_release.delete();
    sb_ready_percent = 100;
    log_flits = 1'b0;
    flit_log.delete();
    ar_log.delete();
    answer_log.delete();
    completion_log.delete();
    watch_readies = 1'b0;
    script_writes = 1'b0;
    script_source = 0;
    script_drawn = 0;
    note_misses = 1'b0;
    miss_edges.delete();
    arranged_kind = 0;
    arranged_before = 1'b0;
    arranged_cycles = 0;
    arranged_edges.delete();
    tally_lifted = 0;
    tally_broken = 0;
    tally_waits = 0;
    port_arranged_before = '0;
    for (int k = 0; k < 4; k++) begin
      port_arranged[k] = 0;
      write_script[k].delete();
      taken_aws[k].delete();
    end
    reset_low_edge = -1;
    release_edge = -1;
    fabric_answers = 0;
    readies_checked = 0;
    readies_high = 0;
    beats_in_reset = 0;
  endfunction

  function automatic int answer_edge(logic [1:0] port, logic write, logic [5:0] id);
    foreach (answer_log[i])
      if (answer_log[i].port == port && answer_log[i].write == write && answer_log[i].id == id) return answer_log[i].edge_number;
    return -1;
  endfunction

  function automatic int completion_edge(logic [1:0] port, logic write, logic [5:0] id, logic [3:0] src);
    int latest;
    latest = -1;
    foreach (completion_log[i])
      if (completion_log[i].port == port && completion_log[i].write == write && completion_log[i].id == id && completion_log[i].src == src)
        latest = completion_log[i].edge_number;
    return latest;
  endfunction

  // A refused read is answered only after the memory read ahead of it on its channel has completed
  function automatic void check_answer_after(int port, int answer_id, int memory_id, int src);
    int done;
    int answered;
    done = completion_edge(2'(port), 1'b0, 6'(memory_id), 4'(src));
    answered = answer_edge(2'(port), 1'b0, 6'(answer_id));
    if (done < 0 || answered <= done)
      bench_fail($sformatf("port %0d: refused read answered at %0d, the memory read ahead of it completed at %0d", port, answered, done));
  endfunction

  function automatic int answers(logic [1:0] resp);
    int count;
    count = 0;
    foreach (answer_log[i]) if (answer_log[i].resp == resp) count++;
    return count;
  endfunction

  task automatic finish_run(int drain_limit = 20000);
    stop_feeding();
    wait_idle(drain_limit, "final drain");
    cycles(4);
    $display("testbench: cycle %0d: %s done with %0d model errors and %0d testbench errors", now, current_test,
             qrb_ref::errors - errors_before[0], bench_errors - errors_before[1]);
    if (!last_test) return;
    qrb_ref::report();
    if (qrb_ref::errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d model errors, %0d testbench errors", qrb_ref::errors, bench_errors);
    $finish;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    wait_running();
  endtask

  // Port 0 write with a long round trip, then a register write with the same ID, and the same for a read and a refused read
  task automatic same_id_probe(int id);
    int write_done;
    int okay_at;
    trip_channel[0] = 300;
    trip_channel[1] = 300;
    push_write(0, shape(id, pick_address(3, 4, 1, 0), 3, 4, 1, 1, 2));
    register_write(8'h25, field_value(1024), id);
    push_read(0, shape(id, pick_address(0, 4, 1, 0), 0, 4, 1, 2, 1));
    push_read(0, shape(id, {28'hFFF_FFFF, 12'h010}, 0, 4, 1, 2, 1));
    cycles(40);
    trip_channel[0] = 0;
    trip_channel[1] = 0;
    wait_idle(3000, "same-ID probe");
    write_done = -1;
    okay_at = -1;
    foreach (completion_log[i])
      if (completion_log[i].port == 2'd0 && completion_log[i].write && completion_log[i].id == 6'(id)) write_done = completion_log[i].edge_number;
    foreach (answer_log[i])
      if (answer_log[i].port == 2'd0 && answer_log[i].write && answer_log[i].id == 6'(id) && answer_log[i].resp == 2'd0)
        okay_at = answer_log[i].edge_number;
    if (write_done < 0 || okay_at < 0) bench_fail($sformatf("same-ID probe: completion at %0d, OKAY at %0d", write_done, okay_at));
    else if (okay_at <= write_done)
      bench_fail($sformatf("register OKAY for ID %0d taken at %0d, before the memory write completed at %0d", id, okay_at, write_done));
  endtask

  task automatic test_latency();
    int worst;
    int best;
    int len;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 16;
    trip_high = 16;
    power_up();
    cycles(20);
    probe_latency = 1'b1;
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++) begin
        len = pick(0, 15);
        push_read(k, shape(pick(0, 63), pick_address(len, 4, 1, k), len, 4, 1, 4 * k + c, c));
        wait_idle(300, "latency sample");
        cycles(pick(5, 15));
      end
    probe_latency = 1'b0;
    worst = 0;
    best = 1000;
    foreach (latency_samples[i]) begin
      if (latency_samples[i] > worst) worst = latency_samples[i];
      if (latency_samples[i] < best) best = latency_samples[i];
    end
    if (latency_samples.size() != 16) bench_fail($sformatf("%0d of 16 latency samples seen", latency_samples.size()));
    $display("testbench: idle AR to flit latency %0d to %0d cycles over %0d reads", best, worst, latency_samples.size());
    $display("FIGURE ar_to_flit_cycles %0d", worst);
    if (worst > 10) bench_fail($sformatf("AR to flit latency %0d cycles, over the limit of 10", worst));
    if (worst != 6 || best != 6) bench_fail($sformatf("idle AR to flit latency %0d to %0d cycles, the interface gives n + 6", best, worst));
    finish_run();
  endtask

  task automatic test_workload();
    real gbps;
    default_setup();
    adapter_depth = 24;
    adapter_delay = 8;
    trip_low = 40;
    trip_high = 90;
    write_len_low = 15;
    write_len_high = 15;
    full_strobes = 1'b1;
    feed_level = 3;
    power_up();
    cycles(10);
    feed_writes = 4'hF;
    cycles(1500);
    measure(8000);

    // Rate at the required clock. The +period_ns of the run is the tighter timing period and
    // would overstate it.
    gbps = real'(measured_bytes) / real'(measured_cycles) * REQUIRED_GHZ;
    $display("testbench: %0d bytes of write data in %0d cycles, %0d flits, %0d with a command, %0d with a beat", measured_bytes,
             measured_cycles, measured_flits, measured_commands, measured_beat_flits);
    $display("FIGURE write_gbps %.3f", gbps);
    if (gbps < 13.6) bench_fail($sformatf("sustained write throughput %.3f GB/s at 850 MHz, under 13.6", gbps));
    finish_run();
  endtask

  // Whether a granted write has between low and high of its beats still to leave
  function automatic logic write_part_sent(int low, int high);
    for (int t = 0; t < TAG_COUNT; t++)
      if (owed_due[t] == -2 && !owed_stale[t] && owed_beats[t] >= low && owed_beats[t] <= high) return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_reset();
    int earlier;
    int stale_before;
    int start;
    int cut_before;
    int answers_before;
    default_setup();
    adapter_depth = 8;
    adapter_delay = 20;
    adapter_reset_pulses = 1'b1;
    trip_low = 60;
    trip_high = 140;
    sb_ready_percent = 60;
    read_len_high = 7;
    write_len_high = 7;
    full_strobes = 1'b0;
    illegal_share = 5;
    power_up();
    cycles(10);

    // Reset in mid-traffic with sideband answers, credits and completions in flight
    feed_reads = 4'hF;
    feed_writes = 4'hF;
    for (int i = 0; i < 4; i++) register_write(8'h30 + i, field_value(pick(50, 200)), pick(0, 63));
    cycles(500);
    drained_hold = 40;
    drained_with_last = 1'b1;
    stale_before = qrb_ref::stale_drops;
    reset_bridge(6);
    wait_running(800);
    if (qrb_ref::stale_drops == stale_before) bench_fail("no stale completion arrived between the release and cpl_drained");
    if (qrb_ref::run_start + drained_hold > qrb_ref::drained_edge)
      bench_fail("cpl_drained rose earlier than the testbench planned");
    $display("testbench: %0d flits held in the adapter at the release", held_at_release);
    if (held_at_release == 0) bench_fail("no flit was held in the adapter across the reset");
    earlier = flits_seen;
    cycles(400);
    if (flits_seen == earlier) bench_fail("no flit left after the reset");
    stop_feeding();
    illegal_share = 0;
    wait_idle(8000, "traffic after the first reset");

    // Completions for tags that are not outstanding, then the same-ID wait on port 0
    drained_hold = 2;
    drained_with_last = 1'b0;
    foreach (last_port0_write_tag[i]) bogus_tags.push_back(last_port0_write_tag[i]);
    for (int t = 0; t < 4; t++) bogus_tags.push_back(pick(0, TAG_COUNT - 1));
    cycles(20);
    same_id_probe(12);

    // Requests raised in the first reset cycle and held are taken in the first cycle after the reset
    sb_ready_percent = 100;
    @(negedge clk);
    rst_n = 1'b0;
    cycles(2);
    push_read(1, shape(7, pick_address(3, 4, 1, 1), 3, 4, 1, 5, 1));
    push_write(2, shape(8, pick_address(1, 4, 1, 2), 1, 4, 1, 9, 2));
    register_write(8'h24, field_value(511), 9);
    push_read(3, shape(10, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 13, 3));
    cycles(1);
    rst_n = 1'b1;
    while (!qrb_ref::in_reset) cycles(1);
    wait_running();
    cycles(2);
    if (last_ar_edge[1] != qrb_ref::run_start || last_aw_edge[2] != qrb_ref::run_start || last_aw_edge[0] != qrb_ref::run_start ||
        last_ar_edge[3] != qrb_ref::run_start)
      bench_fail($sformatf("held requests taken at %0d %0d %0d %0d, expected all at the first edge after reset, %0d", last_ar_edge[1],
                           last_aw_edge[2], last_aw_edge[0], last_ar_edge[3], qrb_ref::run_start));
    wait_idle(2000, "first-cycle accesses");

    // Reset while sideband answers wait on every channel and a long write is still taking beats
    sb_ready_percent = 0;
    for (int k = 0; k < 4; k++) begin
      push_read(k, shape(20 + k, pick_address(0, 4, 3, k), 0, 4, 3, 4 * k + 1, 1));
      push_write(k, shape(30 + k, pick_address(0, 6, 1, k), 0, 6, 1, 4 * k + 2, 2));
    end
    beat_gap[3] = 85;
    push_write(3, shape(22, pick_address(15, 4, 1, 3), 15, 4, 1, 14, 0));
    start = now;
    while (!(last_aw_edge[3] > start && beats_owed[3] >= 4 && beats_owed[3] <= 12) && now - start < 600) cycles(1);
    if (beats_owed[3] < 4) bench_fail("the 16-beat write on port 3 was not part way through its W beats at the reset");
    reset_bridge(1);
    sb_ready_percent = 100;
    beat_gap[3] = 0;

    // The next write on port 3 must get its own beats, not the rest of the cut one
    push_write(3, shape(23, pick_address(3, 4, 1, 3), 3, 4, 1, 14, 0));
    wait_running();
    cycles(100);
    wait_idle(4000, "traffic after the stalled reset");

    // Reset while a 16-beat write is leaving: the far side completes the cut write and traffic resumes
    cut_before = writes_cut;
    push_write(1, shape(24, pick_address(15, 4, 1, 1), 15, 4, 1, 6, 0));
    start = now;
    while (!write_part_sent(6, 12) && now - start < 600) cycles(1);
    if (!write_part_sent(6, 12)) bench_fail("the 16-beat write never had between 6 and 12 beats left to send");
    reset_bridge(2);
    push_write(1, shape(25, pick_address(15, 4, 1, 1), 15, 4, 1, 6, 0));
    push_read(2, shape(26, pick_address(3, 4, 1, 2), 3, 4, 1, 9, 1));
    wait_running(800);
    wait_idle(4000, "traffic after a reset between the beats of a write");
    if (writes_cut == cut_before) bench_fail("no write was cut between its beats by the reset");

    // A read of port 0 still owed at the reset. Right after the release a refused read, a register
    // write and a memory read arrive, and neither a flit nor a sideband answer may leave before
    // cpl_drained, which rises with the stale completion.
    trip_channel[0] = 300;
    push_read(0, shape(27, pick_address(0, 4, 1, 0), 0, 4, 1, 2, 1));
    start = now;
    while (owed_count == 0 && now - start < 200) cycles(1);
    trip_channel[0] = 0;
    drained_hold = 80;
    drained_with_last = 1'b1;
    stale_before = qrb_ref::stale_drops;
    reset_bridge(2);
    answers_before = answer_log.size();
    push_read(0, shape(28, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 2, 1));
    register_write(8'h32, field_value(256), 29);
    push_read(1, shape(30, pick_address(0, 4, 1, 1), 0, 4, 1, 5, 1));
    wait_running(800);
    if (last_ar_edge[0] >= qrb_ref::drained_edge || last_aw_edge[0] >= qrb_ref::drained_edge || last_ar_edge[1] >= qrb_ref::drained_edge)
      bench_fail("the requests after the release were not taken before cpl_drained");
    if (qrb_ref::stale_drops == stale_before) bench_fail("the stale completion of port 0 was not sent");
    wait_idle(2000, "answers held for cpl_drained");
    if (answer_log.size() != answers_before + 2) bench_fail($sformatf("%0d sideband answers after the release, expected 2",
                                                                      answer_log.size() - answers_before));
    drained_hold = 2;
    drained_with_last = 1'b0;

    // cpl_drained is latched, so dropping it later stops nothing
    feed_reads = 4'hF;
    feed_writes = 4'hE;
    cycles(200);
    drained_force_low = 1'b1;
    earlier = flits_seen;
    cycles(300);
    if (flits_seen - earlier < 100) bench_fail($sformatf("%0d flits in 300 cycles with cpl_drained low after it was latched",
                                                        flits_seen - earlier));
    drained_force_low = 1'b0;
    if (qrb_ref::resets_seen < 6) bench_fail("fewer resets than planned");
    finish_run();
  endtask

  task automatic test_regs();
    int refused;
    int accepted;
    int grants;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 30;
    trip_high = 30;
    sb_ready_percent = 70;
    power_up();
    cycles(10);

    // Packets of every accepted size and burst, extra value bits set
    register_write(8'h03, bucket_value(300, 40), 1, 4, 1);
    register_write(8'h17, bucket_value(128, 16), 2, 2, 0);
    register_write(8'h22, field_value(700), 3, 0, 1);
    register_write(8'h24, field_value(1023), 4, 3, 0);
    register_write(8'h25, field_value(1024), 5, 1, 1);
    register_write(8'h39, field_value(100), 6, 4, 1);
    push_write(0, shape(7, {28'hFFF_FFFF, 8'h05, 4'h4}, 0, 2, 1, 3, 1), bucket_value(256, 64), 1'b1);
    accepted = 7;

    // Packets that the window refuses
    register_write(8'h26, field_value(1), 10);
    register_write(8'h2F, field_value(1), 11);
    register_write(8'h40, field_value(1), 12);
    register_write(8'h7F, field_value(1), 13);
    register_write(8'hFF, field_value(1), 14);
    push_write(0, shape(15, {28'hFFF_FFFF, 12'h030}, 1, 4, 1, 0, 0));
    push_write(0, shape(16, {28'hFFF_FFFF, 12'h200}, 3, 4, 1, 0, 0));
    push_write(0, shape(17, {28'hFFF_FFFF, 12'h000}, 0, 4, 2, 0, 0));
    push_write(0, shape(18, {28'hFFF_FFFF, 12'h000}, 0, 4, 3, 0, 0));
    push_write(0, shape(19, {28'hFFF_FFFF, 12'h000}, 0, 5, 1, 0, 0));
    push_read(0, shape(20, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 0, 0));
    push_read(0, shape(21, {28'hFFF_FFFF, 12'h250}, 7, 4, 1, 0, 0));
    refused = 12;

    // The same addresses on port 1 are memory
    push_read(1, shape(22, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 4, 0));
    push_write(1, shape(23, {28'hFFF_FFFF, 12'h240}, 0, 4, 1, 4, 0));
    wait_idle(3000, "register packets");
    if (answers(2'd0) != accepted || answers(2'd2) != refused)
      bench_fail($sformatf("%0d OKAY and %0d SLVERR answers, expected %0d and %0d", answers(2'd0), answers(2'd2), accepted, refused));

    same_id_probe(4);
    same_id_probe(33);

    // Bucket, weight, window, step and target writes in mid-traffic
    feed_sources[1] = 16'h0040;
    source_classes[6] = 4'b0010;
    feed_sources[2] = 16'h0200;
    source_classes[9] = 4'b0100;
    feed_sources[3] = 16'hF000;
    read_len_low = 3;
    read_len_high = 3;
    write_len_low = 3;
    write_len_high = 3;
    feed_reads = 4'b1010;
    feed_writes = 4'b0100;
    cycles(400);
    register_write(8'h06, bucket_value(8, 4));
    cycles(100);
    measure(500);
    grants = measured_grants[0][6];
    if (grants > 6) bench_fail($sformatf("source 6 had %0d read grants in 500 cycles at a rate of 8/256 beat per cycle", grants));
    register_write(8'h06, bucket_value(1023, 255));
    register_write(8'h19, bucket_value(4, 2));
    cycles(100);
    measure(500);
    if (measured_grants[0][6] < 40) bench_fail($sformatf("source 6 had only %0d read grants after its rate went up", measured_grants[0][6]));
    if (measured_grants[1][9] > 2) bench_fail($sformatf("source 9 had %0d write grants at a rate of 4/256", measured_grants[1][9]));
    register_write(8'h19, bucket_value(0, 0));
    cycles(300);
    register_write(8'h19, bucket_value(1023, 255));
    register_write(8'h24, field_value(127));
    register_write(8'h21, field_value(16));
    register_write(8'h20, field_value(32));
    cycles(800);
    register_write(8'h25, field_value(30));
    register_write(8'h36, field_value(0));
    cycles(600);
    if (qrb_ref::urgency_rises[6] == 0) bench_fail("source 6 urgency never rose after its target went to 0");
    register_write(8'h36, field_value(65535));
    cycles(600);
    if (qrb_ref::urgency_falls[6] == 0) bench_fail("source 6 urgency never fell after its target went up");

    // Shallow buckets everywhere, then writes of the other registers with every ignored bit set
    stop_feeding();
    wait_idle(4000, "register effects");
    for (int s = 0; s < 32; s++) register_write(s, bucket_value(48, 5));
    for (int c = 0; c < 4; c++) register_write(8'h20 + c, 32'hFFFF_0000 | 32'(1024));
    register_write(8'h24, 32'hFFFF_0000 | 32'(1023));
    register_write(8'h25, 32'hFFFF_0000 | 32'(1024));
    for (int s = 0; s < 16; s++) register_write(8'h30 + s, 32'hFFFF_0000 | 32'(256));
    wait_idle(4000, "shallow buckets");
    cycles(400);
    for (int k = 0; k < 4; k++) feed_sources[k] = 16'hF << (4 * k);
    for (int s = 0; s < 16; s++) source_classes[s] = 4'hF;
    read_len_low = 3;
    read_len_high = 5;
    write_len_low = 3;
    write_len_high = 5;
    feed_reads = 4'hF;
    feed_writes = 4'hF;
    cycles(1500);
    finish_run();
  endtask

  task automatic test_buckets();
    int rates [16] = '{256, 8, 12, 16, 32, 64, 100, 128, 200, 256, 300, 512, 700, 900, 1023, 16};
    int depths [16] = '{64, 2, 4, 8, 16, 32, 64, 255, 2, 4, 16, 64, 128, 200, 255, 20};
    int edges;
    int depth;
    int len;
    int okays;
    int others;
    real allowed;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 24;
    trip_high = 24;
    power_up();
    cycles(10);
    for (int s = 1; s < 16; s++) register_write(8'h00 + s, bucket_value(rates[s], depths[s]));
    wait_idle(2000, "bucket setup");

    // Rates across the range, every source backlogged
    feed_sources[0] = 16'h000E;
    read_len_low = 0;
    read_len_high = 7;
    feed_reads = 4'hF;
    cycles(200);
    qrb_ref::clear_bucket_lows();
    measure(4000);
    for (int s = 1; s < 16; s++) begin
      allowed = real'(rates[s]) * real'(measured_cycles) / 256.0 + real'(depths[s]) + 16.0;
      $display("testbench: source %0d rate %0d depth %0d: %0d read beats granted in %0d cycles", s, rates[s], depths[s],
               measured_command_beats[0][s], measured_cycles);
      if (real'(measured_command_beats[0][s]) > allowed)
        bench_fail($sformatf("source %0d was granted %0d beats, more than its bucket allows (%.0f)", s, measured_command_beats[0][s], allowed));
    end
    stop_feeding();
    for (int s = 1; s < 16; s++) register_write(8'h00 + s, bucket_value(1023, 255));
    wait_idle(4000, "rate phase");

    // Three 16-beat reads of one source in three classes from a 20-beat balance
    register_write(8'h0F, bucket_value(16, 20));
    wait_idle(1000, "three-class race setup");
    qrb_ref::clear_bucket_lows();
    cycles(400);
    for (int c = 0; c < 3; c++) push_read(3, shape(40 + c, pick_address(15, 4, 1, 3), 15, 4, 1, 15, c));
    wait_idle(2000, "three-class race");
    edges = source_flit_edges[15].size();
    if (edges < 3) bench_fail("the three 16-beat reads were not all seen");
    else if (source_flit_edges[15][edges - 1] - source_flit_edges[15][edges - 2] < 150)
      bench_fail($sformatf("third 16-beat read of source 15 granted %0d cycles after the second, from a negative balance",
                           source_flit_edges[15][edges - 1] - source_flit_edges[15][edges - 2]));

    // The same race at other depths, rates and lengths, reads and writes, judged by the model
    for (int trial = 0; trial < 6; trial++) begin
      depth = trial == 5 ? 255 : pick(17, 120);
      register_write(8'h0F, bucket_value(pick(8, 200), depth));
      register_write(8'h1F, bucket_value(pick(8, 200), depth));
      wait_idle(1000, "burst race setup");
      cycles(depth * 32 + 20);
      len = pick(0, 15);
      for (int c = 0; c < 4; c++) begin
        push_read(3, shape(44 + c, pick_address(len + 48, 4, 1, 3), len + 48, 4, 1, 15, c));
        push_write(3, shape(44 + c, pick_address(len, 4, 1, 3), len, 4, 1, 15, c));
      end
      wait_idle(8000, "burst race");
    end
    for (int trial = 0; trial < 12; trial++) begin
      depth = trial < 9 ? 32 + 16 * (trial / 3) + 1 : 100;
      len = depth - 2 + trial % 3;
      register_write(8'h0F, bucket_value(64, depth));
      wait_idle(1000, "empty-bucket race setup");
      cycles(depth * 4 + 20);
      push_read(3, shape(50, pick_address(len, 4, 1, 3), len, 4, 1, 15, 0));
      push_read(3, shape(51, pick_address(0, 4, 1, 3), 0, 4, 1, 15, 1));
      push_read(3, shape(52, pick_address(7, 4, 1, 3), 7, 4, 1, 15, 2));
      wait_idle(2000, "empty-bucket race");
    end
    register_write(8'h0F, bucket_value(1023, 255));
    register_write(8'h1F, bucket_value(256, 64));
    bucket_races();
    bucket_slots();
    bucket_fractions();
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 16; s++)
        if (qrb_ref::bucket_low[d][s] < -qrb_ref::burst_high[d][s] * 256)
          bench_fail($sformatf("bucket %0d of source %0d fell to %0d, below one burst of %0d beats", d, s, qrb_ref::bucket_low[d][s],
                               qrb_ref::burst_high[d][s]));

    register_write(8'h0F, bucket_value(1023, 255));

    // Rate 0 on a writer of port 0 and a reader of port 1 in mid-traffic, then the register path that undoes it
    feed_sources[0] = 16'h000E;
    feed_sources[1] = 16'h00D0;
    source_classes[5] = 4'b0010;
    write_len_low = 0;
    write_len_high = 7;
    feed_reads = 4'hF;
    feed_writes = 4'b1100;
    cycles(200);
    register_write(8'h10, bucket_value(0, 0));
    register_write(8'h05, bucket_value(0, 0));
    cycles(60);
    okays = answers(2'd0);
    for (int i = 0; i < 3; i++) begin
      push_write(0, shape(50 + i, pick_address(3, 4, 1, 0), 3, 4, 1, 0, 3));
      push_read(1, shape(50 + i, pick_address(0, 4, 1, 1), 0, 4, 1, 5, 1));
    end
    // A refused read right behind reads of a source whose bucket is empty waits for their completions
    push_read(1, shape(53, {28'hFFF_FFFF, 12'h000}, 3, 4, 3, 5, 1));
    register_write(8'h10, bucket_value(256, 64));
    cycles(300);
    register_write(8'h05, bucket_value(256, 64));
    $display("testbench: cycle %0d: rate 0 in force, restoring writes queued", now);
    start_measure();
    while (answers(2'd0) < okays + 2 && measured_cycles < 9000) cycles(1);
    stop_measure();
    others = measured_flits - measured_grants[1][0] - measured_grants[0][5];
    $display("testbench: register path restored rate 0 sources after %0d cycles, %0d other flits meanwhile", measured_cycles, others);
    if (answers(2'd0) < okays + 2) bench_fail("the register writes behind rate-0 traffic did not complete");
    if (others < measured_cycles / 4) bench_fail($sformatf("other sources sent only %0d flits in %0d cycles while rate 0 held",
                                                           others, measured_cycles));
    stop_feeding();
    wait_idle(12000, "rate 0 phase");
    check_answer_after(1, 53, 52, 5);

    // The same with a source that is eligible: the memory read is counted from its handshake, before it is queued
    for (int k = 1; k < 4; k++) begin
      push_read(k, shape(54, pick_address(0, 4, 1, k), 0, 4, 1, 4 * k, 2));
      push_read(k, shape(55, {28'hFFF_FFFF, 12'h000}, 0, 4, 3, 4 * k, 2));
    end
    wait_idle(2000, "refused reads behind memory reads");
    for (int k = 1; k < 4; k++) check_answer_after(k, 55, 54, 4 * k);

    refill_after_grant();
    finish_run(20000);
  endtask

  // Every bucket in turn: three 16-beat commands of one source from a full 20-beat bucket at 1/4
  // beat per cycle. The second grant, which is charged while the first still is, comes from class
  // 1, 2 or 3 in turn, and the third command sits in the next class or behind the second. Two
  // grants leave the bucket 12 beats short whatever their spacing, so the third leaves at least 49
  // cycles after the first. Reads race four sources at a time, one port each. A write races alone
  // with its three commands on ports 1 to 3, so that their beats arrive together.
  task automatic bucket_races();
    int edges [$];
    int mark;
    int source;
    int first;
    int count;
    int port;
    int classes [3];
    logic write;
    for (int layout = 1; layout < 4; layout++)
      for (int group = 0; group < 20; group++) begin
        write = group >= 4;
        first = write ? group - 4 : 4 * group;
        count = write ? 1 : 4;
        classes = '{0, layout, layout == 3 ? 3 : layout + 1};
        for (int k = 0; k < count; k++) register_write(16 * int'(write) + first + k, bucket_value(64, 20));
        wait_idle(2000, "bucket race setup");
        cycles(150);
        mark = now;
        for (int k = 0; k < count; k++)
          for (int c = 0; c < 3; c++) begin
            source = first + k;
            port = write ? c + 1 : k;
            if (write) push_write(port, shape(40 + c, pick_address(15, 4, 1, port), 15, 4, 1, source, classes[c]));
            else push_read(port, shape(40 + c, pick_address(15, 4, 1, port), 15, 4, 1, source, classes[c]));
          end
        wait_idle(3000, "bucket race");
        for (int k = 0; k < count; k++) begin
          source = first + k;
          edges.delete();
          foreach (source_flit_edges[source][i]) if (source_flit_edges[source][i] > mark) edges.push_back(source_flit_edges[source][i]);
          if (edges.size() != 3) bench_fail($sformatf("%0d of the three %s of source %0d were seen", edges.size(),
                                                       write ? "writes" : "reads", source));
          else if (edges[2] - edges[0] < 49)
            bench_fail($sformatf("third 16-beat %s of source %0d granted %0d cycles after the first, from a negative balance",
                                 write ? "write" : "read", source, edges[2] - edges[0]));
        end
      end
  endtask

  // One bucket at a time with 1 beat of depth at 1 beat per cycle, and two-beat commands of its source
  // in every class. Every grant leaves the count at -1 beat, so the next cycle must not grant that
  // bucket again, whichever slot its other commands sit in. The other buckets stay full at 255
  // beats, a level with every bit set, so that a slot reading the level of a wrong bucket shows.
  // Writes of one source need not fill all four slots of a class, since they wait for buffer
  // space, so the writes run a second time with two slots of every class held by reads of an
  // empty bucket, which leaves them the other two.
  task automatic bucket_slots();
    int edges [$];
    int mark;
    int start;
    int b;
    logic write;
    int source;
    for (int i = 0; i < 32; i++) register_write(i, bucket_value(1023, 255));
    wait_idle(2000, "bucket slot setup");
    for (int sweep = 0; sweep < 48; sweep++) begin
      b = sweep < 32 ? sweep : sweep - 16;
      write = b >= 16;
      source = b % 16;
      if (sweep == 32) begin
        register_write(8'h00, bucket_value(0, 0));
        wait_idle(1000, "empty bucket for the held slots");
        push_read(0, shape(8, {1'b0, 27'($urandom), 12'h000}, 255, 4, 1, 0, 0));
        wait_idle(1000, "empty bucket for the held slots");
        for (int i = 0; i < 2; i++)
          for (int k = 0; k < 4; k++) push_read(k, shape(9 + i, pick_address(0, 4, 1, k), 0, 4, 1, 0, k));
        cycles(60);
      end

      // register answers on port 0 come in order, so the answer with ID 63 is this write's
      register_write(b, bucket_value(256, 1), 63);
      start = now;
      while (!(answer_log.size() != 0 && answer_log[$].id == 6'd63 && answer_log[$].edge_number > start) && now - start < 500) cycles(1);
      mark = now;
      for (int i = 0; i < 6; i++)
        for (int k = 0; k < 4; k++)
          if (write) push_write(k, shape(i, pick_address(1, 4, 1, k), 1, 4, 1, source, k));
          else push_read(k, shape(i, pick_address(1, 4, 1, k), 1, 4, 1, source, k));

      // the held reads never finish here, so wait for the 24 flits rather than for an idle bridge
      start = now;
      edges.delete();
      while (edges.size() < 24 && now - start < 2000) begin
        cycles(1);
        edges.delete();
        foreach (source_flit_edges[source][i]) if (source_flit_edges[source][i] > mark) edges.push_back(source_flit_edges[source][i]);
      end
      if (edges.size() != 24) bench_fail($sformatf("%0d of 24 commands of bucket %0d seen", edges.size(), b));
      for (int i = 1; i < edges.size(); i++)
        if (edges[i] == edges[i - 1] + 1) bench_fail($sformatf("bucket %0d granted in cycles %0d and %0d from 1 beat of depth", b,
                                                                   edges[i - 1] - 1, edges[i] - 1));
      register_write(b, bucket_value(1023, 255));
    end
    register_write(8'h00, bucket_value(1023, 255));
    wait_idle(2000, "held slots released");
    for (int s = 0; s < 16; s++) begin
      register_write(8'h00 + s, s == 0 ? bucket_value(256, 64) : bucket_value(1023, 255));
      register_write(8'h10 + s, bucket_value(256, 64));
    end
  endtask

  // Refill to the exact fraction. From a full bucket of 1 beat one long command leaves the count an
  // exact multiple of the rate below 0, so the one-beat command behind it must leave exactly when the
  // count is back at 0, and a fraction lost anywhere in the refill makes it a cycle late. Reads use
  // 256 beats at 255/256 beat per cycle, writes 16 beats at 15/256 and at 240/256, so that every
  // fraction bit of the rate is set in some pass. Four sources run at a time, 12 cycles apart.
  task automatic bucket_fractions();
    int rates [3] = '{255, 15, 240};
    int edges [$];
    int mark;
    int source;
    int len;
    int gap;
    logic write;
    for (int pass = 0; pass < 3; pass++) begin
      write = pass > 0;
      len = write ? 16 : 256;
      gap = (len - 1) * 256 / rates[pass] + 1;
      for (int batch = 0; batch < 4; batch++) begin
        for (int k = 0; k < 4; k++) register_write(16 * int'(write) + 4 * batch + k, bucket_value(rates[pass], 1));
        wait_idle(2000, "bucket fraction setup");
        cycles(300);
        mark = now;
        for (int k = 0; k < 4; k++) begin
          source = 4 * batch + k;
          if (write) begin
            push_write(k, shape(44, pick_address(len - 1, 4, 1, k), len - 1, 4, 1, source, k));
            push_write(k, shape(45, pick_address(0, 4, 1, k), 0, 4, 1, source, k));
          end else begin
            push_read(k, shape(44, pick_address(len - 1, 4, 1, k), len - 1, 4, 1, source, k));
            push_read(k, shape(45, pick_address(0, 4, 1, k), 0, 4, 1, source, k));
          end
          cycles(12);
        end
        wait_idle(2000, "bucket fractions");
        for (int k = 0; k < 4; k++) begin
          source = 4 * batch + k;
          edges.delete();
          foreach (source_flit_edges[source][i]) if (source_flit_edges[source][i] > mark) edges.push_back(source_flit_edges[source][i]);
          if (edges.size() != 2) bench_fail($sformatf("%0d of the two %s of source %0d were seen", edges.size(), write ? "writes" : "reads",
                                                       source));
          else if (edges[1] - edges[0] != gap)
            bench_fail($sformatf("%s of source %0d after a %0d-beat one at rate %0d left %0d cycles after it, expected %0d",
                                 write ? "write" : "read", source, len, rates[pass], edges[1] - edges[0], gap));
        end
      end
    end
  endtask

  // Source 14 has a full read bucket of 2 beats at 2 beats per cycle. Completions are held back with
  // every tag out, and two completions two cycles apart set its grants: one beat in cycle g, none in
  // g + 1, sixteen beats in g + 2. The count after g + 2 is then exactly 2 - 16 beats, and a third
  // read may be granted only when the refill has brought it back to 0.
  task automatic refill_after_grant();
    int edges [$];
    int mark;
    int start;
    register_write(8'h0E, bucket_value(512, 2));
    for (int s = 0; s < 16; s++) register_write(8'h30 + s, field_value(65535));
    wait_idle(2000, "refill setup");
    cycles(200);
    cpl_hold = 1'b1;
    for (int i = 0; i < TAG_COUNT; i++) push_read(i % 3, shape(56, pick_address(0, 4, 1, i % 3), 0, 4, 1, 4 * (i % 3) + 1, 3));
    start = now;
    while (!(queues_empty() && qrb_ref::tags_out == TAG_COUNT) && now - start < 1000) cycles(1);
    if (qrb_ref::tags_out != TAG_COUNT) bench_fail($sformatf("only %0d tags out with completions held back", qrb_ref::tags_out));
    mark = now;
    push_read(3, shape(57, pick_address(0, 4, 1, 3), 0, 4, 1, 14, 0));
    push_read(3, shape(58, pick_address(15, 4, 1, 3), 15, 4, 1, 14, 0));
    push_read(3, shape(59, pick_address(0, 4, 1, 3), 0, 4, 1, 14, 0));
    cycles(100);
    cpl_release.push_back(now + 2);
    cpl_release.push_back(now + 4);
    cycles(8);
    cpl_hold = 1'b0;
    cpl_release.delete();
    wait_idle(2000, "refill after a grant");
    foreach (source_flit_edges[14][i]) if (source_flit_edges[14][i] > mark) edges.push_back(source_flit_edges[14][i]);
    if (edges.size() != 3) bench_fail($sformatf("%0d of the three reads of source 14 were seen", edges.size()));
    else begin
      $display("testbench: source 14 flits at %0d, %0d, %0d", edges[0], edges[1], edges[2]);
      if (edges[1] != edges[0] + 2) bench_fail("source 14 was not granted in cycles g and g + 2");
      // from -14 beats at 2 beats per cycle the count is 0 seven edges after the long read's grant
      if (edges[2] != edges[1] + 8)
        bench_fail($sformatf("third read of source 14 left %0d cycles after the sixteen-beat read, expected 8", edges[2] - edges[1]));
    end
    register_write(8'h0E, bucket_value(1023, 255));
  endtask

  // Per-window usage against the weights in force. Classes from first_class up must stay within one burst.
  task automatic check_windows(int from_window, int to_window, int first_class, string what);
    int checked;
    checked = 0;
    for (int w = from_window; w < to_window; w++) begin
      if (qrb_ref::window_was_unsure(w)) continue;
      checked++;
      $display("testbench: %s window %0d at %0d: usage %0d %0d %0d %0d, weights %0d %0d %0d %0d", what, w, qrb_ref::window_start_of(w),
               qrb_ref::window_usage(w, 0), qrb_ref::window_usage(w, 1), qrb_ref::window_usage(w, 2), qrb_ref::window_usage(w, 3),
               qrb_ref::window_weight(w, 0), qrb_ref::window_weight(w, 1), qrb_ref::window_weight(w, 2), qrb_ref::window_weight(w, 3));
      // Grants of starved commands are charged but not bounded by the weight
      for (int c = first_class; c < 4; c++)
        if (qrb_ref::window_usage(w, c) - qrb_ref::window_starved_of(w, c) > qrb_ref::window_weight(w, c) + qrb_ref::window_burst_of(w, c))
          bench_fail($sformatf("%s window %0d: class %0d used %0d beats (%0d of them starved) against a weight of %0d", what, w, c,
                               qrb_ref::window_usage(w, c), qrb_ref::window_starved_of(w, c), qrb_ref::window_weight(w, c)));
    end
    if (checked < 2) bench_fail($sformatf("%s: only %0d windows could be checked", what, checked));
  endtask

  task automatic test_weights();
    int first;
    int total;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = NUM_TAGS - 8;
    trip_high = NUM_TAGS - 8;
    power_up();
    cycles(10);
    for (int s = 0; s < 16; s++) register_write(8'h00 + s, bucket_value(1023, 255));
    register_write(8'h24, field_value(255));
    register_write(8'h20, field_value(512));
    register_write(8'h21, field_value(256));
    register_write(8'h22, field_value(128));
    register_write(8'h23, field_value(128));
    wait_idle(2000, "weight setup");
    // Each class has its own port, so a full class queue cannot hold up another class at the AR channel
    for (int k = 0; k < 4; k++) feed_sources[k] = 16'h1111 << k;
    for (int s = 0; s < 16; s++) source_classes[s] = 4'(1 << (s % 4));
    read_len_low = 3;
    read_len_high = 3;
    feed_level = 4;
    feed_reads = 4'hF;

    // Weights that fill the window exactly
    cycles(1300);
    first = qrb_ref::window_count;
    cycles(6 * 256);
    check_windows(first, qrb_ref::window_count, 0, "full weights");
    for (int w = first; w < qrb_ref::window_count; w++)
      for (int c = 0; c < 4; c++)
        if (qrb_ref::window_usage(w, c) < qrb_ref::window_weight(w, c) / 2)
          bench_fail($sformatf("window %0d: busy class %0d got only %0d of its weight %0d", w, c, qrb_ref::window_usage(w, c),
                               qrb_ref::window_weight(w, c)));

    // Small weights written mid-window; class 0 takes what is left
    cycles(100);
    register_write(8'h20, field_value(64));
    register_write(8'h21, field_value(32));
    register_write(8'h22, field_value(16));
    register_write(8'h23, field_value(8));
    cycles(3 * 256);
    first = qrb_ref::window_count;
    cycles(6 * 256);
    check_windows(first, qrb_ref::window_count, 1, "small weights");

    // Weight 0 and a shorter window
    register_write(8'h21, field_value(0));
    register_write(8'h24, field_value(127));
    cycles(3 * 256);
    first = qrb_ref::window_count;
    cycles(8 * 128);
    check_windows(first, qrb_ref::window_count, 1, "weight 0");

    // A longer window with uneven weights that fill it, run past cycle 16384 so that latencies are
    // also measured at large cycle counts
    register_write(8'h20, field_value(500));
    register_write(8'h21, field_value(1200));
    register_write(8'h22, field_value(300));
    register_write(8'h23, field_value(48));
    register_write(8'h24, field_value(511));
    cycles(3 * 512);
    first = qrb_ref::window_count;
    while (now < 17500) cycles(64);
    check_windows(first, qrb_ref::window_count, 0, "long window");

    // One-cycle windows with a weight of 1 beat per class. Every grant falls in the last cycle of
    // its window and is charged to it, so every class starts each cycle within its weight and
    // class 0 wins whenever it has a candidate. Charged to the next window instead, class 0 would
    // lose every other cycle. Class 0 has two ports here to keep a candidate in every cycle.
    for (int c = 0; c < 4; c++) register_write(8'h20 + c, field_value(1));
    register_write(8'h24, field_value(0));
    for (int s = 1; s < 16; s += 4) source_classes[s] = 4'b0001;
    cycles(3 * 512);
    measure(1000);
    first = 0;
    total = 0;
    for (int s = 0; s < 16; s++) begin
      total += measured_grants[0][s];
      if (s % 4 < 2) first += measured_grants[0][s];
    end
    $display("testbench: one-cycle windows, class 0 %0d of %0d grants", first, total);
    if (first * 100 < total * 95) bench_fail($sformatf("one-cycle windows: class 0 had only %0d of %0d grants", first, total));
    finish_run();
  endtask

  task automatic test_urgency();
    int total;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 100;
    trip_high = 100;
    power_up();
    cycles(10);
    for (int c = 0; c < 4; c++) register_write(8'h20 + c, field_value(65535));
    register_write(8'h00, bucket_value(128, 8));
    register_write(8'h05, bucket_value(256, 8));
    register_write(8'h35, field_value(100));
    register_write(8'h30, field_value(65535));
    register_write(8'h25, field_value(400));
    wait_idle(2000, "urgency setup");
    feed_sources[0] = 16'h0001;
    source_classes[0] = 4'b0001;
    feed_sources[1] = 16'h0020;
    source_classes[5] = 4'b0010;
    read_len_low = 0;
    read_len_high = 0;
    feed_level = 4;
    feed_reads = 4'b0011;

    // Equal urgency: class 0 wins whenever its bucket allows
    cycles(300);
    measure(1500);
    total = measured_grants[0][0] + measured_grants[0][5];
    $display("testbench: equal urgency, source 0 (class 0) %0d grants, source 5 (class 1) %0d", measured_grants[0][0], measured_grants[0][5]);
    if (measured_grants[0][0] * 100 < total * 35) bench_fail("class 0 source lost its share at equal urgency");

    // Source 5 late against a target of 0: its urgency climbs and it overtakes class 0
    register_write(8'h35, field_value(0));
    cycles(500);
    measure(1500);
    total = measured_grants[0][0] + measured_grants[0][5];
    $display("testbench: source 5 urgent, source 0 %0d grants, source 5 %0d, urgency %0d", measured_grants[0][0], measured_grants[0][5],
             qrb_ref::urgency[5]);
    if (qrb_ref::urgency[5] != 7) bench_fail($sformatf("source 5 urgency %0d, expected 7", qrb_ref::urgency[5]));
    if (measured_grants[0][0] * 100 > total * 3) bench_fail("source 0 kept its grants against a more urgent source");

    // Target far above the latency: urgency steps back down
    register_write(8'h35, field_value(65535));
    cycles(400);
    measure(1500);
    total = measured_grants[0][0] + measured_grants[0][5];
    $display("testbench: source 5 early, source 0 %0d grants, source 5 %0d, urgency %0d", measured_grants[0][0], measured_grants[0][5],
             qrb_ref::urgency[5]);
    if (qrb_ref::urgency[5] != 0) bench_fail($sformatf("source 5 urgency %0d, expected 0", qrb_ref::urgency[5]));
    if (measured_grants[0][0] * 100 < total * 35) bench_fail("class 0 source did not regain its share");

    // A step above 32767 keeps the urgency where it is for hundreds of completions
    register_write(8'h25, field_value(33000));
    register_write(8'h35, field_value(0));
    cycles(100);
    measure(400);
    total = measured_grants[0][0] + measured_grants[0][5];
    $display("testbench: step 33000, source 0 %0d grants, source 5 %0d, urgency %0d", measured_grants[0][0], measured_grants[0][5],
             qrb_ref::urgency[5]);
    if (measured_grants[0][0] * 100 < total * 35) bench_fail("class 0 source lost its share under a step of 33000");

    // A step of 0 is taken as 1
    register_write(8'h25, field_value(0));
    register_write(8'h35, field_value(99));
    cycles(400);
    if (qrb_ref::urgency[5] != 7) bench_fail($sformatf("source 5 urgency %0d with a step of 0, expected 7", qrb_ref::urgency[5]));
    if (qrb_ref::urgency_rises[5] < 14 || qrb_ref::urgency_falls[5] < 7)
      bench_fail($sformatf("source 5 urgency rose %0d and fell %0d times", qrb_ref::urgency_rises[5], qrb_ref::urgency_falls[5]));

    stalled_step_write();

    // Every source late and held at urgency 7, so class rank decides again. One class per port, and
    // weights give every class its share so that every source completes.
    stop_feeding();
    wait_idle(4000, "urgency phases");
    register_write(8'h24, field_value(255));
    for (int c = 0; c < 4; c++) register_write(8'h20 + c, field_value(128));
    for (int s = 0; s < 16; s++) begin
      register_write(8'h00 + s, bucket_value(512, 16));
      register_write(8'h30 + s, field_value(0));
    end
    for (int k = 0; k < 4; k++) feed_sources[k] = 16'h1111 << k;
    for (int s = 0; s < 16; s++) source_classes[s] = 4'(1 << (s % 4));
    read_len_low = 0;
    read_len_high = 3;
    feed_reads = 4'hF;
    cycles(2000);
    for (int s = 0; s < 16; s++)
      if (qrb_ref::urgency[s] != 7) bench_fail($sformatf("source %0d urgency %0d after a long run late, expected 7", s, qrb_ref::urgency[s]));
    finish_run();
  endtask

  // A STEP packet whose OKAY waits behind a stalled sideband while answers of other channels arrive.
  // The step must still be written when its OKAY is offered: from a step of 65535, a step of 1
  // lifts late source 5 to urgency 7 within a few completions, and source 0 loses its grants.
  task automatic stalled_step_write();
    int total;
    int start;
    int answers_before;
    register_write(8'h35, field_value(65535));
    cycles(400);
    stop_feeding();
    wait_idle(4000, "urgency before the stalled step write");
    register_write(8'h25, field_value(65535));
    register_write(8'h35, field_value(0));
    wait_idle(1000, "step of 65535");
    if (qrb_ref::urgency[5] != 0) bench_fail($sformatf("source 5 urgency %0d before the stalled step write, expected 0", qrb_ref::urgency[5]));

    sb_ready_percent = 0;
    push_read(2, shape(60, pick_address(0, 4, 3, 2), 0, 4, 3, 8, 2));
    start = now;
    while (!sb_valid && now - start < 200) cycles(1);
    if (!sb_valid) bench_fail("the refused read on port 2 was never answered");
    answers_before = answer_log.size();
    register_write(8'h25, field_value(1), 61);
    cycles(30);
    push_read(0, shape(62, pick_address(0, 4, 3, 0), 0, 4, 3, 0, 0));
    push_read(1, shape(63, pick_address(0, 4, 3, 1), 0, 4, 3, 4, 0));
    push_write(1, shape(63, pick_address(0, 4, 3, 1), 0, 4, 3, 4, 0));
    push_write(2, shape(60, pick_address(0, 4, 3, 2), 0, 4, 3, 8, 2));
    push_read(3, shape(61, pick_address(0, 4, 3, 3), 0, 4, 3, 12, 3));
    push_write(3, shape(61, pick_address(0, 4, 3, 3), 0, 4, 3, 12, 3));
    cycles(30);
    sb_ready_percent = 100;
    wait_idle(1000, "stalled step write");
    if (answer_log.size() != answers_before + 8) bench_fail($sformatf("%0d answers to the stalled sideband, expected 8",
                                                                      answer_log.size() - answers_before));

    feed_reads = 4'b0011;
    cycles(300);
    measure(1500);
    total = measured_grants[0][0] + measured_grants[0][5];
    $display("testbench: step 1 written behind a stalled sideband, source 0 %0d grants, source 5 %0d, urgency %0d",
             measured_grants[0][0], measured_grants[0][5], qrb_ref::urgency[5]);
    if (qrb_ref::urgency[5] != 7) bench_fail($sformatf("source 5 urgency %0d, expected 7", qrb_ref::urgency[5]));
    if (measured_grants[0][0] * 100 > total * 3) bench_fail("source 0 kept its grants after step 1 was written behind a stalled sideband");
  endtask

  task automatic test_credits();
    int earlier;
    default_setup();
    adapter_depth = 0;
    adapter_returns = 1'b0;
    trip_low = 20;
    trip_high = 20;
    power_up();
    cycles(10);
    read_len_low = 0;
    read_len_high = 0;
    feed_level = 4;
    feed_reads = 4'hF;

    // No credits, no flit
    cycles(300);
    if (flits_seen != 0) bench_fail($sformatf("%0d flits with no credit returned", flits_seen));

    // Five credits, five flits
    earlier = flits_seen;
    adapter_backlog = 5;
    cycles(200);
    if (flits_seen - earlier != 5) bench_fail($sformatf("%0d flits for 5 credits", flits_seen - earlier));

    // Depth R + 3 keeps one flit per cycle
    adapter_delay = 12;
    adapter_returns = 1'b1;
    adapter_depth = 15;
    adapter_backlog = 15;
    cycles(300);
    measure(1500);
    $display("testbench: R = 12, depth 15: %0d flits in %0d cycles", measured_flits, measured_cycles);
    if (measured_flits != measured_cycles) bench_fail($sformatf("only %0d flits in %0d cycles at depth R + 3", measured_flits, measured_cycles));
    adapter_delay = 30;
    adapter_depth = 33;
    adapter_backlog = 18;
    cycles(300);
    measure(1500);
    $display("testbench: R = 30, depth 33: %0d flits in %0d cycles", measured_flits, measured_cycles);
    if (measured_flits != measured_cycles) bench_fail($sformatf("only %0d flits in %0d cycles at depth R + 3", measured_flits, measured_cycles));
    finish_run();
  endtask

  task automatic test_tags();
    int lost;
    int expected;
    int earlier;
    default_setup();
    adapter_depth = 64;
    adapter_delay = 4;
    trip_low = NUM_TAGS;
    trip_high = NUM_TAGS;
    power_up();
    cycles(10);
    read_len_low = 0;
    read_len_high = 0;
    feed_level = 4;
    feed_reads = 4'hF;

    cycles(3 * NUM_TAGS + 200);
    measure(1500);
    $display("testbench: round trip %0d: %0d commands in %0d cycles", NUM_TAGS, measured_commands, measured_cycles);
    if (measured_commands != measured_cycles)
      bench_fail($sformatf("round trip of NUM_TAGS cycles: %0d cycles without a command", measured_cycles - measured_commands));

    trip_low = NUM_TAGS + 1;
    trip_high = NUM_TAGS + 1;
    cycles(2 * NUM_TAGS + 200);
    measure(1500);
    lost = measured_cycles - measured_commands;
    expected = measured_cycles / (NUM_TAGS + 4);
    $display("testbench: round trip %0d: %0d cycles lost in %0d, about %0d expected", NUM_TAGS + 1, lost, measured_cycles, expected);
    if (lost == 0) bench_fail("no cycle lost at a round trip of NUM_TAGS + 1");
    if (lost > 3 * expected + 3) bench_fail($sformatf("%0d cycles lost at a round trip of NUM_TAGS + 1", lost));

    // Completions held back: the table runs dry at exactly NUM_TAGS + 3 outstanding, and then no
    // command leaves until a completion frees a tag
    cpl_hold = 1'b1;
    cycles(TAG_COUNT + 100);
    earlier = qrb_ref::command_flits;
    cycles(200);
    $display("testbench: completions held, %0d tags outstanding", owed_count);
    if (owed_count != TAG_COUNT) bench_fail($sformatf("%0d tags outstanding with completions held, expected %0d", owed_count, TAG_COUNT));
    if (qrb_ref::command_flits != earlier) bench_fail($sformatf("%0d commands left with every tag outstanding", qrb_ref::command_flits - earlier));
    cpl_hold = 1'b0;
    cycles(400);

    // Refused requests wait behind a full tag table on every channel
    illegal_share = 4;
    feed_writes = 4'hF;
    write_len_high = 3;
    cycles(1500);
    finish_run();
  endtask

  // Sends one request and counts the sideband answer it should get
  int expected_slverr = 0;
  int expected_okay = 0;

  task automatic send(int port, logic write, command_t c);
    qrb_ref::kind_t kind;
    kind = qrb_ref::classify(2'(port), write, c.addr, c.len, c.size, c.burst);
    if (kind == qrb_ref::REFUSED) expected_slverr++;
    if (kind == qrb_ref::REGISTER) expected_okay++;
    if (write) push_write(port, c);
    else push_read(port, c);
  endtask

  task automatic test_errors();
    logic [39:0] base;
    int port;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 20;
    trip_high = 60;
    sb_ready_percent = 50;
    full_strobes = 1'b0;
    power_up();
    cycles(10);
    trip_channel[2] = 150;
    trip_channel[5] = 150;

    for (int write = 0; write < 2; write++) begin
      port = write ? 2 : 1;
      base = {1'b0, 27'($urandom), 12'h000};
      send(port, 1'(write), shape(1, base, 3, 4, 1, 4 * port, 0));
      send(port, 1'(write), shape(2, base, 0, 4, 3, 4 * port, 0));
      send(port, 1'(write), shape(3, base, 3, 5, 1, 4 * port, 1));
      send(port, 1'(write), shape(4, base, 0, 6, 0, 4 * port, 1));
      send(port, 1'(write), shape(5, base, 0, 7, 2, 4 * port, 2));
      send(port, 1'(write), shape(6, base, 0, 4, 2, 4 * port, 2));
      send(port, 1'(write), shape(7, base, 2, 4, 2, 4 * port, 3));
      send(port, 1'(write), shape(8, base, 5, 4, 2, 4 * port, 3));
      send(port, 1'(write), shape(9, base | 40'h1, 3, 2, 2, 4 * port, 0));
      send(port, 1'(write), shape(10, base | 40'h4, 3, 4, 2, 4 * port, 0));
      send(port, 1'(write), shape(11, base | 40'h4, 3, 2, 2, 4 * port, 0));
      send(port, 1'(write), shape(12, base | 40'h10, 1, 4, 2, 4 * port, 1));
      send(port, 1'(write), shape(13, base | 40'hFF0, 1, 4, 1, 4 * port, 1));
      send(port, 1'(write), shape(14, base | 40'hFE0, 1, 4, 1, 4 * port, 1));
      send(port, 1'(write), shape(15, base | 40'hFF8, 0, 4, 1, 4 * port, 2));
      send(port, 1'(write), shape(16, base | 40'hFF8, 1, 4, 1, 4 * port, 2));
      send(port, 1'(write), shape(17, base | 40'hF10, 15, 4, 1, 4 * port, 2));
      send(port, 1'(write), shape(18, base | 40'hF00, 15, 4, 1, 4 * port, 3));
      send(port, 1'(write), shape(19, base | 40'hFFE, 1, 1, 1, 4 * port, 3));
      send(port, 1'(write), shape(20, base | 40'hFFF, 1, 0, 1, 4 * port, 3));
      send(port, 1'(write), shape(21, base, 15, 4, 0, 4 * port, 0));
      send(port, 1'(write), shape(22, base, 16, 4, 0, 4 * port, 0));
      send(port, 1'(write), shape(23, base | 40'h100, 16, 0, 1, 4 * port, 1));
      send(port, 1'(write), shape(24, base | 40'h100, 31, 0, 1, 4 * port, 1));
      send(port, 1'(write), shape(25, base, 255, 0, 1, 4 * port, 2));
      send(port, 1'(write), shape(26, base | 40'hF01, 255, 0, 1, 4 * port, 2));
      send(port, 1'(write), shape(27, base, 255, 0, 0, 4 * port, 3));
      send(port, 1'(write), shape(28, base | 40'h20, 0, 4, 1, 4 * port, 3));
      send(port, 1'(write), shape(29, base, 1, 3, 2, 4 * port, 0));
      send(port, 1'(write), shape(30, base | 40'h40, 7, 3, 2, 4 * port, 1));
      send(port, 1'(write), shape(31, base | 40'h80, 15, 2, 2, 4 * port, 2));
      send(port, 1'(write), shape(32, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 4 * port, 0));
      // INCR crossings at sizes 2 and 3 whose carry rises from the lowest bit through
      // every bit of the page offset
      send(port, 1'(write), shape(33, base | 40'hFFC, 1, 2, 1, 4 * port, 1));
      send(port, 1'(write), shape(34, base | 40'hFF8, 1, 3, 1, 4 * port, 2));
    end
    // INCR reads on port 1 that cross 4 KB with the carry generated at each bit of the
    // page offset, at every size: the address units above the bit are all ones, the
    // ones below it zero, and len is that bit alone
    for (int size = 0; size < 5; size++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic [11:0] offset;
        offset = (12'hFFF << (size + 8)) | (12'((8'hFF << bit_index) & 8'hFF) << size);
        send(1, 1'b0, shape(20 + (size * 8 + bit_index) % 40, base | 40'(offset), 1 << bit_index, size, 1, 4, bit_index % 4));
      end
    end
    wait_idle(6000, "rule cases on ports 1 and 2");

    // Port 0: register window reads and packets that break the register rules
    send(0, 1'b0, shape(40, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 1, 0));
    send(0, 1'b0, shape(41, {28'hFFF_FFFF, 12'h310}, 3, 4, 1, 1, 0));
    send(0, 1'b0, shape(42, {28'hFFF_FFFF, 12'hFF0}, 0, 4, 0, 1, 1));
    send(0, 1'b1, shape(43, {28'hFFF_FFFF, 12'h000}, 1, 4, 1, 1, 1));
    send(0, 1'b1, shape(44, {28'hFFF_FFFF, 12'h260}, 0, 4, 1, 1, 1));
    send(0, 1'b1, shape(45, {28'hFFF_FFFF, 12'hC00}, 0, 4, 1, 1, 2));
    send(0, 1'b1, shape(46, {28'hFFF_FFFF, 12'h000}, 0, 4, 3, 1, 2));
    send(0, 1'b1, shape(47, {28'hFFF_FFFF, 12'h000}, 31, 0, 1, 1, 2));
    send(0, 1'b0, shape(48, pick_address(3, 4, 1, 0), 3, 4, 1, 1, 3));
    send(0, 1'b1, shape(49, pick_address(3, 4, 1, 0), 3, 4, 1, 1, 3));
    send(0, 1'b0, shape(49, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 1, 3));

    // wlast is carried as given and never counted
    wrong_last_percent = 50;
    send(1, 1'b1, shape(52, pick_address(7, 4, 1, 1), 7, 4, 1, 4, 1));
    send(1, 1'b1, shape(53, pick_address(2, 4, 1, 1), 2, 4, 1, 4, 2));
    wrong_last_percent = 0;

    // A refused write whose beats come slowly is answered after its last beat
    beat_gap[3] = 90;
    send(3, 1'b1, shape(50, pick_address(0, 4, 1, 3), 20, 0, 1, 12, 0));
    send(3, 1'b1, shape(51, pick_address(3, 4, 1, 3), 3, 4, 3, 12, 0));
    wait_idle(6000, "port 0 and slow-beat cases");
    beat_gap[3] = 0;
    if (answers(2'd2) != expected_slverr || answers(2'd0) != expected_okay)
      bench_fail($sformatf("%0d SLVERR and %0d OKAY answers, expected %0d and %0d", answers(2'd2), answers(2'd0), expected_slverr,
                           expected_okay));

    // Random refused requests among memory traffic with many tags outstanding
    trip_channel[2] = 0;
    trip_channel[5] = 0;
    trip_low = 100;
    trip_high = 200;
    random_shapes = 1'b1;
    illegal_share = 30;
    feed_reads = 4'hF;
    feed_writes = 4'hF;
    cycles(1500);
    stop_feeding();
    wait_idle(8000, "random refused requests");
    $display("testbench: %0d SLVERR and %0d OKAY answers in all", answers(2'd2), answers(2'd0));
    finish_run();
  endtask

  // Source 9's bar is 90% of its rate with exactly half of class 2's buffer. Two 16-beat writes of
  // source 5 with their beats held back keep two of the four chunks and take no flit. A stalled
  // writer or one with an empty bucket may hold no more space than that (two ungranted writes),
  // and the margin covers the stalled writer's own beats in the flits.
  task automatic test_wbuf();
    int alone;
    int half;
    int stalled;
    int starved;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 40;
    trip_high = 40;
    power_up();
    cycles(10);
    write_len_low = 15;
    write_len_high = 15;
    feed_sources[2] = 16'h0200;
    source_classes[9] = 4'b0100;
    feed_writes = 4'b0100;
    cycles(400);
    measure(2000);
    alone = measured_beats[9];
    $display("testbench: source 9 alone: %0d beats in %0d cycles", alone, measured_cycles);

    // Two writes of source 5 that hold their chunks without beats
    beat_budget[1] = 0;
    push_write(1, shape(1, pick_address(15, 4, 1, 1), 15, 4, 1, 5, 2));
    push_write(1, shape(2, pick_address(15, 4, 1, 1), 15, 4, 1, 5, 2));
    while (aw_count[1] < 2) cycles(1);
    cycles(400);
    measure(2000);
    half = measured_beats[9];
    $display("testbench: source 9 with half of the class buffer: %0d beats", half);
    beat_budget[1] = -1;

    // A writer of the same class whose beats trickle in
    feed_sources[1] = 16'h0020;
    source_classes[5] = 4'b0100;
    beat_gap[1] = 95;
    feed_writes = 4'b0110;
    cycles(400);
    measure(2000);
    stalled = measured_beats[9];
    $display("testbench: source 9 beside a stalled writer: %0d beats", stalled);
    if (stalled * 10 < half * 9)
      bench_fail($sformatf("source 9 fell from %0d to %0d beats beside a stalled writer", half, stalled));

    // The same writer with an empty bucket
    register_write(8'h15, bucket_value(0, 0));
    beat_gap[1] = 0;
    cycles(600);
    measure(2000);
    starved = measured_beats[9];
    $display("testbench: source 9 beside a writer with an empty bucket: %0d beats", starved);
    if (starved * 10 < half * 9)
      bench_fail($sformatf("source 9 fell from %0d to %0d beats beside an empty bucket", half, starved));
    register_write(8'h15, bucket_value(1023, 255));
    finish_run();
  endtask

  // Ports 1 to 3 keep two one-beat class 1 reads on their AR channels, faster than the link takes
  // them, so class 1's queue fills and stays full. Port 0 then writes one beat in classes 1, 2, 1,
  // 2, 1 and 2, and the class 1 writes must get into the queue while the reads go on.
  //
  // The adapter holds 8 credits and returns each 24 cycles after it takes the flit. A depth of
  // R + 3 keeps one flit per cycle, so 8 flits leave every 27 cycles. A complete class 1 write
  // enters the queue after at most one read of each of the three AR channels, and then has at
  // most the 128 entries of the queue and the 4 window slots of its class ahead of it. With the
  // three class 2 writes and the six beats, at most 144 flits go first, which take 486 cycles.
  // The bound adds the way from the AW handshake into the queue and a margin.
  localparam int READ_FLOOD_BOUND = 600;

  task automatic test_read_flood();
    int sources [6] = '{12, 13, 14, 15, 12, 13};
    int taken [6];
    int start;
    int count;
    int granted;
    int reads;
    if (max_cycles < now + 10000) max_cycles = now + 10000;
    default_setup();
    adapter_depth = 8;
    adapter_delay = 24;
    trip_low = 20;
    trip_high = 20;
    feed_level = 2;
    feed_cap = 0;
    read_len_low = 0;
    read_len_high = 0;
    for (int s = 4; s < 16; s++) source_classes[s] = 4'b0010;
    power_up();
    log_flits = 1'b1;
    feed_reads = 4'b1110;
    start = now;

    // With 140 class 1 requests pending, at most 13 of them in the window and the AR input
    // registers, the queue has fewer than two free entries.
    for (int t = 0; t < 2000 && qrb_ref::class_pending[1] < 140; t++) cycles(1);
    $display("testbench: read flood: class 1 reads from cycle %0d, %0d pending at cycle %0d", start, qrb_ref::class_pending[1], now);
    if (qrb_ref::class_pending[1] < 140) bench_fail("read flood: class 1's queue did not fill");

    // the writes, one AW handshake per cycle
    count = aw_count[0];
    for (int i = 0; i < 6; i++) push_write(0, shape(20 + i, pick_address(0, 4, 1, 0), 0, 4, 1, sources[i], i % 2 == 0 ? 1 : 2));
    for (int t = 0; t < 100 && aw_count[0] < count + 6; t++) begin
      cycles(1);
      if (aw_count[0] > count) taken[aw_count[0] - count - 1] = last_aw_edge[0];
    end
    if (aw_count[0] < count + 6) bench_fail($sformatf("read flood: port 0 took %0d of 6 AWs within 100 cycles", aw_count[0] - count));
    while (now <= taken[4] + READ_FLOOD_BOUND) cycles(1);

    for (int i = 0; i < 6; i += 2) begin
      granted = first_command(2'd0, 1'b1, 6'(20 + i), taken[0]);
      reads = 0;
      foreach (flit_log[f])
        if (flit_log[f].command && !flit_log[f].write && flit_log[f].cos == 2'd1 && flit_log[f].edge_number > taken[i] &&
            (flit_log[f].edge_number < granted || granted < 0) && flit_log[f].edge_number <= taken[i] + READ_FLOOD_BOUND)
          reads++;
      $display("testbench: read flood: class 1 write of source %0d taken at edge %0d, in the flit of %0d, after %0d class 1 reads",
               sources[i], taken[i], granted, reads);
      if (granted < 0 || granted > taken[i] + READ_FLOOD_BOUND)
        bench_fail($sformatf("read flood: class 1 write of source %0d taken at edge %0d not granted within %0d cycles, while %0d class 1 reads were",
                             sources[i], taken[i], READ_FLOOD_BOUND, reads));
    end
    stop_feeding();
    wait_idle(4000, "read flood");
    finish_run();
  endtask

  // Full write load on every port, four AWs always waiting and W beats always valid, with sources
  // in turn and the registers at reset. Once the buffer has filled, every cycle must carry a beat.
  // Each load starts from $urandom seeded with its own seed, so a load of a longer run repeats in
  // a run at that seed.
  task automatic beat_stream_load(string load, int len_low, int len_high, logic [3:0] classes, int count, int load_seed);
    int missing;
    void'($urandom(load_seed));
    // the watchdog's limit follows each load, so that +seeds can lengthen the run
    max_cycles = now + count + 8000;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_after_last = 8;
    feed_level = 4;
    feed_cap = 0;
    sources_in_turn = 1'b1;
    write_len_low = len_low;
    write_len_high = len_high;
    for (int s = 0; s < 16; s++) source_classes[s] = classes;
    power_up();
    feed_writes = 4'hF;
    cycles(1500);
    measure(count);
    missing = measured_cycles - measured_beat_flits;
    $display("testbench: %s at seed %0d: %0d of %0d cycles without a write beat, %.3f GB/s at 850 MHz", load, load_seed, missing,
             measured_cycles, real'(measured_bytes) / real'(measured_cycles) * REQUIRED_GHZ);
    if (missing != 0)
      bench_fail($sformatf("%s at seed %0d: %0d of %0d cycles without a write beat", load, load_seed, missing, measured_cycles));
    stop_feeding();
    wait_idle(4000, load);
  endtask

  // Of load seeds 1 to 3,000, these lost flits under mixed lengths while every write of more than
  // four beats took a whole chunk. The first load of a run draws other traffic from its seed than
  // a later load does, so they hold for later loads only.
  localparam int CHUNK_SEEDS [8] = '{45, 298, 417, 1616, 1625, 2075, 2481, 2627};

  // +seeds=N runs the one-beat and the mixed-length loads again at the next N - 1 seeds
  task automatic test_beat_stream();
    int pauses;
    int seeds;
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    beat_stream_load("16-beat writes of classes 0 to 3", 15, 15, 4'hF, 20000, seed);
    beat_stream_load("16-beat writes of classes 0 and 1", 15, 15, 4'h3, 12000, seed);
    beat_stream_load("one-beat writes of classes 0 to 3", 0, 0, 4'hF, 12000, seed);

    // Sixteen writes of one or two beats hold at most 32 beats, so this load meets the 15-write
    // pause and never the 32-beat one.
    pauses = qrb_ref::write_pauses;
    beat_stream_load("writes of 1 or 2 beats of classes 0 to 3", 0, 1, 4'hF, 12000, seed);
    $display("testbench: writes of 1 or 2 beats: %0d cycles with more than %0d granted writes waiting", qrb_ref::write_pauses - pauses,
             qrb_ref::WRITE_LIMIT);
    if (qrb_ref::write_pauses == pauses)
      bench_fail($sformatf("writes of 1 or 2 beats never had more than %0d granted writes waiting", qrb_ref::WRITE_LIMIT));

    beat_stream_load("writes of 1 to 16 beats of classes 0 to 3", 0, 15, 4'hF, 12000, seed);
    for (int more = seed + 1; more < seed + seeds; more++) begin
      beat_stream_load("one-beat writes of classes 0 to 3", 0, 0, 4'hF, 12000, more);
      beat_stream_load("writes of 1 to 16 beats of classes 0 to 3", 0, 15, 4'hF, 12000, more);
    end

    foreach (CHUNK_SEEDS[i]) beat_stream_load("writes of 1 to 16 beats of classes 0 to 3", 0, 15, 4'hF, 12000, CHUNK_SEEDS[i]);
    finish_run();
  endtask

  // Full write loads of mixed lengths on one class and on two. Every port's head then waits on the
  // same one or two classes, whose 64 beats each must hold the writes being filled as well as the
  // granted beats.
  task automatic test_beat_narrow();
    beat_stream_load("writes of 1 to 16 beats of class 3", 0, 15, 4'h8, 12000, seed);
    beat_stream_load("writes of 1 to 16 beats of classes 0 and 1", 0, 15, 4'h3, 12000, seed);
    finish_run();
  endtask

  // One full write load from the plusargs, for sweeps over many seeds (scripts/beat_sweep.sh)
  task automatic test_beat_load();
    int len_low;
    int len_high;
    int classes;
    len_low = 0;
    len_high = 15;
    classes = 15;
    void'($value$plusargs("len_low=%d", len_low));
    void'($value$plusargs("len_high=%d", len_high));
    void'($value$plusargs("classes=%d", classes));
    beat_stream_load($sformatf("writes of %0d to %0d beats of class mask %0d", len_low + 1, len_high + 1, classes), len_low, len_high,
                     4'(classes), 12000, seed);
    finish_run();
  endtask

  // Scripted full write loads: the setup of beat_stream_load, with each port's AWs drawn by
  // scripted_shape. Entries of script_at_* go to their port's list at their cycle after the feed
  // starts.
  int script_start = 0;
  int script_at [$];
  int script_port [$];
  script_t script_entry [$];

  task automatic script_load_begin(int len_low, int len_high, logic [3:0] classes, int count, int load_seed, int kind);
    void'($urandom(load_seed));
    max_cycles = now + count + 8000;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_after_last = 8;
    feed_level = 4;
    feed_cap = 0;
    script_writes = 1'b1;
    write_len_low = len_low;
    write_len_high = len_high;
    for (int s = 0; s < 16; s++) source_classes[s] = classes;
    power_up();
    arranged_kind = kind;
    note_misses = 1'b1;
    script_start = now;
    feed_writes = 4'hF;
  endtask

  task automatic script_cycles(int count);
    repeat (count) begin
      while (script_at.size() != 0 && script_at[0] <= now - script_start) begin
        write_script[script_port[0]].push_back(script_entry[0]);
        void'(script_at.pop_front());
        void'(script_port.pop_front());
        void'(script_entry.pop_front());
      end
      cycles(1);
    end
  endtask

  // Which counted cycles went without a write beat, and how close after an arranged stall, then
  // the result line of beat_stream_load. Returns the arranged stalls within the counted cycles.
  function automatic int script_load_report(string load, int load_seed, int from_edge);
    int missing;
    int i;
    int j;
    int first;
    int last;
    int nearest;
    int runs;
    int near;
    int stalls;
    string after;
    missing = measured_cycles - measured_beat_flits;
    runs = 0;
    near = 0;
    i = 0;
    while (i < miss_edges.size()) begin
      first = miss_edges[i];
      last = first;
      j = i + 1;
      while (j < miss_edges.size() && miss_edges[j] <= last + 4) begin
        last = miss_edges[j];
        j++;
      end
      nearest = -1;
      foreach (arranged_edges[a]) if (arranged_edges[a] <= first) nearest = arranged_edges[a];
      if (nearest >= 0 && first - nearest <= 200) near += j - i;
      after = nearest >= 0 ? $sformatf("%0d cycles after the arranged stall at edge %0d", first - nearest, nearest) :
                             "with no arranged stall before";
      if (runs < 12)
        $display("testbench: %s at seed %0d: %0d of the cycles from edge %0d to %0d without a write beat, %s", load, load_seed,
                 j - i, first, last, after);
      runs++;
      i = j;
    end
    stalls = 0;
    foreach (arranged_edges[a]) if (arranged_edges[a] >= from_edge) stalls++;
    $display("testbench: %s at seed %0d: %0d arranged stalls in the counted cycles, %0d cycles stalled so; %0d of the %0d cycles without a write beat in %0d runs, %0d of them within 200 cycles after an arranged stall",
             load, load_seed, stalls, arranged_cycles, miss_edges.size(), missing, runs, near);
    $display("testbench: %s at seed %0d: %0d of %0d cycles without a write beat, %.3f GB/s at 850 MHz", load, load_seed, missing,
             measured_cycles, real'(measured_bytes) / real'(measured_cycles) * REQUIRED_GHZ);
    if (missing != 0)
      bench_fail($sformatf("%s at seed %0d: %0d of %0d cycles without a write beat", load, load_seed, missing, measured_cycles));
    return stalls;
  endfunction

  // For exploring arrangements: +script=FILE with lines "CYCLE PORT SOURCE CLASS BEATS", the cycle
  // counted from the start of the feed
  task automatic test_script_file();
    string file;
    int fd;
    int got;
    int at;
    int port;
    int src;
    int cos;
    int beats;
    int len_low;
    int len_high;
    int classes;
    int count;
    int kind;
    int from_edge;
    len_low = 0;
    len_high = 0;
    classes = 15;
    count = 12000;
    kind = 1;
    file = "";
    void'($value$plusargs("len_low=%d", len_low));
    void'($value$plusargs("len_high=%d", len_high));
    void'($value$plusargs("classes=%d", classes));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("kind=%d", kind));
    void'($value$plusargs("probe_from=%d", probe_from));
    void'($value$plusargs("probe_to=%d", probe_to));
    void'($value$plusargs("script=%s", file));
    script_load_begin(len_low, len_high, 4'(classes), count, seed, kind);
    if (file != "") begin
      fd = $fopen(file, "r");
      if (fd == 0) bench_fail($sformatf("cannot open %s", file));
      else begin
        while (!$feof(fd)) begin
          got = $fscanf(fd, "%d %d %d %d %d\n", at, port, src, cos, beats);
          if (got != 5) break;
          script_at.push_back(at);
          script_port.push_back(port);
          script_entry.push_back('{src: 4'(src), cos: 2'(cos), len: 8'(beats - 1)});
        end
        $fclose(fd);
      end
    end
    $display("testbench: script of %0d AWs", script_at.size());
    script_cycles(1500);
    from_edge = now;
    start_measure();
    script_cycles(count - 1);
    stop_measure();
    void'(script_load_report("scripted load", seed, from_edge));
    stop_feeding();
    wait_idle(4000, "scripted load");
    finish_run();
  endtask

  function automatic void script_push(int at, int port, int src, int cos, int len);
    script_at.push_back(at);
    script_port.push_back(port);
    script_entry.push_back('{src: 4'(src), cos: 2'(cos), len: 8'(len)});
  endfunction

  // Warm-up, counted cycles and the verdict of a scripted load whose arrangement is listed. Fails
  // on any counted cycle without a write beat, and when the script was not played out or some port
  // never reached its arranged wait in the counted cycles, since the load then did not test its case.
  task automatic script_load_run(string load, int count);
    int from_edge;
    int stalls;
    string waits;
    logic missed;
    script_cycles(1500);
    from_edge = now;
    start_measure();
    script_cycles(count - 1);
    stop_measure();
    stalls = script_load_report(load, seed, from_edge);
    waits = "";
    missed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      waits = {waits, $sformatf(" %0d", port_arranged[k])};
      if (port_arranged[k] == 0) missed = 1'b1;
    end
    $display("testbench: %s at seed %0d: arranged waits by port%s; %s", load, seed, waits, probe_summary());
    if (script_at.size() != 0 || script_drawn == 0)
      bench_fail($sformatf("%s at seed %0d: the script was not played out (%0d entries left, %0d AWs drawn)", load, seed,
                           script_at.size(), script_drawn));
    if (missed)
      bench_fail($sformatf("%s at seed %0d: some port never reached its arranged wait (by port%s), so the load did not test its case",
                           load, seed, waits));
    stop_feeding();
    wait_idle(4000, load);
  endtask

  // lift_full_register (case A). Full load of one-beat writes of classes 0 to 2, sources in turn.
  // Early in each weight window every port takes five class 3 AWs: three of a source of its own
  // (12 + port), then two of other sources. The source's first two writes move and, outranked by
  // classes 0 to 2, stay ungranted, so its third waits at the head for its source, with the other
  // two class 3 AWs behind it. Every port's input register then holds three class 3 AWs and an AW
  // of class 0 to 2 waits at its pins. The lift sees no other class in the input registers, so
  // classes 0 to 2 are granted until they run dry while the complete class 3 writes wait, and the
  // ports refill too late: a flit goes without a beat after each arrangement. With a trial mend
  // that also lifts for an AW of another class at the pins of a full input register, every flit
  // carries a beat. +lift_offset=N moves the arrangement within the window.
  task automatic test_lift_full_register();
    int offset;
    int at;
    int count;
    offset = 64;
    count = 12000;
    void'($value$plusargs("lift_offset=%d", offset));
    void'($value$plusargs("probe_from=%d", probe_from));
    void'($value$plusargs("probe_to=%d", probe_to));
    script_load_begin(0, 0, 4'b0111, count, seed, 1);
    for (int m = 0; qrb_ref::window_start + m * qrb_ref::window_length < script_start + 1500 + count; m++) begin
      at = qrb_ref::window_start + m * qrb_ref::window_length + offset - script_start;
      if (at < 200 || at > 1500 + count - 200) continue;
      for (int k = 0; k < 4; k++) begin
        repeat (3) script_push(at, k, 12 + k, 3, 0);
        script_push(at, k, 3 * k, 3, 0);
        script_push(at, k, 3 * k + 1, 3, 0);
      end
    end
    $display("testbench: lift_full_register: %0d class 3 AWs arranged", script_at.size());
    script_load_run("lift_full_register", count);
    finish_run();
  endtask

  // chunk_wait (case B). Full load of writes of 1 to 16 beats of classes 0 to 3, sources in turn.
  // Every 500 cycles each port takes four groups of a class 3 write of 13 or 16 beats, a one-beat
  // write of class 0 to 2 and two one-beat class 3 writes, then eight writes of 1 to 16 beats of
  // classes 0 to 2. A long write needs a whole free chunk of class 3; the one-beat writes take
  // single quarters of chunks in use and break up what the long writes leave. All four heads then
  // become long class 3 writes waiting for a chunk, with the AW of another class behind them, so
  // class 3 is lifted and every listed write is granted; class 3 keeps free quarters but no whole
  // chunk while the granted beats drain, and the flits after them go without a beat. The trial
  // mend of the lift above loses flits here all the same. +chunk_first=N and +chunk_period=N move
  // the arrangements (cycles from the feed's start).
  task automatic test_chunk_wait();
    int first;
    int period;
    int count;
    first = 1600;
    period = 500;
    count = 12000;
    void'($value$plusargs("chunk_first=%d", first));
    void'($value$plusargs("chunk_period=%d", period));
    void'($value$plusargs("probe_from=%d", probe_from));
    void'($value$plusargs("probe_to=%d", probe_to));
    script_load_begin(0, 15, 4'hF, count, seed, 2);
    for (int at = first; at <= 1500 + count - 400; at += period)
      for (int k = 0; k < 4; k++) begin
        // element e of the port's sixteen: a class 3 AW of source 4 * e + port, but every fourth
        // from the second on an AW of another class and source
        for (int e = 0; e < 16; e++) begin
          if (e % 4 == 1) begin
            script_push(at, k, script_source, pick(0, 2), 0);
            script_source = (script_source + 1) % 16;
          end else begin
            script_push(at, k, (4 * e + k) % 16, 3, e % 4 != 0 ? 0 : e % 8 == 0 ? 12 : 15);
          end
        end
        repeat (8) begin
          script_push(at, k, script_source, pick(0, 2), pick(0, 15));
          script_source = (script_source + 1) % 16;
        end
      end
    $display("testbench: chunk_wait: %0d AWs arranged", script_at.size());
    script_load_run("chunk_wait", count);
    finish_run();
  endtask

  task automatic test_mixed();
    default_setup();
    adapter_depth = pick(4, 40);
    adapter_delay = pick(1, 20);
    trip_low = pick(4, 60);
    trip_high = trip_low + pick(0, 150);
    sb_ready_percent = pick(30, 100);
    for (int k = 0; k < 4; k++) begin
      read_gap[k] = pick(0, 40);
      write_gap[k] = pick(0, 40);
      beat_gap[k] = pick(0, 30);
    end
    random_shapes = 1'b1;
    illegal_share = 8;
    full_strobes = 1'b0;
    wrong_last_percent = 5;
    read_len_high = 31;
    write_len_high = 15;
    $display("testbench: adapter depth %0d delay %0d, round trip %0d to %0d, sb_ready %0d%%", adapter_depth, adapter_delay, trip_low,
             trip_high, sb_ready_percent);
    power_up();
    cycles(10);
    feed_reads = 4'hF;
    feed_writes = 4'hE;
    for (int round = 0; round < 24; round++) begin
      case (pick(0, 5))
        0: register_write(pick(0, 31), bucket_value(pick(32, 1023), pick(8, 255)), pick(0, 63));
        1: register_write(8'h20 + pick(0, 3), field_value(pick(0, 1024)), pick(0, 63));
        2: register_write(8'h24, field_value(pick(63, 1023)), pick(0, 63));
        3: register_write(8'h25, field_value(pick(0, 2000)), pick(0, 63));
        4: register_write(8'h30 + pick(0, 15), field_value(pick(0, 300)), pick(0, 63));
        default: push_write(0, illegal_shape(0, 1'b1));
      endcase
      push_write(0, random_shape(0, 1'b1));
      cycles(250);
      if (round == 12) begin
        drained_hold = pick(2, 40);
        drained_with_last = 1'(pick(0, 1));
        reset_bridge(pick(1, 8));
        wait_running(1000);
      end
    end
    finish_run(30000);
  endtask

  // Checks of the directed runs below
  function automatic void verdict(string what, logic ok, string detail);
    if (ok) $display("testbench: PASS %s: %s", what, detail);
    else bench_fail($sformatf("FAIL %s: %s", what, detail));
  endfunction

  // Data of the last count beats queued on a port
  function automatic data_list_t queued_data(int port, int count);
    data_list_t data;
    for (int i = beat_queue[port].size() - count; i < beat_queue[port].size(); i++) data.push_back(beat_queue[port][i].data);
    return data;
  endfunction

  function automatic logic read_taken(int port, logic [3:0] src);
    foreach (read_queue[port][i]) if (read_queue[port][i].src == src) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_command(logic [1:0] port, logic write, logic [5:0] id, int from_edge);
    foreach (flit_log[i])
      if (flit_log[i].command && flit_log[i].edge_number > from_edge && flit_log[i].port == port && flit_log[i].write == write &&
          flit_log[i].id == id)
        return flit_log[i].edge_number;
    return -1;
  endfunction

  // Beats on the link from edge from_edge on: how many carry the given tag and data in order, how
  // many others, and how many carry any data of the listed earlier writes
  function automatic void count_beats(int from_edge, int tag, data_list_t own, data_list_t earlier, output int own_beats,
                                      output int stray_beats, output int earlier_beats);
    own_beats = 0;
    stray_beats = 0;
    earlier_beats = 0;
    foreach (flit_log[i]) begin
      if (flit_log[i].edge_number < from_edge || !flit_log[i].beat) continue;
      if (tag >= 0 && flit_log[i].beat_tag == 8'(tag) && own_beats < own.size() && flit_log[i].data == own[own_beats]) own_beats++;
      else stray_beats++;
      foreach (earlier[j]) if (flit_log[i].data == earlier[j]) earlier_beats++;
    end
  endfunction

  // Four 16-beat writes of class 2 on each of two ports whose beats are held back. A 16-beat write
  // takes a whole chunk and a source may hold space for two ungranted writes of a class, so the
  // first two writes of each port hold all four chunks of the class with no data. A read of each
  // source in class 2 must still be granted before any beat comes.
  task automatic test_window_deadlock();
    int start;
    int read_flit [2];
    int read_done [2];
    int writes_sent;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 20;
    trip_high = 20;
    power_up();
    cycles(10);
    log_flits = 1'b1;
    beat_budget[1] = 0;
    beat_budget[2] = 0;
    for (int k = 1; k < 3; k++)
      for (int i = 0; i < 4; i++) push_write(k, shape(10 * k + i, pick_address(15, 4, 1, k), 15, 4, 1, 4 * k, 2));
    cycles(40);
    $display("testbench: %0d AWs of source 4 and %0d of source 8 taken, no W beat offered", aw_count[1], aw_count[2]);
    if (aw_count[1] < 2 || aw_count[2] < 2) bench_fail("fewer than two AWs taken on a port, so not every chunk of class 2 is held");

    push_read(1, shape(30, pick_address(3, 4, 1, 1), 3, 4, 1, 4, 2));
    push_read(2, shape(31, pick_address(3, 4, 1, 2), 3, 4, 1, 8, 2));
    start = now;
    while ((completion_edge(2'd1, 1'b0, 6'd30, 4'd4) < 0 || completion_edge(2'd2, 1'b0, 6'd31, 4'd8) < 0) && now - start < 150) cycles(1);
    read_flit[0] = first_command(2'd1, 1'b0, 6'd30, start);
    read_flit[1] = first_command(2'd2, 1'b0, 6'd31, start);
    read_done[0] = completion_edge(2'd1, 1'b0, 6'd30, 4'd4);
    read_done[1] = completion_edge(2'd2, 1'b0, 6'd31, 4'd8);
    verdict("class 2 reads pass writes waiting for beats", read_done[0] >= 0 && read_done[1] >= 0,
            $sformatf("read flits at edges %0d and %0d, completions at %0d and %0d, reads offered at %0d (-1 is none within 150 cycles)",
                      read_flit[0], read_flit[1], read_done[0], read_done[1], start));

    beat_budget[1] = -1;
    beat_budget[2] = -1;
    wait_idle(4000, "class 2 writes after their beats");
    writes_sent = 0;
    foreach (flit_log[i]) if (flit_log[i].command && flit_log[i].write && flit_log[i].cos == 2'd2) writes_sent++;
    verdict("class 2 writes sent once their beats came", writes_sent == 8, $sformatf("%0d of 8 writes sent", writes_sent));
    finish_run();
  endtask

  // A 16-beat write has its command and first beats on the link when the bridge alone is reset.
  // The far side ends it at d2d_ready falling, and the next write must carry exactly its own beats.
  task automatic test_reset_write_abort();
    data_list_t old_data;
    data_list_t new_data;
    command_t new_write;
    int start;
    int cut_before;
    int sent_before;
    int tag;
    int commands;
    int own_beats;
    int stray_beats;
    int old_beats;
    default_setup();
    adapter_depth = 4;
    adapter_delay = 80;
    trip_low = 20;
    trip_high = 20;
    power_up();
    cycles(10);
    log_flits = 1'b1;

    // Four credits let the command and three more beats out, then the link waits for credits
    push_write(1, shape(7, pick_address(15, 4, 1, 1), 15, 4, 1, 5, 0));
    old_data = queued_data(1, 16);
    start = now;
    while (!write_part_sent(10, 14) && now - start < 300) cycles(1);
    if (!write_part_sent(10, 14)) bench_fail("the 16-beat write never had its command and first beats on the link");
    sent_before = 0;
    foreach (flit_log[i]) if (flit_log[i].beat) sent_before++;
    $display("testbench: %0d of 16 beats on the link when rst_n falls", sent_before);
    cut_before = writes_cut;
    reset_bridge(3);
    adapter_depth = 32;
    new_write = shape(7, pick_address(15, 4, 1, 1), 15, 4, 1, 5, 0);
    push_write(1, new_write);
    new_data = queued_data(1, 16);
    wait_running(800);
    wait_idle(3000, "write after the cut one");

    verdict("far side ended the cut write", writes_cut > cut_before, $sformatf("%0d writes cut", writes_cut - cut_before));
    verdict("cpl_drained seen after the reset", qrb_ref::drained && qrb_ref::drained_edge >= qrb_ref::run_start,
            $sformatf("release at edge %0d, cpl_drained at %0d", qrb_ref::run_start, qrb_ref::drained_edge));
    commands = 0;
    tag = -1;
    foreach (flit_log[i])
      if (flit_log[i].edge_number >= qrb_ref::run_start && flit_log[i].command) begin
        commands++;
        if (flit_log[i].write && flit_log[i].addr == new_write.addr) tag = int'(flit_log[i].tag);
      end
    verdict("flits sent again after the reset", commands == 1 && tag >= 0, $sformatf("%0d commands after the release", commands));
    count_beats(qrb_ref::run_start, tag, new_data, old_data, own_beats, stray_beats, old_beats);
    verdict("next write carries its own beats", own_beats == 16 && stray_beats == 0 && old_beats == 0,
            $sformatf("%0d of 16 own beats in order, %0d other beats, %0d with data of the cut write", own_beats, stray_beats, old_beats));
    finish_run();
  endtask

  // Source 4 keeps one class backlogged with one-beat reads at urgency 7 from ports 0, 1 and 3.
  // Source 14 takes about every other grant with reads of another class at urgency 7 on port 2,
  // held back by its bucket, so that source 4 is never short of a candidate in the window. Source 9
  // then sends one read of the backlogged class at urgency 0 on port 2. Its slot must win once it
  // is starved. We run this for each class in turn, each from its own power-up.
  //
  // The weights keep the interleaving the same for every class. The backlogged class has a weight
  // of 0 and the other classes one of 65,535, so source 14 wins whenever its bucket allows, even
  // against class 0, and sources 4 and 9 always meet with the same weight state.
  //
  // The read reaches the window once no more than three older commands of its class are left.
  // Older ones are those pending at its handshake plus those taken on other ports in the next
  // ENQUEUE_BOUND cycles (our own margin for the way into the class queue). The window then holds
  // it from the cycle of that grant + 4, and not before its handshake + ENQUEUE_BOUND.
  task automatic starve_class(int cos);
    int other;
    int flood;
    int start;
    int taken_at;
    int ahead;
    int late;
    int needed;
    int scan;
    int entry_bound;
    int flit_at;
    int finish_at;
    int grant_edges [$];
    int slot_taken [$];
    int slot_granted [4];
    logic slots_ok;
    string detail;
    string what;
    other = cos == 0 ? 1 : 0;
    flood = cos <= 1 ? 2 : 1;
    what = $sformatf("class %0d: starved read granted within 1,024 + 18 cycles in the window", cos);
    default_setup();
    adapter_depth = 64;
    adapter_delay = 4;
    trip_low = NUM_TAGS;
    trip_high = NUM_TAGS;
    power_up();
    cycles(10);
    register_write(8'h04, bucket_value(1023, 255));
    register_write(8'h0E, bucket_value(128, 1));
    register_write(8'h34, field_value(0));
    register_write(8'h3E, field_value(0));
    register_write(8'h39, field_value(65535));
    register_write(8'h25, field_value(16));
    register_write(8'h20 + cos, field_value(0));
    register_write(8'h20 + other, field_value(65535));
    register_write(8'h20 + flood, field_value(65535));
    wait_idle(1000, "starvation setup");
    log_flits = 1'b1;
    feed_sources[0] = 16'h0010;
    feed_sources[1] = 16'h0010;
    feed_sources[2] = 16'h4000;
    feed_sources[3] = 16'h0010;
    source_classes[4] = 4'(1 << cos);
    source_classes[14] = 4'(1 << other);
    read_len_low = 0;
    read_len_high = 0;
    feed_level = 4;
    feed_reads = 4'hF;
    cycles(800);

    // the weights apply from the first window boundary
    while (qrb_ref::window_count == 0) cycles(1);
    cycles(100);
    measure(200);
    $display("testbench: in %0d cycles source 4 had %0d grants at urgency %0d and source 14 %0d at urgency %0d, %0d class %0d reads pending",
             measured_cycles, measured_grants[0][4], qrb_ref::urgency[4], measured_grants[0][14], qrb_ref::urgency[14],
             qrb_ref::class_pending[cos], cos);
    if (qrb_ref::urgency[4] != 7 || qrb_ref::urgency[14] != 7 || qrb_ref::urgency[9] != 0)
      bench_fail("sources 4, 14 and 9 are not at urgency 7, 7 and 0");

    push_read(2, shape(5, pick_address(0, 4, 1, 2), 0, 4, 1, 9, cos));
    start = now;
    while (!read_taken(2, 4'd9) && now - start < 200) cycles(1);
    taken_at = last_ar_edge[2];
    ahead = qrb_ref::class_pending[cos] - 1;
    scan = flit_log.size();
    late = -1;
    needed = 0;
    entry_bound = -1;
    flit_at = -1;
    finish_at = taken_at + 8000;
    while (flit_at < 0 && now < finish_at) begin
      cycles(1);
      for (; scan < flit_log.size(); scan++)
        if (flit_log[scan].command && flit_log[scan].cos == 2'(cos)) begin
          if (flit_log[scan].src == 4'd9) flit_at = flit_log[scan].edge_number;
          else grant_edges.push_back(flit_log[scan].edge_number);
        end
      if (late < 0 && now > taken_at + qrb_ref::ENQUEUE_BOUND) begin
        late = 0;
        foreach (ar_log[i])
          if (ar_log[i].port != 2'd2 && ar_log[i].cos == 2'(cos) && ar_log[i].edge_number > taken_at &&
              ar_log[i].edge_number <= taken_at + qrb_ref::ENQUEUE_BOUND)
            late++;
        needed = ahead + late - 3;
      end
      if (late >= 0 && entry_bound < 0 && grant_edges.size() >= needed) begin
        entry_bound = taken_at + qrb_ref::ENQUEUE_BOUND;
        if (needed > 0 && grant_edges[needed - 1] + 3 > entry_bound) entry_bound = grant_edges[needed - 1] + 3;
        finish_at = entry_bound + 1042 + 200;
      end
    end
    stop_feeding();
    $display("testbench: source 9 read taken at edge %0d behind %0d + %0d class %0d commands, in the window by cycle %0d at the latest",
             taken_at, ahead, late, cos, entry_bound);
    $display("testbench: source 4 had %0d grants from edge %0d to %0d", grant_edges.size(), taken_at, flit_at >= 0 ? flit_at : now);
    if (flit_at >= 0 && entry_bound < 0)
      $display("testbench: the read was granted before it must have reached the window, so its slot was never starved");
    if (flit_at < 0)
      verdict(what, 1'b0, $sformatf("not granted by cycle %0d, in the window by cycle %0d at the latest", now, entry_bound));
    else
      verdict(what, entry_bound < 0 || flit_at - 1 <= entry_bound + 1042,
              $sformatf("granted in cycle %0d, in the window by cycle %0d at the latest", flit_at - 1, entry_bound));
    wait_idle(20000, $sformatf("class %0d starvation", cos));

    // Every slot starved. Source 4 moves to a third class, and sources 8 to 11 at urgency 0 each
    // send one read of the class, which fill its four slots. Each must win once it is starved.
    source_classes[4] = 4'(1 << flood);
    feed_reads = 4'hF;
    cycles(200);
    start = now;
    scan = flit_log.size();
    for (int i = 0; i < 4; i++) push_read(2, shape(20 + i, pick_address(0, 4, 1, 2), 0, 4, 1, 8 + i, cos));
    while (!(read_taken(2, 4'd8) && read_taken(2, 4'd9) && read_taken(2, 4'd10) && read_taken(2, 4'd11)) && now - start < 200)
      cycles(1);
    foreach (ar_log[i])
      if (ar_log[i].port == 2'd2 && ar_log[i].cos == 2'(cos) && ar_log[i].edge_number > start) slot_taken.push_back(ar_log[i].edge_number);
    if (slot_taken.size() != 4) bench_fail($sformatf("class %0d: %0d of the four slot reads taken", cos, slot_taken.size()));
    while (slot_taken.size() < 4) slot_taken.push_back(now);
    slot_granted = '{-1, -1, -1, -1};
    finish_at = slot_taken[3] + qrb_ref::ENQUEUE_BOUND + 1042 + 200;
    while ((slot_granted[0] < 0 || slot_granted[1] < 0 || slot_granted[2] < 0 || slot_granted[3] < 0) && now < finish_at) begin
      cycles(1);
      for (; scan < flit_log.size(); scan++)
        if (flit_log[scan].command && flit_log[scan].cos == 2'(cos) && flit_log[scan].src >= 4'd8 && flit_log[scan].src <= 4'd11)
          slot_granted[flit_log[scan].src - 8] = flit_log[scan].edge_number - 1;
    end
    stop_feeding();
    slots_ok = 1'b1;
    detail = "";
    for (int i = 0; i < 4; i++) begin
      if (slot_granted[i] < 0 || slot_granted[i] > slot_taken[i] + qrb_ref::ENQUEUE_BOUND + 1042) slots_ok = 1'b0;
      if (slot_granted[i] >= 0 && slot_granted[i] < slot_taken[i] + 1022)
        $display("testbench: the read of source %0d was granted before its slot could be starved", 8 + i);
      if (i != 0) detail = {detail, ", "};
      detail = {detail, $sformatf("source %0d taken at %0d granted in %0d", 8 + i, slot_taken[i], slot_granted[i])};
    end
    verdict($sformatf("class %0d: four starved slots granted within 1,024 + 18 cycles in the window", cos), slots_ok,
            {detail, " (-1 is not granted)"});
    wait_idle(20000, $sformatf("class %0d starved slots", cos));
  endtask

  task automatic test_starvation();
    for (int c = 0; c < 4; c++) starve_class(c);
    finish_run();
  endtask

  // Source 5 writes 16-beat writes on port 1 with one W beat every 64 cycles, so its third AW
  // waits at the port's head for the source's two ungranted writes. Port 2 reads one beat every
  // cycle in class 3 (source 6) and port 3 in class 0 (source 7), with the registers at reset.
  // Every AW of port 1 is of class 3, so nothing is lifted. With mixed set every third write is
  // of class 0, so a class 0 AW waits behind the class 3 head while the port's list still has a
  // free place, and the writes of class 3 are lifted in most cycles. (Classes taken in turn fill
  // the list of four first, and class 3 is then lifted only between a write's last beat and its
  // grant.)
  //
  // Every round trip is under the target, so all urgencies stay 0, and class 0 always has a
  // candidate. Within its weight class 0 then loses only to starved slots and lifted writes, a
  // few cycles in a window, so each window must give it its weight or all it asked for. A class
  // 3 read wins over class 0 only while class 3 is within its weight or the read is starved,
  // so class 3's reads may take no more beats in a window than that weight and their starved
  // beats.
  task automatic slow_writer_case(logic mixed);
    string what;
    int first;
    int last;
    int from_edge;
    int held;
    int writes;
    int rises [3];
    int start;
    int stop;
    int asked;
    int share;
    int reads;
    int checked;
    int short_windows;
    int fewest;
    int fewest_window;
    int over_windows;
    int most;
    int most_window;
    int grants [2][4];
    what = mixed ? "slow writer of classes 3, 3 and 0" : "slow writer of class 3";
    foreach (grants[d, c]) grants[d][c] = 0;
    if (max_cycles < now + 30000) max_cycles = now + 30000;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 20;
    trip_high = 20;
    feed_sources[2] = 16'h0040;
    feed_sources[3] = 16'h0080;
    source_classes[6] = 4'b1000;
    source_classes[7] = 4'b0001;
    read_len_low = 0;
    read_len_high = 0;
    feed_level = 4;
    beat_budget[1] = 0;
    power_up();
    log_flits = 1'b1;
    feed_reads = 4'b1100;
    for (int s = 5; s < 8; s++) rises[s - 5] = qrb_ref::urgency_rises[s];

    // 3,000 cycles to settle, then 20,000 measured
    writes = 0;
    held = 0;
    first = 0;
    from_edge = 0;
    for (int t = 0; t < 23000; t++) begin
      if (write_queue[1].size() < 2) begin
        push_write(1, shape(writes % 64, pick_address(15, 4, 1, 1), 15, 4, 1, 5, mixed && writes % 3 == 2 ? 0 : 3));
        writes++;
      end
      if (t % 64 == 0) beat_budget[1] = 1;
      if (t == 3000) begin
        first = qrb_ref::window_count;
        from_edge = now;
      end
      if (t >= 3000 && aw_valid[1] && !aw_ready[1]) held++;
      cycles(1);
    end
    last = qrb_ref::window_count;
    foreach (flit_log[i])
      if (flit_log[i].command && flit_log[i].edge_number > from_edge && flit_log[i].edge_number <= from_edge + 20000)
        grants[flit_log[i].write][flit_log[i].cos]++;

    // Windows wholly inside the measured cycles. A grant in cycle g is in the flit of g + 1, and
    // an AR taken at edge n is granted in cycle n + 5 at the earliest.
    checked = 0;
    short_windows = 0;
    over_windows = 0;
    fewest = -1;
    fewest_window = -1;
    most = -1;
    most_window = -1;
    for (int w = first + 1; w < last; w++) begin
      if (qrb_ref::window_was_unsure(w)) continue;
      checked++;
      start = qrb_ref::window_start_of(w);
      stop = start + qrb_ref::window_length_of(w);
      asked = 0;
      reads = 0;
      foreach (ar_log[i]) if (ar_log[i].cos == 2'd0 && ar_log[i].edge_number <= stop - 6) asked++;
      foreach (flit_log[i]) begin
        if (!flit_log[i].command || flit_log[i].write) continue;
        if (flit_log[i].cos == 2'd0 && flit_log[i].edge_number <= start) asked--;
        if (flit_log[i].cos == 2'd3 && flit_log[i].edge_number > start && flit_log[i].edge_number <= stop)
          reads += int'(flit_log[i].len) + 1;
      end
      share = asked < qrb_ref::window_weight(w, 0) ? asked : qrb_ref::window_weight(w, 0);
      if (qrb_ref::window_usage(w, 0) < share) short_windows++;
      if (fewest < 0 || qrb_ref::window_usage(w, 0) < fewest) begin
        fewest = qrb_ref::window_usage(w, 0);
        fewest_window = w;
      end
      if (reads > qrb_ref::window_weight(w, 3) + qrb_ref::window_starved_of(w, 3)) over_windows++;
      if (reads > most) begin
        most = reads;
        most_window = w;
      end
    end
    $display("testbench: %s: port 1's AW channel held in %0d of 20000 cycles; grants in 20000 cycles: class 0 %0d reads %0d writes, class 3 %0d reads %0d writes",
             what, held, grants[0][0], grants[1][0], grants[0][3], grants[1][3]);
    $display("testbench: %s: %0d windows, class 0 got at least %0d beats (window %0d), class 3 reads at most %0d beats (window %0d), weights %0d and %0d",
             what, checked, fewest, fewest_window, most, most_window, qrb_ref::weight[0], qrb_ref::weight[3]);
    if (checked < 15) bench_fail($sformatf("%s: only %0d windows could be checked", what, checked));
    if (short_windows != 0)
      bench_fail($sformatf("%s: class 0 got less than its weight or its demand in %0d of %0d windows, %0d beats at the least",
                           what, short_windows, checked, fewest));
    if (over_windows != 0)
      bench_fail($sformatf("%s: class 3 reads took more than class 3's weight in %0d of %0d windows, %0d beats at the most", what,
                           over_windows, checked, most));
    for (int s = 5; s < 8; s++)
      if (qrb_ref::urgency_rises[s] != rises[s - 5]) bench_fail($sformatf("%s: urgency of source %0d rose", what, s));

    // let the writer finish
    feed_reads = '0;
    beat_budget[1] = -1;
    wait_idle(4000, what);
  endtask

  task automatic test_slow_writer();
    slow_writer_case(1'b0);
    slow_writer_case(1'b1);
    finish_run();
  endtask

  // Lift through a chain of two ports. Source 1 holds two complete, ungranted class 3 writes, so
  // its next class 3 AW waits at the head port's input register for its source. A later AW of the
  // same source and class waits behind it at the chain port's head, and a class 0 AW waits behind
  // that one. Class 3 has a weight of 0 and class 0 and 1 reads keep a candidate in every cycle,
  // so only the lift can grant a class 3 write before its slot starves. Neither port alone holds
  // up another class, so no class 3 write may go before the class 0 AW is taken.
  function automatic int first_class_write(int cos, int from_edge);
    foreach (flit_log[i])
      if (flit_log[i].command && flit_log[i].write && flit_log[i].cos == 2'(cos) && flit_log[i].edge_number > from_edge)
        return flit_log[i].edge_number;
    return -1;
  endfunction

  task automatic lift_chain_setup();
    int window;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 20;
    trip_high = 20;
    power_up();
    cycles(10);

    // class 3 past its weight from the next window on
    register_write(8'h23, field_value(0));
    wait_idle(2000, "lift chain setup");
    window = qrb_ref::window_count;
    while (qrb_ref::window_count == window) cycles(1);
    cycles(4);
    if (qrb_ref::weight[3] != 0) bench_fail($sformatf("lift chain: class 3 weight %0d, expected 0", qrb_ref::weight[3]));

    // One-beat reads, class 0 on ports 0 and 3 and class 1 on ports 1 and 2, four sources each
    for (int k = 0; k < 4; k++) feed_sources[k] = 16'h0300 << (2 * k);
    for (int s = 8; s < 16; s++) source_classes[s] = (s < 10 || s >= 14) ? 4'b0001 : 4'b0010;
    read_len_low = 0;
    read_len_high = 0;
    feed_level = 4;
    feed_cap = 0;
    log_flits = 1'b1;
    feed_reads = 4'hF;
  endtask

  task automatic lift_chain_case(int head_port, int chain_port);
    string what;
    int start;
    int taken;
    int granted;
    what = $sformatf("lift chain from port %0d to port %0d", head_port, chain_port);
    cycles(100);
    start = now;

    // two class 3 writes of source 1 that hold its space, then the waiting head
    push_write(head_port, shape(1, pick_address(0, 4, 1, head_port), 0, 4, 1, 1, 3));
    push_write(head_port, shape(2, pick_address(0, 4, 1, head_port), 0, 4, 1, 1, 3));
    cycles(60);
    push_write(head_port, shape(3, pick_address(0, 4, 1, head_port), 0, 4, 1, 1, 3));
    cycles(150);
    granted = first_class_write(3, start);
    if (granted >= 0)
      bench_fail($sformatf("%s: class 3 write granted in the flit of %0d with only class 3 AWs at port %0d", what, granted,
                           head_port));

    // same source and class at the chain port, taken later, so it waits behind the head
    push_write(chain_port, shape(4, pick_address(0, 4, 1, chain_port), 0, 4, 1, 1, 3));
    cycles(100);
    granted = first_class_write(3, start);
    if (granted >= 0)
      bench_fail($sformatf("%s: class 3 write granted in the flit of %0d with only class 3 AWs at ports %0d and %0d", what,
                           granted, head_port, chain_port));

    // A class 0 AW behind the chain port's head. Taken at edge n, it is in the register in cycle
    // n + 1, the class 3 writes are lifted in cycle n + 2 and the grant is in the flit of cycle n + 3.
    taken = aw_count[chain_port];
    push_write(chain_port, shape(5, pick_address(0, 4, 1, chain_port), 0, 4, 1, 5, 0));
    for (int t = 0; t < 50 && aw_count[chain_port] == taken; t++) cycles(1);
    if (aw_count[chain_port] == taken)
      bench_fail($sformatf("%s: port %0d did not take the class 0 AW within 50 cycles", what, chain_port));
    taken = last_aw_edge[chain_port];
    cycles(40);
    granted = first_class_write(3, start);
    $display("testbench: %s: class 0 AW taken at edge %0d, first class 3 write in the flit of %0d", what, taken, granted);
    if (granted < 0 || granted > taken + 3)
      bench_fail($sformatf("%s: class 0 AW taken at edge %0d behind the chain, no class 3 write in the flit of %0d or earlier",
                           what, taken, taken + 3));
  endtask

  task automatic test_lift_chain();
    if (max_cycles < now + 10000) max_cycles = now + 10000;
    lift_chain_setup();
    lift_chain_case(1, 2);
    stop_feeding();
    wait_idle(4000, "lift chain");
    finish_run();
  endtask

  // The same chain from port 2 to 3, 3 to 0 and 0 to 1. The lift compares each entry of the
  // head port with the chain port's head in logic of its own, so every pair of ports is driven.
  task automatic test_lift_ring();
    if (max_cycles < now + 12000) max_cycles = now + 12000;
    lift_chain_setup();
    for (int k = 2; k < 5; k++) begin
      feed_reads = 4'hF;
      lift_chain_case(k % 4, (k + 1) % 4);
      stop_feeding();
      wait_idle(4000, "lift ring");
    end
    finish_run();
  endtask

  task automatic wait_taken(int port, int count, string what);
    for (int t = 0; t < 50 && aw_count[port] < count; t++) cycles(1);
    if (aw_count[port] < count)
      bench_fail($sformatf("%s: port %0d took %0d of %0d AWs within 50 cycles", what, port, aw_count[port], count));
  endtask

  // A chain of waiting heads two ports long. Source 2 holds two complete, ungranted class 3 writes,
  // so its next class 3 AW waits at port 1's head, with two more class 3 AWs behind it. Port 3
  // holds a later AW of source 2 at its head, then a class 3 AW of source 3. While every AW of the
  // chain is of class 3, nothing may lift class 3. With the credits held back, port 2 then takes a
  // class 3 AW of source 3, which waits behind port 3's, and two class 0 AWs, and port 0 a class 3
  // AW of source 3, which waits behind both, then one of class 3 and one of class 2. The AWs of
  // classes 0 and 2 are two ports along the chain from port 1, so class 3 is lifted, and the
  // first grant once the credits come back must be a class 3 write.
  //
  // A head that waits alone moves to the spare entry of its input register, which then takes
  // only one more AW, so each port's AWs are offered back to back.
  task automatic test_lift_long_chain();
    string what;
    int start;
    int count [4];
    int back;
    int first;
    int granted;
    string kind;
    what = "lift along a chain of two ports";
    if (max_cycles < now + 10000) max_cycles = now + 10000;
    lift_chain_setup();
    cycles(100);
    start = now;
    foreach (count[k]) count[k] = aw_count[k];

    // two class 3 writes that hold source 2's space, then port 1's waiting head and two more
    push_write(1, shape(1, pick_address(0, 4, 1, 1), 0, 4, 1, 2, 3));
    push_write(1, shape(2, pick_address(0, 4, 1, 1), 0, 4, 1, 2, 3));
    cycles(60);
    push_write(1, shape(3, pick_address(0, 4, 1, 1), 0, 4, 1, 2, 3));
    push_write(1, shape(4, pick_address(0, 4, 1, 1), 0, 4, 1, 2, 3));
    push_write(1, shape(5, pick_address(0, 4, 1, 1), 0, 4, 1, 2, 3));
    wait_taken(1, count[1] + 5, what);

    // port 3 behind port 1, still all of class 3
    push_write(3, shape(6, pick_address(0, 4, 1, 3), 0, 4, 1, 2, 3));
    push_write(3, shape(7, pick_address(0, 4, 1, 3), 0, 4, 1, 3, 3));
    push_write(3, shape(8, pick_address(0, 4, 1, 3), 0, 4, 1, 1, 3));
    wait_taken(3, count[3] + 3, what);
    cycles(100);
    granted = first_class_write(3, start);
    if (granted >= 0)
      bench_fail($sformatf("%s: class 3 write granted in the flit of %0d with only class 3 AWs in the chain", what, granted));

    // no credits from here on, until the bridge has spent its own
    adapter_returns = 1'b0;
    for (int t = 0; t < 200 && adapter_held != 0; t++) cycles(1);
    if (adapter_held != 0) bench_fail($sformatf("%s: the bridge still held %0d credits after 200 cycles", what, adapter_held));

    // port 2 behind port 3, and port 0 behind both
    push_write(2, shape(9, pick_address(0, 4, 1, 2), 0, 4, 1, 3, 3));
    push_write(2, shape(10, pick_address(0, 4, 1, 2), 0, 4, 1, 5, 0));
    push_write(2, shape(11, pick_address(0, 4, 1, 2), 0, 4, 1, 5, 0));
    wait_taken(2, count[2] + 3, what);
    push_write(0, shape(12, pick_address(0, 4, 1, 0), 0, 4, 1, 3, 3));
    push_write(0, shape(13, pick_address(0, 4, 1, 0), 0, 4, 1, 1, 3));
    push_write(0, shape(14, pick_address(0, 4, 1, 0), 0, 4, 1, 6, 2));
    wait_taken(0, count[0] + 3, what);
    cycles(20);

    // the adapter returns a credit for each of its free entries, one per cycle
    back = now;
    adapter_returns = 1'b1;
    adapter_backlog = adapter_depth - adapter_buffer.size() - adapter_held;
    cycles(40);
    first = -1;
    foreach (flit_log[i])
      if (first < 0 && flit_log[i].command && flit_log[i].edge_number > back) first = i;
    granted = first_class_write(3, back);
    if (first < 0) begin
      bench_fail($sformatf("%s: no grant within 40 cycles of the credits' return at edge %0d", what, back));
    end else begin
      if (flit_log[first].write) kind = "write";
      else kind = "read";
      $display("testbench: %s: credits back from edge %0d, first grant a class %0d %s in the flit of %0d, first class 3 write in the flit of %0d",
               what, back, flit_log[first].cos, kind, flit_log[first].edge_number, granted);
      if (granted != flit_log[first].edge_number)
        bench_fail($sformatf("%s: AWs of classes 0 and 2 wait two ports along, first grant after the credits' return a class %0d %s",
                             what, flit_log[first].cos, kind));
    end
    stop_feeding();
    wait_idle(4000, what);
    finish_run();
  endtask

  // A request that the bridge answers itself, then a memory request of the same port, direction
  // and ID, while the sideband is stalled for 200 cycles. The memory request may reach the link
  // only after the answer has been taken.
  task automatic test_sideband_order();
    int answered;
    int sent;
    int ports [4] = '{0, 1, 2, 0};
    logic writes [4] = '{1'b0, 1'b1, 1'b1, 1'b1};
    int ids [4] = '{3, 5, 6, 7};
    string cases [4] = '{"register window read", "write of burst type 3", "write of 21 beats", "register write"};
    string directions [2] = '{"read", "write"};
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 6;
    trip_high = 6;
    power_up();
    cycles(10);
    log_flits = 1'b1;
    sb_ready_percent = 0;
    push_read(0, shape(3, {28'hFFF_FFFF, 12'h040}, 0, 4, 1, 1, 1));
    push_read(0, shape(3, pick_address(0, 4, 1, 0), 0, 4, 1, 1, 1));
    push_write(1, shape(5, pick_address(0, 4, 1, 1), 0, 4, 3, 5, 1));
    push_write(1, shape(5, pick_address(3, 4, 1, 1), 3, 4, 1, 5, 1));
    push_write(2, shape(6, {1'b0, 27'($urandom), 12'h100}, 20, 0, 1, 9, 2));
    push_write(2, shape(6, pick_address(3, 4, 1, 2), 3, 4, 1, 9, 2));
    register_write(8'h3F, field_value(256), 7);
    push_write(0, shape(7, pick_address(3, 4, 1, 0), 3, 4, 1, 1, 0));
    cycles(200);
    sb_ready_percent = 100;
    wait_idle(2000, "sideband order");
    for (int i = 0; i < 4; i++) begin
      answered = answer_edge(2'(ports[i]), writes[i], 6'(ids[i]));
      sent = first_command(2'(ports[i]), writes[i], 6'(ids[i]), 0);
      verdict($sformatf("port %0d memory %s after the %s", ports[i], directions[writes[i]], cases[i]), answered >= 0 && sent > answered,
              $sformatf("answer taken at edge %0d, memory flit at %0d", answered, sent));
    end
    finish_run();
  endtask

  // Port 1 has an 8-beat AW and three of its beats taken, and a complete write of source 10 waits
  // for its bucket, when the bridge alone is reset. The fabric drops the five missing beats and
  // answers both writes. A 4-beat write offered during the reset must then leave with exactly its
  // own beats, and nothing from before the reset may reach the link.
  task automatic test_reset_fabric();
    data_list_t earlier_data;
    data_list_t cut_data;
    data_list_t new_data;
    command_t new_write;
    int start;
    int tag;
    int commands;
    int own_beats;
    int stray_beats;
    int earlier_beats;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 20;
    trip_high = 20;
    power_up();
    cycles(10);
    log_flits = 1'b1;

    // A complete write held back by the bucket of source 10
    register_write(8'h1A, bucket_value(1, 0));
    wait_idle(1000, "bucket of source 10");
    push_write(2, shape(20, pick_address(15, 4, 1, 2), 15, 4, 1, 10, 3));
    push_write(2, shape(21, pick_address(0, 4, 1, 2), 0, 4, 1, 10, 3));
    earlier_data = queued_data(2, 1);
    start = now;
    while ((write_queue[2].size() != 0 || beats_owed[2] != 0 || first_command(2'd2, 1'b1, 6'd20, start) < 0) && now - start < 300)
      cycles(1);
    cycles(30);
    if (first_command(2'd2, 1'b1, 6'd21, start) >= 0) bench_fail("the write of source 10 left before the reset");

    // The cut write: its AW and three of its eight beats
    beat_budget[1] = 3;
    push_write(1, shape(11, pick_address(7, 4, 1, 1), 7, 4, 1, 5, 1));
    cut_data = queued_data(1, 8);
    foreach (cut_data[i]) earlier_data.push_back(cut_data[i]);
    start = now;
    while (!(beat_budget[1] == 0 && beats_owed[1] == 5) && now - start < 200) cycles(1);
    if (beats_owed[1] != 5) bench_fail($sformatf("port 1 owes %0d beats at the reset, expected 5", beats_owed[1]));
    cycles(3);

    watch_readies = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    cycles(4);
    new_write = shape(12, pick_address(3, 4, 1, 1), 3, 4, 1, 5, 1);
    push_write(1, new_write);
    new_data = queued_data(1, 4);
    beat_budget[1] = -1;
    cycles(4);
    rst_n = 1'b1;
    wait_running(800);
    watch_readies = 1'b0;
    wait_idle(3000, "write after the reset");

    verdict("readies low from F + 3 until the release", readies_checked > 0 && readies_high == 0,
            $sformatf("rst_n low at edge %0d and high at %0d, %0d edges checked, %0d with a ready high", reset_low_edge, release_edge,
                      readies_checked, readies_high));
    verdict("no W beat taken from the reset to the release", beats_in_reset == 0, $sformatf("%0d beats taken", beats_in_reset));
    verdict("fabric answered the writes the reset cut", fabric_answers >= 2, $sformatf("%0d requests answered", fabric_answers));
    verdict("AW offered during the reset taken at the release", last_aw_edge[1] == qrb_ref::run_start,
            $sformatf("taken at edge %0d, first transfer edge %0d", last_aw_edge[1], qrb_ref::run_start));
    commands = 0;
    tag = -1;
    foreach (flit_log[i])
      if (flit_log[i].edge_number >= qrb_ref::run_start && flit_log[i].command) begin
        commands++;
        if (flit_log[i].write && flit_log[i].id == 6'd12 && flit_log[i].addr == new_write.addr) tag = int'(flit_log[i].tag);
      end
    verdict("only the new write reaches the link", commands == 1 && tag >= 0, $sformatf("%0d commands after the release", commands));
    count_beats(qrb_ref::run_start, tag, new_data, earlier_data, own_beats, stray_beats, earlier_beats);
    verdict("new write carries exactly its own beats", own_beats == 4 && stray_beats == 0 && earlier_beats == 0,
            $sformatf("%0d of 4 own beats in order, %0d other beats, %0d with data from before the reset", own_beats, stray_beats,
                      earlier_beats));
    finish_run();
  endtask

  // Two writes of source 2 on one port, the older one in the given list slot. The lower slots
  // hold complete writes that wait for an earlier write of their own source and class on the
  // next port, whose beats are held back. For slot 3 the first of those is let go, so that the
  // younger write finds a free slot. Both beats then come back to back, and a read of their
  // class on the same port, pushed offset cycles after them, can win the enqueue turn in the
  // cycle in which the older write is first offered. The port then passes that write over and
  // offers the younger one, which must still wait for the older one named at its AW.
  task automatic slot_order_case(int port, int slot, int offset);
    int other;
    int cos;
    int held_cos;
    int start;
    int older_aw;
    int younger_aw;
    int older_flit;
    int younger_flit;
    int read_flit;
    other = (port + 1) % 4;
    cos = slot;
    held_cos = (slot + 1) % 4;
    start = now;

    // earlier writes on the next port, beats held
    beat_budget[other] = 0;
    for (int i = 0; i < slot; i++) push_write(other, shape(40 + i, pick_address(0, 4, 1, other), 0, 4, 1, 10 + i, held_cos));
    while (write_queue[other].size() != 0 && now - start < 200) cycles(1);
    cycles(4);

    // blockers with their beats, then the older write without its beat
    beat_budget[port] = slot;
    for (int i = 0; i < slot; i++) push_write(port, shape(30 + i, pick_address(0, 4, 1, port), 0, 4, 1, 10 + i, held_cos));
    push_write(port, shape(20, pick_address(0, 4, 1, port), 0, 4, 1, 2, cos));
    while ((write_queue[port].size() != 0 || beat_budget[port] != 0) && now - start < 300) cycles(1);
    older_aw = last_aw_edge[port];
    cycles(8);

    // younger write, with a slot freed for it when the list is full
    if (slot == 3) begin
      beat_budget[other] = 1;
      cycles(30);
    end
    push_write(port, shape(21, pick_address(0, 4, 1, port), 0, 4, 1, 2, cos));
    while (write_queue[port].size() != 0 && now - start < 400) cycles(1);
    younger_aw = last_aw_edge[port];
    cycles(8);

    // The blockers leave before the beats come, so that a younger write that named the wrong
    // list entry finds nothing pending there.
    beat_budget[other] = -1;
    cycles(30);

    // both beats, and the read around them
    if (offset < 0) begin
      push_read(port, shape(50, pick_address(0, 4, 1, port), 0, 4, 1, 15, cos));
      cycles(-offset);
      beat_budget[port] = 2;
    end else begin
      beat_budget[port] = 2;
      cycles(offset);
      push_read(port, shape(50, pick_address(0, 4, 1, port), 0, 4, 1, 15, cos));
    end
    cycles(20);

    beat_budget[port] = -1;
    wait_idle(2000, "slot order");
    older_flit = first_command(2'(port), 1'b1, 6'd20, start);
    younger_flit = first_command(2'(port), 1'b1, 6'd21, start);
    read_flit = first_command(2'(port), 1'b0, 6'd50, start);
    verdict($sformatf("port %0d slot %0d read offset %0d", port, slot, offset),
            older_aw < younger_aw && older_flit >= 0 && younger_flit > older_flit,
            $sformatf("AWs at %0d and %0d, flits at %0d and %0d, read flit at %0d", older_aw, younger_aw, older_flit,
                      younger_flit, read_flit));
  endtask

  // For each ordered pair of ports, one source writes on both, one write per class on each. The
  // older writes have their AWs taken and their beats held back, while the younger ones on the
  // other port take all their beats and fill its four list entries. No younger write may reach
  // the link before the older one of its class, as the order is that of the AW handshakes.
  task automatic test_write_order();
    int older;
    int younger;
    int source;
    int start;
    int older_aw [4];
    int younger_aw [4];
    int older_flit;
    int younger_flit;
    logic ok;
    string detail;
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 20;
    trip_high = 20;
    power_up();
    cycles(10);
    log_flits = 1'b1;
    for (int i = 0; i < 12; i++) begin
      older = i / 3;
      younger = (older + 1 + i % 3) % 4;
      source = (3 + 2 * i) % 16;
      start = now;

      // older writes, the first with three of its four beats
      beat_budget[older] = 3;
      for (int c = 0; c < 4; c++) begin
        push_write(older, shape(40 + c, pick_address(3, 4, 1, older), 3, 4, 1, source, c));
        while (write_queue[older].size() != 0 && now - start < 200) cycles(1);
        older_aw[c] = last_aw_edge[older];
      end

      // younger writes with every beat
      for (int c = 0; c < 4; c++) begin
        push_write(younger, shape(50 + c, pick_address(1, 4, 1, younger), 1, 4, 1, source, c));
        while (write_queue[younger].size() != 0 && now - start < 300) cycles(1);
        younger_aw[c] = last_aw_edge[younger];
      end
      while (beats_owed[younger] != 0 && now - start < 300) cycles(1);
      cycles(60);

      beat_budget[older] = -1;
      wait_idle(2000, "write order");
      ok = 1'b1;
      detail = "";
      for (int c = 0; c < 4; c++) begin
        older_flit = first_command(2'(older), 1'b1, 6'(40 + c), start);
        younger_flit = first_command(2'(younger), 1'b1, 6'(50 + c), start);
        if (!(older_aw[c] < younger_aw[c] && older_flit >= 0 && younger_flit > older_flit)) ok = 1'b0;
        if (c != 0) detail = {detail, ", "};
        detail = {detail, $sformatf("class %0d AWs at %0d and %0d, flits at %0d and %0d", c, older_aw[c], younger_aw[c], older_flit,
                                    younger_flit)};
      end
      verdict($sformatf("source %0d writes on port %0d after the older ones on port %0d", source, younger, older), ok, detail);
    end

    for (int port = 0; port < 4; port++)
      for (int slot = 0; slot < 4; slot++)
        for (int offset = -2; offset <= 2; offset++) slot_order_case(port, slot, offset);

    // Sources 4 to 7 write on every port with slow beats. The model holds each source and class
    // to its AW order.
    for (int k = 0; k < 4; k++) begin
      feed_sources[k] = 16'h00F0;
      beat_gap[k] = pick(0, 60);
    end
    write_len_high = 7;
    feed_writes = 4'hF;
    cycles(1500);
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    qrb_ref::init();

    // +test=a,b runs the tests one after the other, each from its own power-up
    begin
      string tests [$];
      string part;
      part = "";
      for (int i = 0; i < test_name.len(); i++)
        if (test_name[i] == ",") begin
          tests.push_back(part);
          part = "";
        end else part = {part, test_name.substr(i, i)};
      tests.push_back(part);
      foreach (tests[i]) begin
        last_test = i == tests.size() - 1;
        errors_before = '{qrb_ref::errors, bench_errors};
        run_test(tests[i]);
      end
    end
  end

  task automatic run_test(string name);
    current_test = name;
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "reset": test_reset();
      "regs": test_regs();
      "buckets": test_buckets();
      "weights": test_weights();
      "urgency": test_urgency();
      "credits": test_credits();
      "tags": test_tags();
      "errors": test_errors();
      "wbuf": test_wbuf();
      "read_flood": test_read_flood();
      "beat_stream": test_beat_stream();
      "beat_narrow": test_beat_narrow();
      "beat_load": test_beat_load();
      "script_file": test_script_file();
      "lift_full_register": test_lift_full_register();
      "chunk_wait": test_chunk_wait();
      "mixed": test_mixed();
      "window_deadlock": test_window_deadlock();
      "reset_write_abort": test_reset_write_abort();
      "starvation": test_starvation();
      "slow_writer": test_slow_writer();
      "lift_chain": test_lift_chain();
      "lift_ring": test_lift_ring();
      "lift_long_chain": test_lift_long_chain();
      "sideband_order": test_sideband_order();
      "reset_fabric": test_reset_fabric();
      "write_order": test_write_order();
      default: begin
        $display("testbench: unknown test %s", name);
        $display("BENCH FAIL: unknown test");
        $finish;
      end
    endcase
  endtask

endmodule
