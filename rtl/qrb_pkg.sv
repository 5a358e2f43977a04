package qrb_pkg;

  // outstanding tags between the pins; the table holds three more
  parameter int NUM_TAGS = 96;

  localparam int TAG_ENTRIES = NUM_TAGS + 3;
  localparam int PORTS = 4;
  localparam int CHANNELS = 2 * PORTS;
  localparam int CLASSES = 4;
  localparam int SLOTS = 4;
  localparam int CANDIDATES = CLASSES * SLOTS;
  localparam int SOURCES = 16;
  localparam int BUCKETS = 2 * SOURCES;

  // reset tree leaves
  localparam int LEAF_PORT = 0;
  localparam int LEAF_ENQUEUE = 4;
  localparam int LEAF_QUEUE = 5;
  localparam int LEAF_WINDOW = 9;
  localparam int LEAF_BUCKET = 13;
  localparam int LEAF_ARBITER = 14;
  localparam int LEAF_TAGS = 15;
  localparam int LEAF_URGENCY = 16;
  localparam int LEAF_WBUF = 17;
  localparam int LEAF_FLIT = 18;
  localparam int LEAF_CFG = 19;
  localparam int LEAVES = 20;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // AR or AW as taken at the pins
  typedef struct packed {
    logic [5:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  src;
    logic [1:0]  cos;
  } request_t;

  // Queued command. A write holds the buffer quarters of its class from `quarter` on, one
  // per four beats. A write of 5 to 8 beats starts at quarter 0 or 2 of its chunk, and a
  // longer one at quarter 0.
  typedef struct packed {
    logic        write;
    logic [1:0]  port;
    logic [5:0]  id;
    logic [3:0]  src;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  quarter;
  } command_t;

  // W beat as taken at the pins
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } wbeat_t;

  // beat as stored in the write buffer
  typedef struct packed {
    logic         last;
    logic [15:0]  parity;
    logic [15:0]  strb;
    logic [127:0] data;
  } stored_beat_t;

  // Entries of an AR or AW input register, for the order between ports. Entry 0 is the
  // pin register, 1 the main register and 2 the spare, from the youngest to the oldest.
  localparam int INPUT_ENTRIES = 3;

  typedef struct packed {
    logic [INPUT_ENTRIES-1:0]      valid;
    logic [INPUT_ENTRIES-1:0][3:0] src;
    logic [INPUT_ENTRIES-1:0][1:0] cos;
  } entries_t;

  // sideband answer waiting in a channel
  typedef struct packed {
    logic [5:0]  id;
    logic [7:0]  len;
    logic [1:0]  resp;
    logic        regwrite;
    logic [7:0]  index;
    logic [31:0] value;
  } answer_t;

  // Carry out of an 8-bit add, as a flat lookahead: some bit generates a carry and every
  // bit above it propagates. Written out so that synthesis keeps it a few gates deep,
  // where an adder is mapped as a ripple chain.
  function automatic logic carry8(logic [7:0] a, logic [7:0] b);
    logic [7:0] generate_bits;
    logic [7:0] propagate_bits;
    logic       carry;
    generate_bits = a & b;
    propagate_bits = a | b;
    carry = 1'b0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic term;
      term = generate_bits[bit_index];
      for (int above = bit_index + 1; above < 8; above++) begin
        term = term & propagate_bits[above];
      end
      carry = carry | term;
    end
    return carry;
  endfunction

  // Rules 1 to 7 of the request checks. An INCR burst crosses 4 KB when the address in
  // units of its size, plus len, carries out of the page: that is the carry of an 8-bit
  // add, with the address bits above it all ones, formed for each size in parallel.
  // The checks decode the pin register into the main register, so they are kept shallow.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic request_legal(request_t request, logic write);
    logic [11:0] size_mask;
    logic [4:0]  crosses;
    logic [4:0]  high_ones;
    logic        bad_burst;
    logic        bad_size;
    logic        bad_wrap_len;
    logic        bad_wrap_addr;
    logic        bad_incr;
    logic        bad_fixed;
    logic        bad_write;
    size_mask = 12'hfff << request.size;
    high_ones[0] = &request.addr[11:8];
    high_ones[1] = &request.addr[11:9];
    high_ones[2] = &request.addr[11:10];
    high_ones[3] = request.addr[11];
    high_ones[4] = 1'b1;
    for (int size = 0; size < 5; size++) begin
      crosses[size] = carry8(request.addr[size +: 8], request.len) && high_ones[size];
    end
    bad_burst = request.burst == 2'd3;
    bad_size = request.size > 3'd4;
    bad_wrap_len = request.burst == BURST_WRAP && !(request.len == 8'd1 || request.len == 8'd3 || request.len == 8'd7 || request.len == 8'd15);
    bad_wrap_addr = request.burst == BURST_WRAP && (request.addr[11:0] & ~size_mask) != 12'd0;
    bad_incr = request.burst == BURST_INCR && !bad_size && crosses[request.size];
    bad_fixed = request.burst == BURST_FIXED && request.len > 8'd15;
    bad_write = write && request.len > 8'd15;
    return !(bad_burst || bad_size || bad_wrap_len || bad_wrap_addr || bad_incr || bad_fixed || bad_write);
  endfunction

  // lowest set bit of eight, by a prefix OR
  function automatic logic [7:0] lowest_of8(logic [7:0] bits);
    logic [7:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return bits & ~below;
  endfunction

  // round robin over eight requests, starting after the last one served
  function automatic logic [7:0] round_robin8(logic [7:0] requests, logic [2:0] last);
    logic [7:0] served;
    logic [7:0] after;
    served = (8'd2 << last) - 8'd1;
    after = requests & ~served;
    return |after ? lowest_of8(after) : lowest_of8(requests);
  endfunction

  function automatic logic register_window(logic [39:0] addr);
    return addr[39:12] == 28'hfff_ffff;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic register_known(logic [7:0] index);
    return index < 8'h26 || index[7:4] == 4'h3;
  endfunction

endpackage
