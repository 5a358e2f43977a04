// One grant per cycle among the sixteen window slots, by a pairwise compare of
// registered keys (starved, lifted write, within weight, urgency, class, age). Every
// key bit that a grant can change is formed for both outcomes from registers that
// already hold the last grant, and the grant only selects between them. No adder
// follows the compare.
module qrb_arbiter
  import qrb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [CANDIDATES-1:0]                  slot_valid,
  input  command_t [CANDIDATES-1:0]              slot_command,
  input  logic [CANDIDATES-1:0]                  starved,
  input  logic [CANDIDATES-1:0][3:0]             older,
  input  logic [CANDIDATES-1:0][3:0]             blocked_by,
  input  logic [CANDIDATES-1:0]                  eligible_idle,
  input  logic [CANDIDATES-1:0]                  eligible_granted,
  input  logic [SOURCES-1:0][2:0]                urgency,

  input  logic                                   tag_ok_grant,
  input  logic                                   tag_ok_idle,
  input  logic                                   credit_ok_grant,
  input  logic                                   credit_ok_idle,
  input  logic                                   drained,
  input  logic                                   beat_taken,
  input  logic                                   beat_final,

  input  logic [CLASSES-1:0][15:0]               weight,
  input  logic [15:0]                            window,
  input  logic [CLASSES-1:0]                     lift,

  output logic [CANDIDATES-1:0]                  grant,
  output logic                                   grant_any,
  output command_t                               granted,
  output logic [1:0]                             granted_class
);

  localparam int WAITING_LIMIT = 32;
  localparam int WRITES_LIMIT = 15;

  // keys
  logic [CANDIDATES-1:0]      candidate;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] over;
  logic [CLASSES-1:0]         in_weight;

  // window and usage
  logic [CLASSES-1:0][16:0]   usage;
  logic [CLASSES-1:0][15:0]   weight_active;
  logic [15:0]                window_active;
  logic [15:0]                window_count;
  logic                       boundary;

  // granted write beats and writes not yet in a flit
  logic [6:0]                 waiting;
  logic [4:0]                 writes;
  logic                       write_left;

  // Pairwise compare. Each slot has a registered level of two bits, {starved, lifted},
  // and over[i][j], for i < j, holds whether i ranks above j on urgency, class rank and,
  // within a class, age. None of these depends on a grant. Between classes the weight bits
  // come between the two, and they are registers that already hold the last grant, so the
  // loop only compares levels and weight bits and selects.
  logic [CANDIDATES-1:0][1:0] level;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic wins;
      wins = candidate[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        int   low;
        int   high;
        logic low_wins;
        low = i < j ? i : j;
        high = i < j ? j : i;
        if (level[low] != level[high]) begin
          low_wins = level[low] > level[high];
        end else if (in_weight[low / SLOTS] != in_weight[high / SLOTS]) begin
          low_wins = in_weight[low / SLOTS];
        end else begin
          low_wins = over[low][high];
        end
        if (j != i && candidate[j] && (i == low) != low_wins) begin
          wins = 1'b0;
        end
      end
      grant[i] = wins;
    end
  end

  assign grant_any = |candidate;

  always_comb begin
    granted = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      granted = granted | ({$bits(command_t){grant[i]}} & slot_command[i]);
    end
    granted_class[0] = |(grant & 16'hf0f0);
    granted_class[1] = |(grant & 16'hff00);
  end

  // both outcomes, from registers
  logic [CANDIDATES-1:0][8:0]            need;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] bucket_spent;
  logic [CANDIDATES-1:0][16:0]           usage_after;
  logic [CANDIDATES-1:0]                 weight_spent;
  logic [6:0]                            waiting_idle;
  logic [CANDIDATES-1:0][6:0]            waiting_after;
  logic [CANDIDATES-1:0]                 room_after;
  logic                                  room_idle;
  logic                                  room_write;

  // A write leaves with its last beat. The write buffer keeps the granted writes in a
  // FIFO of 16, so a write is a candidate only while 15 or fewer wait.
  assign write_left = beat_taken & beat_final;

  always_comb begin
    waiting_idle = waiting - {6'd0, beat_taken};
    room_idle = waiting <= 7'(WAITING_LIMIT) + {6'd0, beat_taken} && writes <= 5'(WRITES_LIMIT) + {4'd0, write_left};
    room_write = writes + 5'd1 <= 5'(WRITES_LIMIT) + {4'd0, write_left};
    for (int i = 0; i < CANDIDATES; i++) begin
      need[i] = {1'b0, slot_command[i].len} + 9'd1;
      usage_after[i] = usage[i / SLOTS] + {8'd0, need[i]};
      weight_spent[i] = usage_after[i] >= {1'b0, weight_active[i / SLOTS]};
      waiting_after[i] = waiting + {2'd0, need[i][4:0]} - {6'd0, beat_taken};
      if (slot_command[i].write) begin
        room_after[i] = waiting + {2'd0, need[i][4:0]} <= 7'(WAITING_LIMIT) + {6'd0, beat_taken} && room_write;
      end else begin
        room_after[i] = room_idle;
      end
      for (int j = 0; j < CANDIDATES; j++) begin
        bucket_spent[i][j] = i != j && slot_command[i].src == slot_command[j].src &&
                             slot_command[i].write == slot_command[j].write && !eligible_granted[j];
      end
    end
  end

  assign boundary = window_count == window_active;

  // selection by the grant
  logic [CLASSES-1:0][16:0] usage_granted;
  logic [6:0]               waiting_granted;
  logic [CANDIDATES-1:0] candidate_next;
  logic                  room_next;
  logic                  tag_ok_next;
  logic                  credit_ok_next;

  always_comb begin
    room_next = grant_any ? |(grant & room_after) : room_idle;
    tag_ok_next = grant_any ? tag_ok_grant : tag_ok_idle;
    credit_ok_next = grant_any ? credit_ok_grant : credit_ok_idle;
    waiting_granted = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      waiting_granted = waiting_granted | ({7{grant[i]}} & waiting_after[i]);
    end
    for (int c = 0; c < CLASSES; c++) begin
      usage_granted[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        usage_granted[c] = usage_granted[c] | ({17{grant[c * SLOTS + s]}} & usage_after[c * SLOTS + s]);
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      logic bucket_ok;
      logic waits;
      logic beats_ok;
      bucket_ok = eligible_idle[i] && !(|(grant & bucket_spent[i]));
      waits = |(blocked_by[i] & ~grant[(i / SLOTS) * SLOTS +: SLOTS]);
      beats_ok = !slot_command[i].write || room_next;
      candidate_next[i] = slot_valid[i] && !grant[i] && bucket_ok && !waits && beats_ok &&
                          tag_ok_next && credit_ok_next && drained;
    end
  end

  logic [CANDIDATES-1:0][2:0] rank;
  logic [CANDIDATES-1:0]      lifted;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      rank[i] = urgency[slot_command[i].src];
      lifted[i] = slot_command[i].write && lift[i / SLOTS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      over <= '0;
      level <= '0;
    end else begin
      candidate <= candidate_next;
      for (int i = 0; i < CANDIDATES; i++) begin
        level[i] <= {starved[i], lifted[i]};
        for (int j = i + 1; j < CANDIDATES; j++) begin
          if (i / SLOTS == j / SLOTS) begin
            over[i][j] <= rank[i] > rank[j] || (rank[i] == rank[j] && older[i][j % SLOTS]);
          end else begin
            over[i][j] <= rank[i] >= rank[j];
          end
        end
      end
    end
  end

  // weights, usage and the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_weight <= '1;
      usage <= '0;
      weight_active <= {CLASSES{16'd256}};
      window_active <= 16'd1023;
      window_count <= 16'd0;
    end else if (boundary) begin
      window_count <= 16'd0;
      window_active <= window;
      weight_active <= weight;
      usage <= '0;
      for (int c = 0; c < CLASSES; c++) begin
        in_weight[c] <= weight[c] != 16'd0;
      end
    end else begin
      window_count <= window_count + 16'd1;
      for (int c = 0; c < CLASSES; c++) begin
        logic [SLOTS-1:0] class_grant;
        class_grant = grant[c * SLOTS +: SLOTS];
        if (in_weight[c] && |class_grant) begin
          in_weight[c] <= !(|(class_grant & weight_spent[c * SLOTS +: SLOTS]));
          usage[c] <= usage_granted[c];
        end
      end
    end
  end

  // Beats waiting to leave: beats of granted writes less those already taken into a
  // flit, so that the beat of the flit on the pins no longer counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 7'd0;
      writes <= 5'd0;
    end else if (grant_any && granted.write) begin
      waiting <= waiting_granted;
      writes <= writes + 5'd1 - {4'd0, write_left};
    end else begin
      waiting <= waiting_idle;
      writes <= writes - {4'd0, write_left};
    end
  end

endmodule
