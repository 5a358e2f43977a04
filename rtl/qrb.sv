// QoS regulator bridge, top level
module qrb
  import qrb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi0_arvalid,
  output logic         axi0_arready,
  input  logic [5:0]   axi0_arid,
  input  logic [39:0]  axi0_araddr,
  input  logic [7:0]   axi0_arlen,
  input  logic [2:0]   axi0_arsize,
  input  logic [1:0]   axi0_arburst,
  input  logic [3:0]   axi0_arsrc,
  input  logic [1:0]   axi0_arcos,
  input  logic         axi0_awvalid,
  output logic         axi0_awready,
  input  logic [5:0]   axi0_awid,
  input  logic [39:0]  axi0_awaddr,
  input  logic [7:0]   axi0_awlen,
  input  logic [2:0]   axi0_awsize,
  input  logic [1:0]   axi0_awburst,
  input  logic [3:0]   axi0_awsrc,
  input  logic [1:0]   axi0_awcos,
  input  logic         axi0_wvalid,
  output logic         axi0_wready,
  input  logic [127:0] axi0_wdata,
  input  logic [15:0]  axi0_wstrb,
  input  logic         axi0_wlast,
  input  logic         axi1_arvalid,
  output logic         axi1_arready,
  input  logic [5:0]   axi1_arid,
  input  logic [39:0]  axi1_araddr,
  input  logic [7:0]   axi1_arlen,
  input  logic [2:0]   axi1_arsize,
  input  logic [1:0]   axi1_arburst,
  input  logic [3:0]   axi1_arsrc,
  input  logic [1:0]   axi1_arcos,
  input  logic         axi1_awvalid,
  output logic         axi1_awready,
  input  logic [5:0]   axi1_awid,
  input  logic [39:0]  axi1_awaddr,
  input  logic [7:0]   axi1_awlen,
  input  logic [2:0]   axi1_awsize,
  input  logic [1:0]   axi1_awburst,
  input  logic [3:0]   axi1_awsrc,
  input  logic [1:0]   axi1_awcos,
  input  logic         axi1_wvalid,
  output logic         axi1_wready,
  input  logic [127:0] axi1_wdata,
  input  logic [15:0]  axi1_wstrb,
  input  logic         axi1_wlast,
  input  logic         axi2_arvalid,
  output logic         axi2_arready,
  input  logic [5:0]   axi2_arid,
  input  logic [39:0]  axi2_araddr,
  input  logic [7:0]   axi2_arlen,
  input  logic [2:0]   axi2_arsize,
  input  logic [1:0]   axi2_arburst,
  input  logic [3:0]   axi2_arsrc,
  input  logic [1:0]   axi2_arcos,
  input  logic         axi2_awvalid,
  output logic         axi2_awready,
  input  logic [5:0]   axi2_awid,
  input  logic [39:0]  axi2_awaddr,
  input  logic [7:0]   axi2_awlen,
  input  logic [2:0]   axi2_awsize,
  input  logic [1:0]   axi2_awburst,
  input  logic [3:0]   axi2_awsrc,
  input  logic [1:0]   axi2_awcos,
  input  logic         axi2_wvalid,
  output logic         axi2_wready,
  input  logic [127:0] axi2_wdata,
  input  logic [15:0]  axi2_wstrb,
  input  logic         axi2_wlast,
  input  logic         axi3_arvalid,
  output logic         axi3_arready,
  input  logic [5:0]   axi3_arid,
  input  logic [39:0]  axi3_araddr,
  input  logic [7:0]   axi3_arlen,
  input  logic [2:0]   axi3_arsize,
  input  logic [1:0]   axi3_arburst,
  input  logic [3:0]   axi3_arsrc,
  input  logic [1:0]   axi3_arcos,
  input  logic         axi3_awvalid,
  output logic         axi3_awready,
  input  logic [5:0]   axi3_awid,
  input  logic [39:0]  axi3_awaddr,
  input  logic [7:0]   axi3_awlen,
  input  logic [2:0]   axi3_awsize,
  input  logic [1:0]   axi3_awburst,
  input  logic [3:0]   axi3_awsrc,
  input  logic [1:0]   axi3_awcos,
  input  logic         axi3_wvalid,
  output logic         axi3_wready,
  input  logic [127:0] axi3_wdata,
  input  logic [15:0]  axi3_wstrb,
  input  logic         axi3_wlast,
  output logic         d2d_flit_valid,
  output logic [255:0] d2d_flit,
  output logic         d2d_ready,
  input  logic         d2d_credit,
  input  logic         cpl_valid,
  input  logic [7:0]   cpl_tag,
  input  logic         cpl_drained,
  output logic         sb_valid,
  output logic [1:0]   sb_port,
  output logic [5:0]   sb_id,
  output logic         sb_write,
  output logic [7:0]   sb_len,
  output logic [1:0]   sb_resp,
  input  logic         sb_ready,
  input  logic [287:0] ring_in,
  output logic [287:0] ring_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are stitched after placement
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // reset
  logic              run_next;
  logic [LEAVES-1:0] unit_rst_n;

  qrb_reset #(
    .LEAVES(LEAVES)
  ) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .run_next(run_next),
    .unit_rst_n(unit_rst_n)
  );

  // ring
  qrb_ring u_ring (
    .clk(clk),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  assign scan_out = 16'd0;

  // ports
  entries_t [CHANNELS-1:0]          channel_entries;
  logic [CHANNELS-1:0]              channel_arrive;
  logic [CHANNELS-1:0]              channel_shift;
  logic [CHANNELS-1:0][CLASSES-1:0] channel_request;
  command_t [CHANNELS-1:0]          channel_command;
  logic [CHANNELS-1:0]              channel_take;
  logic [15:0]                      listed_pending;
  logic [15:0][3:0]                 listed_source;
  logic [15:0][1:0]                 listed_class;
  logic [CLASSES-1:0]               queue_roomy;
  logic [PORTS-1:0]                 aw_request;
  logic [PORTS-1:0][1:0]            aw_class;
  logic [PORTS-1:0][3:0]            aw_source;
  logic [PORTS-1:0][1:0]            aw_span;
  logic [PORTS-1:0]                 aw_take;
  logic [PORTS-1:0][3:0]            write_quarter;
  logic [PORTS-1:0]                 write_ahead;
  logic [PORTS-1:0][3:0]            write_ahead_entry;
  logic [CHANNELS-1:0]              channel_idle;
  logic [CHANNELS-1:0]              answer_valid;
  answer_t [CHANNELS-1:0]           answer;
  logic [CHANNELS-1:0]              answer_take;
  logic [CHANNELS-1:0]              answer_done;
  logic [PORTS-1:0]                 beat_request;
  logic [PORTS-1:0]                 beat_bank;
  logic [PORTS-1:0][6:0]            beat_addr;
  stored_beat_t [PORTS-1:0]         beat_data;
  logic [PORTS-1:0]                 beat_grant;

  qrb_axi_port #(
    .PORT(0)
  ) u_port0 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_PORT + 0]),
    .run_next(run_next),
    .scan_en(scan_en),
    .arvalid(axi0_arvalid),
    .arready(axi0_arready),
    .arid(axi0_arid),
    .araddr(axi0_araddr),
    .arlen(axi0_arlen),
    .arsize(axi0_arsize),
    .arburst(axi0_arburst),
    .arsrc(axi0_arsrc),
    .arcos(axi0_arcos),
    .awvalid(axi0_awvalid),
    .awready(axi0_awready),
    .awid(axi0_awid),
    .awaddr(axi0_awaddr),
    .awlen(axi0_awlen),
    .awsize(axi0_awsize),
    .awburst(axi0_awburst),
    .awsrc(axi0_awsrc),
    .awcos(axi0_awcos),
    .wvalid(axi0_wvalid),
    .wready(axi0_wready),
    .wdata(axi0_wdata),
    .wstrb(axi0_wstrb),
    .wlast(axi0_wlast),
    .ar_entries(channel_entries[0]),
    .ar_arrive(channel_arrive[0]),
    .ar_shift(channel_shift[0]),
    .aw_entries(channel_entries[1]),
    .aw_arrive(channel_arrive[1]),
    .aw_shift(channel_shift[1]),
    .ar_request(channel_request[0]),
    .ar_command(channel_command[0]),
    .ar_take(channel_take[0]),
    .aw_request(aw_request[0]),
    .aw_class(aw_class[0]),
    .aw_source(aw_source[0]),
    .aw_span(aw_span[0]),
    .aw_take(aw_take[0]),
    .aw_quarter(write_quarter[0]),
    .aw_ahead(write_ahead[0]),
    .aw_ahead_entry(write_ahead_entry[0]),
    .write_request(channel_request[1]),
    .write_command(channel_command[1]),
    .write_take(channel_take[1]),
    .queue_roomy(queue_roomy),
    .pending_all(listed_pending),
    .listed_pending(listed_pending[4 * 0 +: 4]),
    .listed_source(listed_source[4 * 0 +: 4]),
    .listed_class(listed_class[4 * 0 +: 4]),
    .read_idle(channel_idle[0]),
    .write_idle(channel_idle[1]),
    .beat_request(beat_request[0]),
    .beat_bank(beat_bank[0]),
    .beat_addr(beat_addr[0]),
    .beat_data(beat_data[0]),
    .beat_grant(beat_grant[0]),
    .read_answer_valid(answer_valid[0]),
    .read_answer(answer[0]),
    .read_answer_take(answer_take[0]),
    .read_answer_done(answer_done[0]),
    .write_answer_valid(answer_valid[1]),
    .write_answer(answer[1]),
    .write_answer_take(answer_take[1]),
    .write_answer_done(answer_done[1])
  );

  qrb_axi_port #(
    .PORT(1)
  ) u_port1 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_PORT + 1]),
    .run_next(run_next),
    .scan_en(scan_en),
    .arvalid(axi1_arvalid),
    .arready(axi1_arready),
    .arid(axi1_arid),
    .araddr(axi1_araddr),
    .arlen(axi1_arlen),
    .arsize(axi1_arsize),
    .arburst(axi1_arburst),
    .arsrc(axi1_arsrc),
    .arcos(axi1_arcos),
    .awvalid(axi1_awvalid),
    .awready(axi1_awready),
    .awid(axi1_awid),
    .awaddr(axi1_awaddr),
    .awlen(axi1_awlen),
    .awsize(axi1_awsize),
    .awburst(axi1_awburst),
    .awsrc(axi1_awsrc),
    .awcos(axi1_awcos),
    .wvalid(axi1_wvalid),
    .wready(axi1_wready),
    .wdata(axi1_wdata),
    .wstrb(axi1_wstrb),
    .wlast(axi1_wlast),
    .ar_entries(channel_entries[2]),
    .ar_arrive(channel_arrive[2]),
    .ar_shift(channel_shift[2]),
    .aw_entries(channel_entries[3]),
    .aw_arrive(channel_arrive[3]),
    .aw_shift(channel_shift[3]),
    .ar_request(channel_request[2]),
    .ar_command(channel_command[2]),
    .ar_take(channel_take[2]),
    .aw_request(aw_request[1]),
    .aw_class(aw_class[1]),
    .aw_source(aw_source[1]),
    .aw_span(aw_span[1]),
    .aw_take(aw_take[1]),
    .aw_quarter(write_quarter[1]),
    .aw_ahead(write_ahead[1]),
    .aw_ahead_entry(write_ahead_entry[1]),
    .write_request(channel_request[3]),
    .write_command(channel_command[3]),
    .write_take(channel_take[3]),
    .queue_roomy(queue_roomy),
    .pending_all(listed_pending),
    .listed_pending(listed_pending[4 * 1 +: 4]),
    .listed_source(listed_source[4 * 1 +: 4]),
    .listed_class(listed_class[4 * 1 +: 4]),
    .read_idle(channel_idle[2]),
    .write_idle(channel_idle[3]),
    .beat_request(beat_request[1]),
    .beat_bank(beat_bank[1]),
    .beat_addr(beat_addr[1]),
    .beat_data(beat_data[1]),
    .beat_grant(beat_grant[1]),
    .read_answer_valid(answer_valid[2]),
    .read_answer(answer[2]),
    .read_answer_take(answer_take[2]),
    .read_answer_done(answer_done[2]),
    .write_answer_valid(answer_valid[3]),
    .write_answer(answer[3]),
    .write_answer_take(answer_take[3]),
    .write_answer_done(answer_done[3])
  );

  qrb_axi_port #(
    .PORT(2)
  ) u_port2 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_PORT + 2]),
    .run_next(run_next),
    .scan_en(scan_en),
    .arvalid(axi2_arvalid),
    .arready(axi2_arready),
    .arid(axi2_arid),
    .araddr(axi2_araddr),
    .arlen(axi2_arlen),
    .arsize(axi2_arsize),
    .arburst(axi2_arburst),
    .arsrc(axi2_arsrc),
    .arcos(axi2_arcos),
    .awvalid(axi2_awvalid),
    .awready(axi2_awready),
    .awid(axi2_awid),
    .awaddr(axi2_awaddr),
    .awlen(axi2_awlen),
    .awsize(axi2_awsize),
    .awburst(axi2_awburst),
    .awsrc(axi2_awsrc),
    .awcos(axi2_awcos),
    .wvalid(axi2_wvalid),
    .wready(axi2_wready),
    .wdata(axi2_wdata),
    .wstrb(axi2_wstrb),
    .wlast(axi2_wlast),
    .ar_entries(channel_entries[4]),
    .ar_arrive(channel_arrive[4]),
    .ar_shift(channel_shift[4]),
    .aw_entries(channel_entries[5]),
    .aw_arrive(channel_arrive[5]),
    .aw_shift(channel_shift[5]),
    .ar_request(channel_request[4]),
    .ar_command(channel_command[4]),
    .ar_take(channel_take[4]),
    .aw_request(aw_request[2]),
    .aw_class(aw_class[2]),
    .aw_source(aw_source[2]),
    .aw_span(aw_span[2]),
    .aw_take(aw_take[2]),
    .aw_quarter(write_quarter[2]),
    .aw_ahead(write_ahead[2]),
    .aw_ahead_entry(write_ahead_entry[2]),
    .write_request(channel_request[5]),
    .write_command(channel_command[5]),
    .write_take(channel_take[5]),
    .queue_roomy(queue_roomy),
    .pending_all(listed_pending),
    .listed_pending(listed_pending[4 * 2 +: 4]),
    .listed_source(listed_source[4 * 2 +: 4]),
    .listed_class(listed_class[4 * 2 +: 4]),
    .read_idle(channel_idle[4]),
    .write_idle(channel_idle[5]),
    .beat_request(beat_request[2]),
    .beat_bank(beat_bank[2]),
    .beat_addr(beat_addr[2]),
    .beat_data(beat_data[2]),
    .beat_grant(beat_grant[2]),
    .read_answer_valid(answer_valid[4]),
    .read_answer(answer[4]),
    .read_answer_take(answer_take[4]),
    .read_answer_done(answer_done[4]),
    .write_answer_valid(answer_valid[5]),
    .write_answer(answer[5]),
    .write_answer_take(answer_take[5]),
    .write_answer_done(answer_done[5])
  );

  qrb_axi_port #(
    .PORT(3)
  ) u_port3 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_PORT + 3]),
    .run_next(run_next),
    .scan_en(scan_en),
    .arvalid(axi3_arvalid),
    .arready(axi3_arready),
    .arid(axi3_arid),
    .araddr(axi3_araddr),
    .arlen(axi3_arlen),
    .arsize(axi3_arsize),
    .arburst(axi3_arburst),
    .arsrc(axi3_arsrc),
    .arcos(axi3_arcos),
    .awvalid(axi3_awvalid),
    .awready(axi3_awready),
    .awid(axi3_awid),
    .awaddr(axi3_awaddr),
    .awlen(axi3_awlen),
    .awsize(axi3_awsize),
    .awburst(axi3_awburst),
    .awsrc(axi3_awsrc),
    .awcos(axi3_awcos),
    .wvalid(axi3_wvalid),
    .wready(axi3_wready),
    .wdata(axi3_wdata),
    .wstrb(axi3_wstrb),
    .wlast(axi3_wlast),
    .ar_entries(channel_entries[6]),
    .ar_arrive(channel_arrive[6]),
    .ar_shift(channel_shift[6]),
    .aw_entries(channel_entries[7]),
    .aw_arrive(channel_arrive[7]),
    .aw_shift(channel_shift[7]),
    .ar_request(channel_request[6]),
    .ar_command(channel_command[6]),
    .ar_take(channel_take[6]),
    .aw_request(aw_request[3]),
    .aw_class(aw_class[3]),
    .aw_source(aw_source[3]),
    .aw_span(aw_span[3]),
    .aw_take(aw_take[3]),
    .aw_quarter(write_quarter[3]),
    .aw_ahead(write_ahead[3]),
    .aw_ahead_entry(write_ahead_entry[3]),
    .write_request(channel_request[7]),
    .write_command(channel_command[7]),
    .write_take(channel_take[7]),
    .queue_roomy(queue_roomy),
    .pending_all(listed_pending),
    .listed_pending(listed_pending[4 * 3 +: 4]),
    .listed_source(listed_source[4 * 3 +: 4]),
    .listed_class(listed_class[4 * 3 +: 4]),
    .read_idle(channel_idle[6]),
    .write_idle(channel_idle[7]),
    .beat_request(beat_request[3]),
    .beat_bank(beat_bank[3]),
    .beat_addr(beat_addr[3]),
    .beat_data(beat_data[3]),
    .beat_grant(beat_grant[3]),
    .read_answer_valid(answer_valid[6]),
    .read_answer(answer[6]),
    .read_answer_take(answer_take[6]),
    .read_answer_done(answer_done[6]),
    .write_answer_valid(answer_valid[7]),
    .write_answer(answer[7]),
    .write_answer_take(answer_take[7]),
    .write_answer_done(answer_done[7])
  );

  // enqueue
  logic [CLASSES-1:0]               queue_space;
  logic [CLASSES-1:0]               enq_valid;
  command_t [CLASSES-1:0]           enq_command;
  logic [CLASSES-1:0][15:0]         quarter_free;
  logic [CLASSES-1:0][SOURCES-1:0]  source_full;
  logic [CLASSES-1:0]               alloc_valid;
  logic [CLASSES-1:0][1:0]          alloc_span;
  logic [CLASSES-1:0][3:0]          alloc_quarter;
  logic [CLASSES-1:0][3:0]          alloc_source;
  logic [CLASSES-1:0]               lift;

  qrb_enqueue u_enqueue (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_ENQUEUE]),
    .entries(channel_entries),
    .arrive(channel_arrive),
    .shift(channel_shift),
    .request(channel_request),
    .command(channel_command),
    .take(channel_take),
    .aw_request(aw_request),
    .aw_class(aw_class),
    .aw_source(aw_source),
    .aw_span(aw_span),
    .aw_take(aw_take),
    .write_quarter(write_quarter),
    .write_ahead(write_ahead),
    .write_ahead_entry(write_ahead_entry),
    .listed_pending(listed_pending),
    .listed_source(listed_source),
    .listed_class(listed_class),
    .queue_space(queue_space),
    .queue_roomy(queue_roomy),
    .enq_valid(enq_valid),
    .enq_command(enq_command),
    .quarter_free(quarter_free),
    .source_full(source_full),
    .alloc_valid(alloc_valid),
    .alloc_span(alloc_span),
    .alloc_quarter(alloc_quarter),
    .alloc_source(alloc_source),
    .lift(lift)
  );

  // class queues and windows
  logic [CANDIDATES-1:0]            slot_valid;
  command_t [CANDIDATES-1:0]        slot_command;
  logic [CANDIDATES-1:0][BUCKETS-1:0] slot_bucket;
  logic [CANDIDATES-1:0]            starved;
  logic [CANDIDATES-1:0][3:0]       older;
  logic [CANDIDATES-1:0][3:0]       blocked_by;
  logic [CANDIDATES-1:0]            grant;
  logic [CLASSES-1:0]               fill_valid;
  command_t [CLASSES-1:0]           fill_command;

  qrb_cmd_queue u_cmdq0 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_QUEUE + 0]),
    .enq_valid(enq_valid[0]),
    .enq_command(enq_command[0]),
    .space(queue_space[0]),
    .roomy(queue_roomy[0]),
    .slot_valid(slot_valid[3:0]),
    .fill_valid(fill_valid[0]),
    .fill_command(fill_command[0])
  );

  qrb_cmd_queue u_cmdq1 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_QUEUE + 1]),
    .enq_valid(enq_valid[1]),
    .enq_command(enq_command[1]),
    .space(queue_space[1]),
    .roomy(queue_roomy[1]),
    .slot_valid(slot_valid[7:4]),
    .fill_valid(fill_valid[1]),
    .fill_command(fill_command[1])
  );

  qrb_cmd_queue u_cmdq2 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_QUEUE + 2]),
    .enq_valid(enq_valid[2]),
    .enq_command(enq_command[2]),
    .space(queue_space[2]),
    .roomy(queue_roomy[2]),
    .slot_valid(slot_valid[11:8]),
    .fill_valid(fill_valid[2]),
    .fill_command(fill_command[2])
  );

  qrb_cmd_queue u_cmdq3 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_QUEUE + 3]),
    .enq_valid(enq_valid[3]),
    .enq_command(enq_command[3]),
    .space(queue_space[3]),
    .roomy(queue_roomy[3]),
    .slot_valid(slot_valid[15:12]),
    .fill_valid(fill_valid[3]),
    .fill_command(fill_command[3])
  );

  qrb_window u_window0 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_WINDOW + 0]),
    .scan_en(scan_en),
    .fill_valid(fill_valid[0]),
    .fill_command(fill_command[0]),
    .grant(grant[3:0]),
    .slot_valid(slot_valid[3:0]),
    .slot_command(slot_command[3:0]),
    .slot_bucket(slot_bucket[3:0]),
    .starved(starved[3:0]),
    .older(older[3:0]),
    .blocked_by(blocked_by[3:0])
  );

  qrb_window u_window1 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_WINDOW + 1]),
    .scan_en(scan_en),
    .fill_valid(fill_valid[1]),
    .fill_command(fill_command[1]),
    .grant(grant[7:4]),
    .slot_valid(slot_valid[7:4]),
    .slot_command(slot_command[7:4]),
    .slot_bucket(slot_bucket[7:4]),
    .starved(starved[7:4]),
    .older(older[7:4]),
    .blocked_by(blocked_by[7:4])
  );

  qrb_window u_window2 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_WINDOW + 2]),
    .scan_en(scan_en),
    .fill_valid(fill_valid[2]),
    .fill_command(fill_command[2]),
    .grant(grant[11:8]),
    .slot_valid(slot_valid[11:8]),
    .slot_command(slot_command[11:8]),
    .slot_bucket(slot_bucket[11:8]),
    .starved(starved[11:8]),
    .older(older[11:8]),
    .blocked_by(blocked_by[11:8])
  );

  qrb_window u_window3 (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_WINDOW + 3]),
    .scan_en(scan_en),
    .fill_valid(fill_valid[3]),
    .fill_command(fill_command[3]),
    .grant(grant[15:12]),
    .slot_valid(slot_valid[15:12]),
    .slot_command(slot_command[15:12]),
    .slot_bucket(slot_bucket[15:12]),
    .starved(starved[15:12]),
    .older(older[15:12]),
    .blocked_by(blocked_by[15:12])
  );

  // configuration and sideband
  logic [BUCKETS-1:0][9:0]          rate;
  logic [BUCKETS-1:0][7:0]          depth;
  logic                             bucket_load;
  logic [BUCKETS-1:0]               bucket_write;
  logic [9:0]                       write_rate;
  logic [7:0]                       write_depth;
  logic [CLASSES-1:0][15:0]         weight;
  logic [15:0]                      window;
  logic [15:0]                      step;
  logic [SOURCES-1:0][15:0]         target;
  logic                             drained;
  logic                             beat_take;
  logic                             beat_final;

  qrb_cfg u_cfg (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_CFG]),
    .run_next(run_next),
    .drained(drained),
    .answer_valid(answer_valid),
    .answer(answer),
    .answer_take(answer_take),
    .answer_done(answer_done),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_port(sb_port),
    .sb_id(sb_id),
    .sb_write(sb_write),
    .sb_len(sb_len),
    .sb_resp(sb_resp),
    .rate(rate),
    .depth(depth),
    .bucket_load(bucket_load),
    .bucket_write(bucket_write),
    .write_rate(write_rate),
    .write_depth(write_depth),
    .weight(weight),
    .window(window),
    .step(step),
    .target(target)
  );

  // grant loop
  logic                             grant_any;
  command_t                         granted;
  logic [1:0]                       granted_class;
  logic [CANDIDATES-1:0]            eligible_idle;
  logic [CANDIDATES-1:0]            eligible_granted;
  logic [SOURCES-1:0][2:0]          urgency;
  logic                             tag_ok_grant;
  logic                             tag_ok_idle;
  logic                             credit_ok_grant;
  logic                             credit_ok_idle;

  qrb_bucket u_bucket (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_BUCKET]),
    .slot_command(slot_command),
    .slot_bucket(slot_bucket),
    .grant(grant),
    .rate(rate),
    .depth(depth),
    .write_load(bucket_load),
    .write_bucket(bucket_write),
    .write_rate(write_rate),
    .write_depth(write_depth),
    .eligible_idle(eligible_idle),
    .eligible_granted(eligible_granted)
  );

  qrb_arbiter u_arbiter (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_ARBITER]),
    .slot_valid(slot_valid),
    .slot_command(slot_command),
    .starved(starved),
    .older(older),
    .blocked_by(blocked_by),
    .eligible_idle(eligible_idle),
    .eligible_granted(eligible_granted),
    .urgency(urgency),
    .tag_ok_grant(tag_ok_grant),
    .tag_ok_idle(tag_ok_idle),
    .credit_ok_grant(credit_ok_grant),
    .credit_ok_idle(credit_ok_idle),
    .drained(drained),
    .beat_taken(beat_take),
    .beat_final(beat_final),
    .weight(weight),
    .window(window),
    .lift(lift),
    .grant(grant),
    .grant_any(grant_any),
    .granted(granted),
    .granted_class(granted_class)
  );

  // Tags, completions and urgency. A write counts as issued when it leaves its input
  // register, not when it is queued.
  logic [CHANNELS-1:0]              issued;
  logic [7:0]                       next_tag;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      issued[2 * p] = channel_take[2 * p];
      issued[2 * p + 1] = aw_take[p];
    end
  end
  logic                             done_valid;
  logic [SOURCES-1:0]               done_source;
  logic [15:0]                      done_stamp;

  qrb_tag_table u_tag_table (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_TAGS]),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_drained(cpl_drained),
    .grant_any(grant_any),
    .granted(granted),
    .issued(issued),
    .next_tag(next_tag),
    .tag_ok_grant(tag_ok_grant),
    .tag_ok_idle(tag_ok_idle),
    .drained(drained),
    .idle(channel_idle),
    .done_valid(done_valid),
    .done_source(done_source),
    .done_stamp(done_stamp)
  );

  qrb_urgency u_urgency (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_URGENCY]),
    .done_valid(done_valid),
    .done_source(done_source),
    .done_stamp(done_stamp),
    .target(target),
    .step(step),
    .urgency_next(urgency)
  );

  // write buffer and flits
  logic                             issue_valid;
  logic [1:0]                       issue_class;
  logic [3:0]                       issue_quarter;
  logic [3:0]                       issue_len;
  logic [3:0]                       issue_source;
  logic [7:0]                       issue_tag;
  logic                             beat_valid;
  stored_beat_t                     beat_out;
  logic [7:0]                       beat_tag;

  qrb_wbuf u_wbuf (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_WBUF]),
    .beat_request(beat_request),
    .beat_bank(beat_bank),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .beat_grant(beat_grant),
    .alloc_valid(alloc_valid),
    .alloc_span(alloc_span),
    .alloc_quarter(alloc_quarter),
    .alloc_source(alloc_source),
    .quarter_free(quarter_free),
    .source_full(source_full),
    .issue_valid(issue_valid),
    .issue_class(issue_class),
    .issue_quarter(issue_quarter),
    .issue_len(issue_len),
    .issue_source(issue_source),
    .issue_tag(issue_tag),
    .beat_take(beat_take),
    .beat_valid(beat_valid),
    .beat_final(beat_final),
    .beat_out(beat_out),
    .beat_tag(beat_tag)
  );

  qrb_flit_out u_flit_out (
    .clk(clk),
    .rst_n(unit_rst_n[LEAF_FLIT]),
    .run_next(run_next),
    .scan_en(scan_en),
    .grant_any(grant_any),
    .granted(granted),
    .granted_class(granted_class),
    .next_tag(next_tag),
    .beat_valid(beat_valid),
    .beat_out(beat_out),
    .beat_tag(beat_tag),
    .beat_take(beat_take),
    .d2d_credit(d2d_credit),
    .d2d_flit_valid(d2d_flit_valid),
    .d2d_flit(d2d_flit),
    .d2d_ready(d2d_ready),
    .credit_ok_grant(credit_ok_grant),
    .credit_ok_idle(credit_ok_idle),
    .issue_valid(issue_valid),
    .issue_class(issue_class),
    .issue_quarter(issue_quarter),
    .issue_len(issue_len),
    .issue_source(issue_source),
    .issue_tag(issue_tag)
  );

  // Invariants. They are checked once rst_n has been high at the pin for three edges,
  // when every unit has taken its reset, so a run from a random start does not trip them.
  logic checks_on;

  assign checks_on = rst_n & run_next & unit_rst_n[LEAF_ARBITER];

  grant_one_hot: assert property (@(posedge clk) disable iff (!checks_on) (grant & (grant - 16'd1)) == 16'd0);
  grant_held_slot: assert property (@(posedge clk) disable iff (!checks_on) (grant & ~slot_valid) == 16'd0);
  grant_when_candidate: assert property (@(posedge clk) disable iff (!checks_on) grant_any == (grant != 16'd0));
  fill_finds_slot: assert property (@(posedge clk) disable iff (!checks_on)
                                    (fill_valid & {&slot_valid[15:12], &slot_valid[11:8], &slot_valid[7:4], &slot_valid[3:0]}) == 4'd0);

endmodule
