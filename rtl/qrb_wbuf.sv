// Write buffer of two banks in three macros each (data, data, then strobe with parity
// and wlast). Each class has 64 beats in 16 quarters of 4 beats, and a beat's bank
// alternates with its place, so every write spreads its beats over both banks. Granted
// writes queue in grant order, and the next beat is read in the cycle the flit takes the
// last one, so consecutive writes leave with no gap.
module qrb_wbuf
  import qrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PORTS-1:0]                  beat_request,
  input  logic [PORTS-1:0]                  beat_bank,
  input  logic [PORTS-1:0][6:0]             beat_addr,
  input  stored_beat_t [PORTS-1:0]          beat_data,
  output logic [PORTS-1:0]                  beat_grant,

  input  logic [CLASSES-1:0]                alloc_valid,
  input  logic [CLASSES-1:0][1:0]           alloc_span,
  input  logic [CLASSES-1:0][3:0]           alloc_quarter,
  input  logic [CLASSES-1:0][3:0]           alloc_source,
  output logic [CLASSES-1:0][15:0]          quarter_free,
  output logic [CLASSES-1:0][SOURCES-1:0]   source_full,

  input  logic                              issue_valid,
  input  logic [1:0]                        issue_class,
  input  logic [3:0]                        issue_quarter,
  input  logic [3:0]                        issue_len,
  input  logic [3:0]                        issue_source,
  /* verilator lint_off UNUSEDSIGNAL */
  // tags stay below 128
  input  logic [7:0]                        issue_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                              beat_take,
  output logic                              beat_valid,
  output logic                              beat_final,
  output stored_beat_t                      beat_out,
  output logic [7:0]                        beat_tag
);

  // bank write arbiters
  logic [1:0][PORTS-1:0] bank_grant;
  logic [1:0][1:0]       bank_last;
  logic [1:0]            bank_write;
  logic [1:0][6:0]       bank_write_addr;
  logic [1:0][191:0]     bank_write_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [PORTS-1:0] asking;
      logic [7:0]       doubled;
      for (int p = 0; p < PORTS; p++) begin
        asking[p] = beat_request[p] && beat_bank[p] == 1'(b);
      end
      doubled = round_robin8({asking, asking}, {1'b0, bank_last[b]});
      bank_grant[b] = doubled[3:0] | doubled[7:4];
      bank_write[b] = |asking;
      bank_write_addr[b] = '0;
      bank_write_data[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_write_addr[b] = bank_write_addr[b] | ({7{bank_grant[b][p]}} & beat_addr[p]);
        bank_write_data[b] = bank_write_data[b] | ({192{bank_grant[b][p]}} & {31'd0, beat_data[p]});
      end
    end
    beat_grant = bank_grant[0] | bank_grant[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_last <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (bank_grant[b][p]) begin
            bank_last[b] <= 2'(p);
          end
        end
      end
    end
  end

  // Granted writes in order. Tags stay below 128, so the FIFO keeps seven bits of each.
  if (NUM_TAGS + 3 > 128) begin : g_tag_width
    $error("qrb_wbuf keeps tags in seven bits");
  end

  typedef struct packed {
    logic [1:0] cls;
    logic [3:0] quarter;
    logic [3:0] len;
    logic [6:0] tag;
  } burst_t;

  // The arbiter keeps at most 16 granted writes waiting
  burst_t     order [16];
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [4:0] order_count;
  burst_t     current;
  logic [3:0] beat_index;
  logic       issue;
  logic       issue_final;
  logic [1:0] read_en;
  logic [6:0] read_addr;
  logic [5:0] read_place;
  logic       read_bank;

  assign current = order[order_head];
  assign issue = order_count != 5'd0 && (!beat_valid || beat_take);
  assign issue_final = beat_index == current.len;
  assign read_place = {current.quarter[3:2], current.quarter[1:0] | beat_index[3:2], beat_index[1:0]};
  assign read_bank = read_place[0] ^ read_place[2] ^ read_place[4] ^ current.cls[0];
  assign read_addr = {current.cls, read_place[5:1]};
  assign read_en[0] = issue & !read_bank;
  assign read_en[1] = issue & read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      order_count <= 5'd0;
      beat_index <= 4'd0;
    end else begin
      if (issue_valid) begin
        order_tail <= order_tail + 4'd1;
      end
      if (issue) begin
        if (issue_final) begin
          order_head <= order_head + 4'd1;
          beat_index <= 4'd0;
        end else begin
          beat_index <= beat_index + 4'd1;
        end
      end
      order_count <= order_count + {4'd0, issue_valid} - {4'd0, issue & issue_final};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      order[order_tail] <= '{cls: issue_class, quarter: issue_quarter, len: issue_len, tag: issue_tag[6:0]};
    end
  end

  // beat at the macro outputs
  logic       out_bank;
  logic [1:0] out_class;
  logic [3:0] out_quarter;
  logic [1:0] out_span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue | (beat_valid & !beat_take);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_bank <= read_bank;
      beat_final <= issue_final;
      out_class <= current.cls;
      out_quarter <= current.quarter;
      out_span <= current.len[3:2];
      beat_tag <= {1'b0, current.tag};
    end
  end

  // macros
  localparam logic [63:0] MASK_FULL = {64{1'b1}};
  localparam logic [63:0] MASK_SIDE = {31'd0, {33{1'b1}}};

  logic [1:0][191:0] bank_read_data;

  qrb_sram_2p u_bank0_mem0 (
    .clk(clk),
    .write_en(bank_write[0]),
    .write_addr(bank_write_addr[0]),
    .write_data(bank_write_data[0][63:0]),
    .write_mask(MASK_FULL),
    .read_en(read_en[0]),
    .read_addr(read_addr),
    .read_data(bank_read_data[0][63:0])
  );

  qrb_sram_2p u_bank0_mem1 (
    .clk(clk),
    .write_en(bank_write[0]),
    .write_addr(bank_write_addr[0]),
    .write_data(bank_write_data[0][127:64]),
    .write_mask(MASK_FULL),
    .read_en(read_en[0]),
    .read_addr(read_addr),
    .read_data(bank_read_data[0][127:64])
  );

  qrb_sram_2p u_bank0_mem2 (
    .clk(clk),
    .write_en(bank_write[0]),
    .write_addr(bank_write_addr[0]),
    .write_data(bank_write_data[0][191:128]),
    .write_mask(MASK_SIDE),
    .read_en(read_en[0]),
    .read_addr(read_addr),
    .read_data(bank_read_data[0][191:128])
  );

  qrb_sram_2p u_bank1_mem0 (
    .clk(clk),
    .write_en(bank_write[1]),
    .write_addr(bank_write_addr[1]),
    .write_data(bank_write_data[1][63:0]),
    .write_mask(MASK_FULL),
    .read_en(read_en[1]),
    .read_addr(read_addr),
    .read_data(bank_read_data[1][63:0])
  );

  qrb_sram_2p u_bank1_mem1 (
    .clk(clk),
    .write_en(bank_write[1]),
    .write_addr(bank_write_addr[1]),
    .write_data(bank_write_data[1][127:64]),
    .write_mask(MASK_FULL),
    .read_en(read_en[1]),
    .read_addr(read_addr),
    .read_data(bank_read_data[1][127:64])
  );

  qrb_sram_2p u_bank1_mem2 (
    .clk(clk),
    .write_en(bank_write[1]),
    .write_addr(bank_write_addr[1]),
    .write_data(bank_write_data[1][191:128]),
    .write_mask(MASK_SIDE),
    .read_en(read_en[1]),
    .read_addr(read_addr),
    .read_data(bank_read_data[1][191:128])
  );

  assign beat_out = out_bank ? bank_read_data[1][160:0] : bank_read_data[0][160:0];

  // Space: free quarters, and writes per source and class that hold space and are not
  // granted yet. A write takes and returns the quarters from its first one to the last
  // that its span reaches.
  logic [CLASSES-1:0][SOURCES-1:0][1:0] held;
  logic                                 release_pending;
  logic [1:0]                           release_class;
  logic [3:0]                           release_quarter;
  logic [1:0]                           release_span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= beat_take & beat_valid & beat_final;
    end
  end

  always_ff @(posedge clk) begin
    release_class <= out_class;
    release_quarter <= out_quarter;
    release_span <= out_span;
  end

  function automatic logic spans(logic [3:0] first, logic [1:0] span, int q);
    return first[3:2] == 2'(q / 4) && 2'(q % 4) >= first[1:0] && 3'(q % 4) <= {1'b0, first[1:0]} + {1'b0, span};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_free <= '1;
      held <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        logic taken;
        logic returned;
        taken = alloc_valid[c];
        returned = release_pending && release_class == 2'(c);
        for (int s = 0; s < SOURCES; s++) begin
          logic up;
          logic down;
          up = taken && alloc_source[c] == 4'(s);
          down = issue_valid && issue_class == 2'(c) && issue_source == 4'(s);
          held[c][s] <= held[c][s] + {1'b0, up} - {1'b0, down};
        end
        for (int q = 0; q < 16; q++) begin
          if (taken && spans(alloc_quarter[c], alloc_span[c], q)) begin
            quarter_free[c][q] <= 1'b0;
          end else if (returned && spans(release_quarter, release_span, q)) begin
            quarter_free[c][q] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int s = 0; s < SOURCES; s++) begin
        source_full[c][s] = held[c][s] == 2'd2;
      end
    end
  end

  order_room: assert property (@(posedge clk) disable iff (!rst_n) !issue_valid || order_count < 5'd16 || (issue && issue_final));

endmodule
