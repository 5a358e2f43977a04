// Moves commands into the class queues, one per class and cycle, round robin over the
// eight channels: the AR head of each port, and the oldest complete write of each port's
// list. An AW head leaves its input register when it gets buffer space of its class, one
// quarter per four beats, one write per class and cycle, unless its source already holds
// space for two writes of the class. An AR or AW head waits while another port holds an
// older entry of the same source, class and direction, and a listed write waits until the
// older writes of its source and class have been queued. An AW head that waits for space
// or for its source while it holds up an AW of another class, in its own port or in any
// port whose head waits on it through a chain of heads, lifts the writes of its class.
module qrb_enqueue
  import qrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // channel k is port k / 2, and a write when k is odd
  input  entries_t [CHANNELS-1:0]           entries,
  input  logic [CHANNELS-1:0]               arrive,
  input  logic [CHANNELS-1:0]               shift,
  input  logic [CHANNELS-1:0][CLASSES-1:0]  request,
  input  command_t [CHANNELS-1:0]           command,
  output logic [CHANNELS-1:0]               take,

  input  logic [PORTS-1:0]                  aw_request,
  input  logic [PORTS-1:0][1:0]             aw_class,
  input  logic [PORTS-1:0][3:0]             aw_source,
  input  logic [PORTS-1:0][1:0]             aw_span,
  output logic [PORTS-1:0]                  aw_take,
  output logic [PORTS-1:0][3:0]             write_quarter,
  output logic [PORTS-1:0]                  write_ahead,
  output logic [PORTS-1:0][3:0]             write_ahead_entry,

  // listed writes of every port, entry 4 * port + slot
  input  logic [15:0]                       listed_pending,
  input  logic [15:0][3:0]                  listed_source,
  input  logic [15:0][1:0]                  listed_class,

  input  logic [CLASSES-1:0]                queue_space,
  input  logic [CLASSES-1:0]                queue_roomy,
  output logic [CLASSES-1:0]                enq_valid,
  output command_t [CLASSES-1:0]            enq_command,

  input  logic [CLASSES-1:0][15:0]          quarter_free,
  input  logic [CLASSES-1:0][SOURCES-1:0]   source_full,
  output logic [CLASSES-1:0]                alloc_valid,
  output logic [CLASSES-1:0][1:0]           alloc_span,
  output logic [CLASSES-1:0][3:0]           alloc_quarter,
  output logic [CLASSES-1:0][3:0]           alloc_source,
  output logic [CLASSES-1:0]                lift
);

  logic [CLASSES-1:0][3:0]          fits;
  logic [CLASSES-1:0][3:0][3:0]     fit_quarter;
  logic [CLASSES-1:0][CHANNELS-1:0] wanted;
  logic [CLASSES-1:0][CHANNELS-1:0] chosen;
  logic [CLASSES-1:0][2:0]          last;

  // Free space of each class, by span (awlen[3:2]). A write of up to four beats takes a
  // free quarter, one of 5 to 8 beats either half of a chunk, one of 9 to 12 beats
  // quarters 0 to 2, and a longer one the whole chunk. Each goes where it breaks up the
  // least: a quarter first beside a held one in its half, then into a chunk in use, then
  // the lowest free one; halves and three-quarter spans first into a chunk in use, then
  // the highest free chunk. Free halves and chunks so stay whole for the longer writes.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [3:0] chunk;
      logic       shared_half;
      logic       shared_three;
      logic [2:0][15:0] choice;
      logic [2:0][3:0]  lowest;
      fits[c] = '0;
      fit_quarter[c] = '0;
      for (int q = 0; q < 16; q++) begin
        choice[0][q] = quarter_free[c][q];
        choice[1][q] = quarter_free[c][q] && !(&quarter_free[c][4 * (q / 4) +: 4]);
        choice[2][q] = quarter_free[c][q] && !quarter_free[c][q ^ 1];
      end
      for (int r = 0; r < 3; r++) begin
        lowest[r] = 4'd0;
        for (int q = 15; q >= 0; q--) begin
          if (choice[r][q]) begin
            lowest[r] = 4'(q);
          end
        end
      end
      fits[c][0] = |choice[0];
      fit_quarter[c][0] = |choice[2] ? lowest[2] : |choice[1] ? lowest[1] : lowest[0];
      shared_half = 1'b0;
      shared_three = 1'b0;
      for (int k = 3; k >= 0; k--) begin
        chunk = quarter_free[c][4 * k +: 4];
        if (!(&chunk) && &chunk[1:0]) begin
          fits[c][1] = 1'b1;
          shared_half = 1'b1;
          fit_quarter[c][1] = {2'(k), 2'd0};
        end
        if (!(&chunk) && &chunk[3:2]) begin
          fits[c][1] = 1'b1;
          shared_half = 1'b1;
          fit_quarter[c][1] = {2'(k), 2'd2};
        end
        if (!(&chunk) && &chunk[2:0]) begin
          fits[c][2] = 1'b1;
          shared_three = 1'b1;
          fit_quarter[c][2] = {2'(k), 2'd0};
        end
      end
      for (int k = 0; k < 4; k++) begin
        chunk = quarter_free[c][4 * k +: 4];
        if (&chunk) begin
          fits[c][3:1] = 3'b111;
          fit_quarter[c][3] = {2'(k), 2'd0};
          if (!shared_half) begin
            fit_quarter[c][1] = {2'(k), 2'd2};
          end
          if (!shared_three) begin
            fit_quarter[c][2] = {2'(k), 2'd0};
          end
        end
      end
    end
  end

  // Age of the input register entries, per direction. Entry x is 3 * port + e, with e
  // as in entries_t, and older[d][x][y] is set when x was taken before y. A port's pin
  // register is refilled at every edge at which arrive is high, and its other entries
  // take the one below at every edge at which shift is high. Both come from flops, and
  // an entry emptied that way keeps stale bits, which are never read while it is empty.
  localparam int AGED = PORTS * INPUT_ENTRIES;

  logic [1:0][AGED-1:0][AGED-1:0] older;
  logic [1:0][AGED-1:0][AGED-1:0] older_next;
  logic [CHANNELS-1:0]            behind;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [AGED-1:0]      fresh;
      logic [AGED-1:0][3:0] from;
      for (int x = 0; x < AGED; x++) begin
        int port;
        int e;
        port = x / INPUT_ENTRIES;
        e = x % INPUT_ENTRIES;
        fresh[x] = e == 0 && arrive[2 * port + d];
        from[x] = (e != 0 && shift[2 * port + d]) ? 4'(x - 1) : 4'(x);
      end
      for (int x = 0; x < AGED; x++) begin
        for (int y = 0; y < AGED; y++) begin
          if (x == y || fresh[x]) begin
            older_next[d][x][y] = 1'b0;
          end else if (fresh[y]) begin
            older_next[d][x][y] = 1'b1;
          end else begin
            older_next[d][x][y] = older[d][from[x]][from[y]];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // A head waits behind an older entry of another port with the same source and class,
  // pin registers included. The check is formed for the main and the spare entry of the
  // channel and the head picks one, so that the spare's valid flag only selects.
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      int         d;
      int         port;
      logic [2:1] waits;
      d = k % 2;
      port = k / 2;
      for (int head = 1; head < INPUT_ENTRIES; head++) begin
        waits[head] = 1'b0;
        for (int q = 0; q < PORTS; q++) begin
          for (int e = 0; e < INPUT_ENTRIES; e++) begin
            if (q != port && entries[2 * q + d].valid[e] && entries[2 * q + d].src[e] == entries[k].src[head] &&
                entries[2 * q + d].cos[e] == entries[k].cos[head] &&
                older[d][INPUT_ENTRIES * q + e][INPUT_ENTRIES * port + head]) begin
              waits[head] = 1'b1;
            end
          end
        end
      end
      behind[k] = entries[k].valid[2] ? waits[2] : waits[1];
    end
  end

  // space reservation, round robin over the AW heads of each class
  logic [CLASSES-1:0][PORTS-1:0] alloc_wanted;
  logic [CLASSES-1:0][PORTS-1:0] alloc_chosen;
  logic [CLASSES-1:0][1:0]       alloc_last;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [7:0] doubled;
      for (int p = 0; p < PORTS; p++) begin
        alloc_wanted[c][p] = aw_request[p] && !behind[2 * p + 1] && aw_class[p] == 2'(c) &&
                             !source_full[c][aw_source[p]] && fits[c][aw_span[p]];
      end
      doubled = round_robin8({alloc_wanted[c], alloc_wanted[c]}, {1'b0, alloc_last[c]});
      alloc_chosen[c] = doubled[3:0] | doubled[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_last <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (alloc_chosen[c][p]) begin
            alloc_last[c] <= 2'(p);
          end
        end
      end
    end
  end

  // Lifts. An AW head that waits for space of its class, or for its source's ungranted
  // writes of the class, holds every later AW and W beat of its port, and every port whose
  // head waits on it, directly or through other heads. Where that holds up an AW of another
  // class, the class's writes are lifted above the weights, since only their grants end
  // the wait.
  logic [PORTS-1:0][PORTS-1:0] waits_on;
  logic [PORTS-1:0][PORTS-1:0] waits_two;
  logic [PORTS-1:0][PORTS-1:0] waits_chain;

  // waits_on[p][q]: port p's AW head waits behind an older entry of port q
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      int head;
      head = entries[2 * p + 1].valid[2] ? 2 : 1;
      for (int q = 0; q < PORTS; q++) begin
        waits_on[p][q] = 1'b0;
        for (int e = 0; e < INPUT_ENTRIES; e++) begin
          if (q != p && entries[2 * q + 1].valid[e] && entries[2 * q + 1].src[e] == entries[2 * p + 1].src[head] &&
              entries[2 * q + 1].cos[e] == entries[2 * p + 1].cos[head] &&
              older[1][INPUT_ENTRIES * q + e][INPUT_ENTRIES * p + head]) begin
            waits_on[p][q] = 1'b1;
          end
        end
      end
    end
  end

  // Chains of up to three waiting heads, which is as long as four ports allow
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        waits_two[p][q] = waits_on[p][q];
        for (int m = 0; m < PORTS; m++) begin
          waits_two[p][q] = waits_two[p][q] | (waits_on[p][m] & waits_on[m][q]);
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        waits_chain[p][q] = waits_two[p][q];
        for (int m = 0; m < PORTS; m++) begin
          waits_chain[p][q] = waits_chain[p][q] | (waits_two[p][m] & waits_two[m][q]);
        end
      end
    end
  end

  // An AW of another class waits behind the head in its own port, or anywhere in a port
  // whose head waits on it
  always_comb begin
    lift = '0;
    for (int p = 0; p < PORTS; p++) begin
      int   k;
      int   head;
      logic crossed;
      k = 2 * p + 1;
      head = entries[k].valid[2] ? 2 : 1;
      crossed = 1'b0;
      for (int e = 0; e < INPUT_ENTRIES - 1; e++) begin
        if (e < head && entries[k].valid[e] && entries[k].cos[e] != aw_class[p]) begin
          crossed = 1'b1;
        end
      end
      for (int q = 0; q < PORTS; q++) begin
        for (int e = 0; e < INPUT_ENTRIES; e++) begin
          if (q != p && waits_chain[q][p] && entries[2 * q + 1].valid[e] && entries[2 * q + 1].cos[e] != aw_class[p]) begin
            crossed = 1'b1;
          end
        end
      end
      if (aw_request[p] && !behind[k] && crossed &&
          (source_full[aw_class[p]][aw_source[p]] || !fits[aw_class[p]][aw_span[p]])) begin
        lift[aw_class[p]] = 1'b1;
      end
    end
  end

  always_comb begin
    aw_take = '0;
    for (int p = 0; p < PORTS; p++) begin
      write_quarter[p] = fit_quarter[aw_class[p]][aw_span[p]];
    end
    for (int c = 0; c < CLASSES; c++) begin
      aw_take = aw_take | alloc_chosen[c];
      alloc_valid[c] = |alloc_chosen[c];
      alloc_span[c] = '0;
      alloc_source[c] = '0;
      for (int p = 0; p < PORTS; p++) begin
        alloc_span[c] = alloc_span[c] | ({2{alloc_chosen[c][p]}} & aw_span[p]);
        alloc_source[c] = alloc_source[c] | ({4{alloc_chosen[c][p]}} & aw_source[p]);
      end
      alloc_quarter[c] = '0;
      for (int p = 0; p < PORTS; p++) begin
        alloc_quarter[c] = alloc_quarter[c] | ({4{alloc_chosen[c][p]}} & write_quarter[p]);
      end
    end
  end

  // A new write follows the listed write of its source and class that is not queued yet,
  // in any port. A source holds space for two ungranted writes of a class at most, so
  // there is one such write at most. A write queued in the same cycle as the reservation
  // is still named, and its port clears it a cycle later.
  logic [PORTS-1:0][15:0] ahead_match;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write_ahead_entry[p] = 4'd0;
      for (int x = 0; x < 16; x++) begin
        ahead_match[p][x] = listed_pending[x] && listed_source[x] == aw_source[p] && listed_class[x] == aw_class[p];
        if (ahead_match[p][x]) begin
          write_ahead_entry[p] = write_ahead_entry[p] | 4'(x);
        end
      end
      write_ahead[p] = |ahead_match[p];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_ahead_check
    one_ahead: assert property (@(posedge clk) disable iff (!rst_n) !aw_take[p] || $onehot0(ahead_match[p]));
  end

  // Requests by class. An AR head needs the same room as a listed write, whose offer is
  // registered against roomy. On space alone, the reads would take each entry that a grant
  // frees in a full queue and the writes of the class would never get in.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        wanted[c][k] = request[k][c] && queue_space[c] && (k % 2 == 1 || (queue_roomy[c] && !behind[k]));
      end
    end
  end

  // round robin, starting after the last channel served
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      chosen[c] = round_robin8(wanted[c], last[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if (chosen[c][k]) begin
            last[c] <= 3'(k);
          end
        end
      end
    end
  end

  // outputs
  always_comb begin
    take = '0;
    for (int c = 0; c < CLASSES; c++) begin
      take = take | chosen[c];
      enq_valid[c] = |chosen[c];
      enq_command[c] = '0;
      for (int k = 0; k < CHANNELS; k++) begin
        enq_command[c] = enq_command[c] | ({$bits(command_t){chosen[c][k]}} & command[k]);
      end
    end
  end

endmodule
