// Command FIFO of one class in a 128 x 64 macro. A command that finds the queue empty
// and a free window slot goes straight to the window. Otherwise it is written to the
// macro and read back as soon as the window has room for it.
module qrb_cmd_queue
  import qrb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           enq_valid,
  input  command_t       enq_command,
  output logic           space,
  output logic           roomy,

  input  logic [3:0]     slot_valid,
  output logic           fill_valid,
  output command_t       fill_command
);

  logic        held_valid;
  command_t    held;
  logic [6:0]  head;
  logic [6:0]  tail;
  logic [7:0]  count;
  logic        read_pending;
  logic        read_flagged;
  logic [127:0] flagged;
  logic [2:0]  free_slots;
  logic        bypass;
  logic        write;
  logic        read;
  logic [63:0] word_in;
  logic [63:0] word_out;
  logic        flag_in;
  logic        half_in;
  logic        half_out;
  command_t    unpacked;

  // stage register in front of the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= enq_valid;
    end
  end

  // The stage register is read only in the cycle after a command, so it loads every
  // cycle. A clock gate here had its enable from the enqueue unit's choice, which comes
  // too late for a gate that sits early in the tree.
  always_ff @(posedge clk) begin
    held <= enq_command;
  end

  // One command can wait in the stage register while the macro fills. Roomy is the
  // same from flops, a cycle late and one entry short, which still guarantees space.
  assign space = count + {7'd0, held_valid} < 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roomy <= 1'b1;
    end else begin
      roomy <= count + {7'd0, held_valid} < 8'd127;
    end
  end

  // flow control
  always_comb begin
    free_slots = 3'd0;
    for (int s = 0; s < 4; s++) begin
      free_slots = free_slots + {2'd0, !slot_valid[s]};
    end
  end

  assign bypass = held_valid && count == 8'd0 && !read_pending && free_slots != 3'd0;
  assign write = held_valid & !bypass;
  assign read = count != 8'd0 && free_slots > {2'd0, read_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 7'd0;
      tail <= 7'd0;
      count <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        tail <= tail + 7'd1;
      end
      if (read) begin
        head <= head + 7'd1;
      end
      count <= count + {7'd0, write} - {7'd0, read};
      read_pending <= read;
    end
  end

  // Packing. The command is 70 bits. Writes and FIXED or WRAP reads have at most 16
  // beats, so their length field carries the burst type in len[7:6] and the buffer
  // chunk in len[5:4]. A write of 5 to 8 beats always has len[2] set, so that bit carries
  // the half of the chunk instead. A one-bit flop array marks the two other forms: an INCR read,
  // which needs all of len, and a write of up to four beats, whose quarter takes
  // len[5:2].
  //   word[0] write, [2:1] port, [8:3] id, [12:9] src, [52:13] addr, [60:53] len, [63:61] size
  assign flag_in = held.write ? held.len[3:2] == 2'd0 : held.burst == BURST_INCR;
  assign half_in = held.write && held.len[3:2] == 2'd1 ? held.quarter[1] : held.len[2];
  assign half_out = word_out[0] && !word_out[56];

  always_comb begin
    word_in[0] = held.write;
    word_in[2:1] = held.port;
    word_in[8:3] = held.id;
    word_in[12:9] = held.src;
    word_in[52:13] = held.addr;
    word_in[63:61] = held.size;
    if (!flag_in) begin
      word_in[60:53] = {held.burst, held.quarter[3:2], held.len[3], half_in, held.len[1:0]};
    end else if (held.write) begin
      word_in[60:53] = {held.burst, held.quarter, held.len[1:0]};
    end else begin
      word_in[60:53] = held.len;
    end
  end

  qrb_sram_2p u_sram (
    .clk(clk),
    .write_en(write),
    .write_addr(tail),
    .write_data(word_in),
    .write_mask({64{1'b1}}),
    .read_en(read),
    .read_addr(head),
    .read_data(word_out)
  );

  always_ff @(posedge clk) begin
    if (write) begin
      flagged[tail] <= flag_in;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_flagged <= flagged[head];
    end
  end

  always_comb begin
    unpacked.write = word_out[0];
    unpacked.port = word_out[2:1];
    unpacked.id = word_out[8:3];
    unpacked.src = word_out[12:9];
    unpacked.addr = word_out[52:13];
    unpacked.size = word_out[63:61];
    if (!read_flagged) begin
      unpacked.len = {4'd0, word_out[56], half_out ? 1'b1 : word_out[55], word_out[54:53]};
      unpacked.burst = word_out[60:59];
      unpacked.quarter = {word_out[58:57], half_out & word_out[55], 1'b0};
    end else if (unpacked.write) begin
      unpacked.len = {6'd0, word_out[54:53]};
      unpacked.burst = word_out[60:59];
      unpacked.quarter = word_out[58:55];
    end else begin
      unpacked.len = word_out[60:53];
      unpacked.burst = BURST_INCR;
      unpacked.quarter = 4'd0;
    end
  end

  // window fill
  assign fill_valid = read_pending | bypass;
  assign fill_command = read_pending ? unpacked : held;

endmodule
