// Write buffer of two banks in three macros each (data, data, then strobe with parity
// and wlast). Bank 0 holds classes 0 and 1, bank 1 classes 2 and 3, with four chunks of
// 16 beats per class. Granted writes queue in grant order, and the next beat is read in
// the cycle the flit takes the last one, so consecutive writes leave with no gap.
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
  input  logic [CLASSES-1:0][1:0]           alloc_chunk,
  input  logic [CLASSES-1:0][3:0]           alloc_source,
  output logic [CLASSES-1:0][3:0]           chunk_free,
  output logic [CLASSES-1:0][SOURCES-1:0]   source_full,

  input  logic                              issue_valid,
  input  logic [1:0]                        issue_class,
  input  logic [1:0]                        issue_chunk,
  input  logic [3:0]                        issue_len,
  input  logic [7:0]                        issue_tag,

  input  logic                              beat_take,
  output logic                              beat_valid,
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

  // granted writes in order
  typedef struct packed {
    logic [1:0] cls;
    logic [1:0] chunk;
    logic [3:0] len;
    logic [7:0] tag;
  } burst_t;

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

  assign current = order[order_head];
  assign issue = order_count != 5'd0 && (!beat_valid || beat_take);
  assign issue_final = beat_index == current.len;
  assign read_addr = {current.cls[0], current.chunk, beat_index};
  assign read_en[0] = issue & !current.cls[1];
  assign read_en[1] = issue & current.cls[1];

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
      order[order_tail] <= '{cls: issue_class, chunk: issue_chunk, len: issue_len, tag: issue_tag};
    end
  end

  // beat at the macro outputs
  logic       out_bank;
  logic       out_final;
  logic [1:0] out_class;
  logic [1:0] out_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue | (beat_valid & !beat_take);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_bank <= current.cls[1];
      out_final <= issue_final;
      out_class <= current.cls;
      out_chunk <= current.chunk;
      beat_tag <= current.tag;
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

  // chunks: free, owner, count per source
  logic [CLASSES-1:0][3:0][3:0]        owner;
  logic [CLASSES-1:0][SOURCES-1:0][1:0] held;
  logic                                release_pending;
  logic [1:0]                          release_class;
  logic [1:0]                          release_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= beat_take & beat_valid & out_final;
    end
  end

  always_ff @(posedge clk) begin
    release_class <= out_class;
    release_chunk <= out_chunk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_free <= '1;
      held <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          logic up;
          logic down;
          up = alloc_valid[c] && alloc_source[c] == 4'(s);
          down = release_pending && release_class == 2'(c) && owner[c][release_chunk] == 4'(s);
          held[c][s] <= held[c][s] + {1'b0, up} - {1'b0, down};
        end
        for (int k = 0; k < 4; k++) begin
          if (alloc_valid[c] && alloc_chunk[c] == 2'(k)) begin
            chunk_free[c][k] <= 1'b0;
          end else if (release_pending && release_class == 2'(c) && release_chunk == 2'(k)) begin
            chunk_free[c][k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (alloc_valid[c]) begin
        owner[c][alloc_chunk[c]] <= alloc_source[c];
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

endmodule
