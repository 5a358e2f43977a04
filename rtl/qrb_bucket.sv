// Read and write token buckets of the sixteen sources, counted in 1/256 of a beat.
// Each bucket keeps the level it has in this cycle before any charge. The bucket granted
// in the last cycle keeps its level uncapped, with its charge held apart, so no adder
// follows the grant. Every candidate gets its bucket's eligibility for both outcomes.
module qrb_bucket
  import qrb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  command_t [CANDIDATES-1:0]          slot_command,
  input  logic [CANDIDATES-1:0][BUCKETS-1:0] slot_bucket,
  input  logic [CANDIDATES-1:0]              grant,

  // rates and depths in force, and a register write that takes effect at this edge
  input  logic [BUCKETS-1:0][9:0]            rate,
  input  logic [BUCKETS-1:0][7:0]            depth,
  input  logic                               write_load,
  input  logic [BUCKETS-1:0]                 write_bucket,
  input  logic [9:0]                         write_rate,
  input  logic [7:0]                         write_depth,

  output logic [CANDIDATES-1:0]              eligible_idle,
  output logic [CANDIDATES-1:0]              eligible_granted
);

  // a count of 0 refilled at the reset rate of one beat a cycle
  localparam logic signed [17:0] LEVEL_RESET = 18'sd256;

  logic signed [17:0] level [BUCKETS];
  logic [BUCKETS-1:0] charged;
  logic [8:0]         charge;
  // the same charge, kept by each bucket so that its refill needs no wide fanout
  logic [BUCKETS-1:0][8:0] bucket_charge;

  // the charged bucket's depth, picked by AND-OR with the one-hot charge
  logic [7:0]         charged_depth;

  always_comb begin
    charged_depth = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      charged_depth = charged_depth | ({8{charged[b]}} & depth[b]);
    end
  end

  // candidate bits
  logic [BUCKETS-1:0][9:0] level_top;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      level_top[b] = level[b][17:8];
    end
  end

  // A candidate picks its bucket by an AND-OR with the one-hot select that its window
  // slot keeps (bit {write, src}), so no decode stands between the slot and the select.
  logic [CANDIDATES-1:0][BUCKETS-1:0] candidate_bucket;

  assign candidate_bucket = slot_bucket;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [BUCKETS-1:0] bucket;
      logic               hit;
      logic signed [9:0]  top;
      logic [8:0]         need;
      logic [9:0]         need_charged;
      bucket = candidate_bucket[i];
      hit = |(bucket & charged);
      top = '0;
      for (int b = 0; b < BUCKETS; b++) begin
        top = top | ({10{bucket[b]}} & level_top[b]);
      end
      need = {1'b0, slot_command[i].len} + 9'd1;
      need_charged = {1'b0, need} + {1'b0, charge};
      if (hit) begin
        eligible_idle[i] = !top[9] && top[8:0] >= charge;
        eligible_granted[i] = !top[9] && {1'b0, top[8:0]} >= need_charged && charged_depth >= need[7:0] && !need[8];
      end else begin
        eligible_idle[i] = !top[9];
        eligible_granted[i] = !top[9] && top[8:0] >= need;
      end
    end
  end

  // Next levels. Every bucket holds min(count + rate, depth * 256) before any charge,
  // except the one granted last cycle, which holds its refill uncapped and takes its
  // charge now: min(level - charge, depth * 256) is only compared, never formed, and
  // the refill adds the rate to whichever side holds. A register write selects the new
  // rate and depth at the start, from flops.
  logic [BUCKETS-1:0] granted_bucket;

  always_comb begin
    granted_bucket = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      granted_bucket = granted_bucket | ({BUCKETS{grant[i]}} & candidate_bucket[i]);
    end
  end

  typedef struct packed {
    logic signed [17:0] level;
    logic               below;
  } refill_t;

  // Whole beats are formed for both carries of the fraction and compared with the next
  // depth in parallel, so that only selects follow the carry.
  function automatic refill_t refill(logic [17:0] now, logic [8:0] taken, logic [7:0] depth_now,
                                     logic [9:0] value, logic [7:0] depth_then);
    logic [9:0]         rate_now;
    logic signed [10:0] top;
    logic signed [10:0] cap_now;
    logic signed [10:0] limit;
    logic               capped;
    logic [8:0]         fraction;
    logic signed [10:0] top_low;
    logic signed [10:0] top_high;
    logic signed [10:0] top_capped;
    refill_t            result;
    rate_now = value == 10'd0 ? 10'd1 : value;
    top = 11'($signed(now[17:8]));
    cap_now = $signed({3'd0, depth_now});
    limit = $signed({3'd0, depth_then});
    capped = top >= cap_now + $signed({2'd0, taken});
    fraction = {1'b0, now[7:0]} + {1'b0, rate_now[7:0]};
    top_low = top - $signed({2'd0, taken}) + $signed({9'd0, rate_now[9:8]});
    top_high = top - $signed({2'd0, taken}) + $signed({9'd0, rate_now[9:8]}) + 11'sd1;
    top_capped = cap_now + $signed({9'd0, rate_now[9:8]});
    if (capped) begin
      result.level = {top_capped[9:0], rate_now[7:0]};
      result.below = top_capped < limit;
    end else if (fraction[8]) begin
      result.level = {top_high[9:0], fraction[7:0]};
      result.below = top_high < limit;
    end else begin
      result.level = {top_low[9:0], fraction[7:0]};
      result.below = top_low < limit;
    end
    return result;
  endfunction

  logic signed [17:0] level_next [BUCKETS];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      logic       written_here;
      logic [9:0] rate_then;
      logic [7:0] depth_then;
      refill_t    next;
      written_here = write_load && write_bucket[b];
      rate_then = written_here ? write_rate : rate[b];
      depth_then = written_here ? write_depth : depth[b];
      next = refill(level[b], bucket_charge[b], depth[b], rate_then, depth_then);
      level_next[b] = (granted_bucket[b] || next.below) ? next.level : $signed({2'd0, depth_then, 8'd0});
    end
  end

  // the charge of this cycle's grant, len + 1, is selected from the candidates' own sums
  logic [8:0] charge_next;

  always_comb begin
    charge_next = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      charge_next = charge_next | ({9{grant[i]}} & ({1'b0, slot_command[i].len} + 9'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUCKETS; b++) begin
        level[b] <= LEVEL_RESET;
      end
      charged <= '0;
      charge <= 9'd0;
      bucket_charge <= '0;
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        level[b] <= level_next[b];
        bucket_charge[b] <= {9{granted_bucket[b]}} & charge_next;
      end
      charged <= granted_bucket;
      charge <= charge_next;
    end
  end

endmodule
