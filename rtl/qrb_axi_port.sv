// One AXI request port, in which AR and AW take the pins into a pin register ahead of
// their input registers and W lands in its input register directly. A memory read at the
// AR head goes to the enqueue unit. A memory write at the AW head leaves with its buffer space
// into the list of accepted writes, whose W beats fill that space in AW order, and the
// oldest complete write of the list goes to the enqueue unit. A request that the bridge
// answers itself waits at the head until the port has no memory request of its direction
// outstanding, and then holds its channel until the sideband has taken the answer.
module qrb_axi_port
  import qrb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_next,
  input  logic         scan_en,

  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arsrc,
  input  logic [1:0]   arcos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awsrc,
  input  logic [1:0]   awcos,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output entries_t     ar_entries,
  output logic         ar_arrive,
  output logic         ar_shift,
  output entries_t     aw_entries,
  output logic         aw_arrive,
  output logic         aw_shift,
  output logic [CLASSES-1:0] ar_request,
  output command_t     ar_command,
  input  logic         ar_take,
  output logic         aw_request,
  output logic [1:0]   aw_class,
  output logic [3:0]   aw_source,
  output logic [1:0]   aw_span,
  input  logic         aw_take,
  input  logic [3:0]   aw_quarter,
  input  logic         aw_ahead,
  input  logic [3:0]   aw_ahead_entry,
  output logic [CLASSES-1:0] write_request,
  output command_t     write_command,
  input  logic         write_take,
  input  logic [CLASSES-1:0] queue_roomy,
  output logic [3:0]   listed_pending,
  output logic [3:0][3:0] listed_source,
  output logic [3:0][1:0] listed_class,
  input  logic [15:0]  pending_all,

  input  logic         read_idle,
  input  logic         write_idle,

  output logic         beat_request,
  output logic         beat_bank,
  output logic [6:0]   beat_addr,
  output stored_beat_t beat_data,
  input  logic         beat_grant,

  output logic         read_answer_valid,
  output answer_t      read_answer,
  input  logic         read_answer_take,
  input  logic         read_answer_done,
  output logic         write_answer_valid,
  output answer_t      write_answer,
  input  logic         write_answer_take,
  input  logic         write_answer_done
);

  localparam logic [1:0] MODE_MEMORY = 2'd0;
  localparam logic [1:0] MODE_DROP = 2'd1;
  localparam logic [1:0] MODE_CAPTURE = 2'd2;

  // accepted write; the register index of a packet is addr[11:4]
  typedef struct packed {
    logic [1:0]  mode;
    logic [1:0]  cls;
    logic [3:0]  quarter;
    logic [5:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  src;
  } listed_t;

  request_t ar_in;
  request_t aw_in;
  wbeat_t   w_in;
  logic     ar_valid;
  request_t ar_head;
  logic     aw_valid;
  request_t aw_head;
  logic     w_valid;
  wbeat_t   w_head;
  logic     ar_pop;
  logic     aw_pop;
  logic     w_take;
  logic     w_accept;

  assign ar_in = '{id: arid, addr: araddr, len: arlen, size: arsize, burst: arburst, src: arsrc, cos: arcos};
  assign aw_in = '{id: awid, addr: awaddr, len: awlen, size: awsize, burst: awburst, src: awsrc, cos: awcos};
  assign w_in = '{data: wdata, strb: wstrb, last: wlast};

  // input registers
  logic [INPUT_ENTRIES-1:0]     ar_entry_valid;
  request_t [INPUT_ENTRIES-1:0] ar_entry_data;
  logic [INPUT_ENTRIES-1:0]     aw_entry_valid;
  request_t [INPUT_ENTRIES-1:0] aw_entry_data;
  request_t                     ar_load;
  request_t                     aw_load;
  /* verilator lint_off UNUSEDSIGNAL */
  // the W entries need no ordering
  logic [1:0]           w_entry_valid;
  wbeat_t [1:0]         w_entry_data;
  logic                 w_entry_arrive;
  logic                 w_entry_shift;
  wbeat_t               w_load;
  logic                 w_flags;
  /* verilator lint_on UNUSEDSIGNAL */

  // Request checks on the pin register, registered with the main entry. They take the
  // enqueue decision off the checks' adders.
  logic ar_in_memory;
  logic aw_in_memory;
  logic aw_in_packet;
  logic ar_memory;
  logic aw_memory;
  logic aw_packet;

  always_comb begin
    logic aw_in_legal;
    logic aw_in_window;
    ar_in_memory = request_legal(ar_load, 1'b0) && !(PORT == 0 && register_window(ar_load.addr));
    aw_in_legal = request_legal(aw_load, 1'b1);
    aw_in_window = PORT == 0 && register_window(aw_load.addr);
    aw_in_memory = aw_in_legal && !aw_in_window;
    aw_in_packet = aw_in_legal && aw_in_window && aw_load.len == 8'd0 && register_known(aw_load.addr[11:4]);
  end

  qrb_skid #(
    .WIDTH($bits(request_t)),
    .FLAGS(1),
    .PIN(1'b1)
  ) u_ar_skid (
    .clk(clk),
    .rst_n(rst_n),
    .run_next(run_next),
    .scan_en(scan_en),
    .in_valid(arvalid),
    .in_ready(arready),
    .in_data(ar_in),
    .accept(1'b1),
    .out_valid(ar_valid),
    .out_data(ar_head),
    .out_take(ar_pop),
    .entry_valid(ar_entry_valid),
    .entry_data(ar_entry_data),
    .entry_arrive(ar_arrive),
    .entry_shift(ar_shift),
    .load_data(ar_load),
    .in_flags(ar_in_memory),
    .out_flags(ar_memory)
  );

  qrb_skid #(
    .WIDTH($bits(request_t)),
    .FLAGS(2),
    .PIN(1'b1)
  ) u_aw_skid (
    .clk(clk),
    .rst_n(rst_n),
    .run_next(run_next),
    .scan_en(scan_en),
    .in_valid(awvalid),
    .in_ready(awready),
    .in_data(aw_in),
    .accept(1'b1),
    .out_valid(aw_valid),
    .out_data(aw_head),
    .out_take(aw_pop),
    .entry_valid(aw_entry_valid),
    .entry_data(aw_entry_data),
    .entry_arrive(aw_arrive),
    .entry_shift(aw_shift),
    .load_data(aw_load),
    .in_flags({aw_in_packet, aw_in_memory}),
    .out_flags({aw_packet, aw_memory})
  );

  qrb_skid #(
    .WIDTH($bits(wbeat_t)),
    .READY_AFTER_RESET(1'b0)
  ) u_w_skid (
    .clk(clk),
    .rst_n(rst_n),
    .run_next(run_next),
    .scan_en(scan_en),
    .in_valid(wvalid),
    .in_ready(wready),
    .in_data(w_in),
    .accept(w_accept),
    .out_valid(w_valid),
    .out_data(w_head),
    .out_take(w_take),
    .entry_valid(w_entry_valid),
    .entry_data(w_entry_data),
    .entry_arrive(w_entry_arrive),
    .entry_shift(w_entry_shift),
    .load_data(w_load),
    .in_flags(1'b0),
    .out_flags(w_flags)
  );

  // entries for the order between ports
  always_comb begin
    ar_entries.valid = ar_entry_valid;
    aw_entries.valid = aw_entry_valid;
    for (int e = 0; e < INPUT_ENTRIES; e++) begin
      ar_entries.src[e] = ar_entry_data[e].src;
      ar_entries.cos[e] = ar_entry_data[e].cos;
      aw_entries.src[e] = aw_entry_data[e].src;
      aw_entries.cos[e] = aw_entry_data[e].cos;
    end
  end

  // read requests
  logic ar_answer_move;
  logic read_answer_busy;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      ar_request[c] = ar_valid && ar_memory && !read_answer_busy && ar_head.cos == 2'(c);
    end
  end

  assign ar_command = '{write: 1'b0, port: 2'(PORT), id: ar_head.id, src: ar_head.src, addr: ar_head.addr,
                        len: ar_head.len, size: ar_head.size, burst: ar_head.burst, quarter: 4'd0};
  assign ar_answer_move = ar_valid & !ar_memory & read_idle & !read_answer_busy;
  assign ar_pop = ar_take | ar_answer_move;

  // The channel stays closed from the move until the answer has been taken on the
  // sideband, so no later read of this port can reach the link first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_answer_valid <= 1'b0;
      read_answer_busy <= 1'b0;
    end else begin
      if (ar_answer_move) begin
        read_answer_valid <= 1'b1;
      end else if (read_answer_take) begin
        read_answer_valid <= 1'b0;
      end
      if (ar_answer_move) begin
        read_answer_busy <= 1'b1;
      end else if (read_answer_done) begin
        read_answer_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_answer_move) begin
      read_answer <= '{id: ar_head.id, len: ar_head.len, resp: RESP_SLVERR, regwrite: 1'b0, index: 8'd0, value: 32'd0};
    end
  end

  // write requests
  logic       aw_answer_move;
  logic       write_answer_busy;
  logic [3:0] list_valid;
  logic       list_space;
  logic [1:0] free_slot;

  assign aw_request = aw_valid & aw_memory & list_space & !write_answer_busy;
  assign aw_class = aw_head.cos;
  assign aw_source = aw_head.src;
  assign aw_span = aw_head.len[3:2];
  assign aw_answer_move = aw_valid & !aw_memory & write_idle & list_space & !write_answer_busy;
  assign aw_pop = aw_take | aw_answer_move;

  // List of accepted writes. A slot holds a write from the AW move until its command
  // is queued, or for an answered write until its last beat. Slots are taken lowest
  // first, so their age is kept apart, and the fill order in a small FIFO of slot numbers.
  listed_t [3:0]   list;
  listed_t         listed_new;
  logic [3:0]      list_due;
  logic [3:0]      list_written;
  logic [3:0]      list_queued;
  logic [3:0]      list_ahead;
  logic [3:0][3:0] list_ahead_entry;
  logic [3:0][3:0] list_older;
  logic [3:0]      list_push;
  logic [3:0]      list_clk;

  always_comb begin
    list_space = !(&list_valid);
    free_slot = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (!list_valid[e]) begin
        free_slot = 2'(e);
      end
    end
    for (int e = 0; e < 4; e++) begin
      list_push[e] = aw_pop && free_slot == 2'(e);
    end
  end

  always_comb begin
    listed_new.cls = aw_head.cos;
    listed_new.quarter = aw_quarter;
    listed_new.id = aw_head.id;
    listed_new.addr = aw_head.addr;
    listed_new.len = aw_head.len;
    listed_new.size = aw_head.size;
    listed_new.burst = aw_head.burst;
    listed_new.src = aw_head.src;
    if (aw_memory) begin
      listed_new.mode = MODE_MEMORY;
    end else if (aw_packet) begin
      listed_new.mode = MODE_CAPTURE;
    end else begin
      listed_new.mode = MODE_DROP;
    end
  end

  // A free entry takes the new write's fields every cycle, so that its gate enable comes
  // from the valid flag alone. Only the entry that list_push marks becomes valid.
  for (genvar e = 0; e < 4; e++) begin : g_list
    qrb_clock_gate u_list_gate (
      .clk(clk),
      .enable(!list_valid[e]),
      .scan_en(scan_en),
      .gclk(list_clk[e])
    );

    listed_t stored;

    always_ff @(posedge list_clk[e]) begin
      stored <= listed_new;
    end

    assign list[e] = stored;
  end

  // fill order
  logic [1:0] order [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic [1:0] fill_slot;
  logic       steer_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  // the beats need no size, burst or source
  listed_t    steer_first;
  /* verilator lint_on UNUSEDSIGNAL */

  assign steer_first = list[fill_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
      fill_slot <= 2'd0;
    end else begin
      if (aw_pop) begin
        order_tail <= order_tail + 2'd1;
      end
      if (steer_pop) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + {2'd0, aw_pop} - {2'd0, steer_pop};
      if (steer_pop) begin
        fill_slot <= order_count > 3'd1 ? order[order_head + 2'd1] : free_slot;
      end else if (order_count == 3'd0) begin
        fill_slot <= free_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      order[order_tail] <= free_slot;
    end
  end

  // W beats
  logic       steer_valid;
  logic [7:0] beat_count;
  logic       beat_final;
  logic       answer_free;
  logic       beat_drop;
  logic       beat_capture;
  logic [5:0] beat_place;

  // Place of the beat in its class's 64 beats. Consecutive beats, and the first beats of
  // consecutive quarters, alternate between the banks, so the four ports' beats spread
  // over both write ports whatever their classes.
  assign beat_place = {steer_first.quarter[3:2], steer_first.quarter[1:0] | beat_count[3:2], beat_count[1:0]};

  assign steer_valid = order_count != 3'd0;
  assign beat_final = beat_count == steer_first.len;
  assign answer_free = !write_answer_valid;
  assign beat_request = w_valid & steer_valid & steer_first.mode == MODE_MEMORY;
  assign beat_bank = beat_place[0] ^ beat_place[2] ^ beat_place[4] ^ steer_first.cls[0];
  assign beat_addr = {steer_first.cls, beat_place[5:1]};
  assign beat_drop = w_valid & steer_valid & steer_first.mode == MODE_DROP & (!beat_final | answer_free);
  assign beat_capture = w_valid & steer_valid & steer_first.mode == MODE_CAPTURE & answer_free;
  assign w_take = (beat_request & beat_grant) | beat_drop | beat_capture;
  assign steer_pop = w_take & beat_final;

  always_comb begin
    beat_data.data = w_head.data;
    beat_data.strb = w_head.strb;
    beat_data.last = w_head.last;
    for (int b = 0; b < 16; b++) begin
      beat_data.parity[b] = ^w_head.data[8 * b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else if (w_take) begin
      if (beat_final) begin
        beat_count <= 8'd0;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // Complete writes leave for their class queue, the oldest first. A write also waits
  // for the older write of its source and class named at its AW move, which may sit in
  // another port's list, until that one has been queued. A write that
  // was offered and not taken steps aside for one cycle, so that a write of a busy class
  // does not hold back the others.
  //
  // A write may leave as soon as its last beat asks for its bank, which the bank round
  // robin grants within four cycles. Its beats are read back at the earliest four cycles
  // after it leaves, so the last beat is always written first. The slot is kept until
  // both the beat and the command have gone.
  logic       last_asking;
  logic [3:0] list_ready;
  logic [3:0] list_fresh;
  logic [3:0] list_passed;
  logic [3:0] list_pick;

  assign last_asking = beat_request & beat_final;

  // the oldest ready write, and the oldest of those not passed over, in parallel
  always_comb begin
    logic [3:0] oldest_ready;
    logic [3:0] oldest_fresh;
    list_fresh = list_ready & ~list_passed;
    for (int e = 0; e < 4; e++) begin
      oldest_ready[e] = list_ready[e];
      oldest_fresh[e] = list_fresh[e];
      for (int t = 0; t < 4; t++) begin
        if (list_older[t][e] && list_ready[t]) begin
          oldest_ready[e] = 1'b0;
        end
        if (list_older[t][e] && list_fresh[t]) begin
          oldest_fresh[e] = 1'b0;
        end
      end
    end
    list_pick = |list_fresh ? oldest_fresh : oldest_ready;
    write_command = '0;
    for (int c = 0; c < CLASSES; c++) begin
      write_request[c] = 1'b0;
    end
    for (int e = 0; e < 4; e++) begin
      write_command = write_command | ({$bits(command_t){list_pick[e]}} &
                      {1'b1, 2'(PORT), list[e].id, list[e].src, list[e].addr, list[e].len, list[e].size, list[e].burst,
                       list[e].quarter});
      for (int c = 0; c < CLASSES; c++) begin
        write_request[c] = write_request[c] || (list_pick[e] && list[e].cls == 2'(c));
      end
    end
  end

  // Memory writes not queued yet, for the order of a source's writes across the ports
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      listed_pending[e] = list_valid[e] && list[e].mode == MODE_MEMORY && !list_queued[e];
      listed_source[e] = list[e].src;
      listed_class[e] = list[e].cls;
    end
  end

  // Slot state. The ready bits are registered from the next state, so that the offer
  // to the enqueue unit starts from flops.
  logic [3:0]      valid_next;
  logic [3:0]      due_next;
  logic [3:0]      written_next;
  logic [3:0]      queued_next;
  logic [3:0]      ahead_next;
  logic [3:0]      ready_next;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic filling;
      filling = fill_slot == 2'(e) && steer_valid;
      due_next[e] = list_due[e] || (filling && last_asking);
      written_next[e] = list_written[e] || (filling && steer_pop);
      queued_next[e] = list_queued[e] || (write_take && list_pick[e]);
      ahead_next[e] = list_ahead[e] & pending_all[list_ahead_entry[e]];
      valid_next[e] = list_valid[e];
      if (filling && steer_pop && steer_first.mode != MODE_MEMORY) begin
        valid_next[e] = 1'b0;
      end else if (written_next[e] && queued_next[e]) begin
        valid_next[e] = 1'b0;
      end
      ready_next[e] = valid_next[e] && due_next[e] && !queued_next[e] && !ahead_next[e] && queue_roomy[list[e].cls];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_due <= '0;
      list_written <= '0;
      list_queued <= '0;
      list_ahead <= '0;
      list_ready <= '0;
      list_older <= '0;
      list_passed <= '0;
    end else begin
      list_passed <= write_take ? 4'd0 : list_pick;
      for (int e = 0; e < 4; e++) begin
        if (list_push[e]) begin
          list_valid[e] <= 1'b1;
          list_due[e] <= 1'b0;
          list_written[e] <= 1'b0;
          list_queued[e] <= 1'b0;
          list_ahead[e] <= aw_memory & aw_ahead;
          list_ready[e] <= 1'b0;
          for (int t = 0; t < 4; t++) begin
            list_older[t][e] <= t != e;
            list_older[e][t] <= 1'b0;
          end
        end else begin
          list_valid[e] <= valid_next[e];
          list_due[e] <= due_next[e];
          list_written[e] <= written_next[e];
          list_queued[e] <= queued_next[e];
          list_ahead[e] <= ahead_next[e];
          list_ready[e] <= ready_next[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (list_push[e]) begin
        list_ahead_entry[e] <= aw_ahead_entry;
      end
    end
  end

  // Write answers, posted after the last beat. The channel stays closed from the move
  // until the sideband has taken the answer.
  logic write_answer_post;

  assign write_answer_post = w_take & beat_final & steer_first.mode != MODE_MEMORY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_answer_valid <= 1'b0;
      write_answer_busy <= 1'b0;
    end else begin
      if (write_answer_post) begin
        write_answer_valid <= 1'b1;
      end else if (write_answer_take) begin
        write_answer_valid <= 1'b0;
      end
      if (aw_answer_move) begin
        write_answer_busy <= 1'b1;
      end else if (write_answer_done) begin
        write_answer_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_answer_post) begin
      write_answer.id <= steer_first.id;
      write_answer.len <= steer_first.len;
      write_answer.resp <= steer_first.mode == MODE_CAPTURE ? RESP_OKAY : RESP_SLVERR;
      write_answer.regwrite <= steer_first.mode == MODE_CAPTURE;
      write_answer.index <= steer_first.addr[11:4];
      write_answer.value <= w_head.data[31:0];
    end
  end

  // Beats still owed by taken AWs. An AW counts from the cycle after its handshake, when
  // its length is in the pin register, and wready for the next cycle assumes that an
  // offered beat is taken now. aw_arrived has no reset, so that awvalid is one gate from
  // its flop. awready is low at every edge in reset, which clears it all the same.
  logic        aw_arrived;
  logic        w_arrived;
  logic [10:0] owed;
  logic [10:0] owed_next;

  always_ff @(posedge clk) begin
    aw_arrived <= awvalid & awready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_arrived <= 1'b0;
      owed <= 11'd0;
    end else begin
      w_arrived <= wvalid & wready;
      owed <= owed_next;
    end
  end

  always_comb begin
    owed_next = owed - {10'd0, w_arrived};
    if (aw_arrived) begin
      owed_next = owed_next + {3'd0, aw_load.len} + 11'd1;
    end
  end

  assign w_accept = (wvalid & wready) ? owed_next > 11'd1 : owed_next != 11'd0;

endmodule
