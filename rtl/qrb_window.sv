// The four oldest commands of one class. Slots keep their place; an age matrix
// orders them, and a fill takes the lowest empty slot and is younger than all others.
// A granted slot empties at the grant edge. Each slot also keeps the time of its fill,
// and its starved flag is up from its 1,023rd cycle in the slot until the grant. Its
// token bucket, one of the 32 by write and source, is decoded at the fill and kept
// one-hot beside the command, so the grant loop's bucket select starts at a register.
module qrb_window
  import qrb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                fill_valid,
  input  command_t            fill_command,
  input  logic [3:0]          grant,

  output logic [3:0]          slot_valid,
  output command_t [3:0]      slot_command,
  output logic [3:0][BUCKETS-1:0] slot_bucket,
  output logic [3:0]          starved,
  output logic [3:0][3:0]     older,
  output logic [3:0][3:0]     blocked_by
);

  logic [3:0] fill_slot;
  logic [3:0] slot_clk;

  // lowest empty slot
  always_comb begin
    fill_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        fill_slot = '0;
        fill_slot[s] = fill_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      older <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (fill_slot[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (grant[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (fill_slot[s]) begin
          for (int t = 0; t < 4; t++) begin
            older[t][s] <= t != s;
            older[s][t] <= 1'b0;
          end
        end
      end
    end
  end

  // Time in the window. The clock runs modulo 1,024, so a slot's own fill time comes
  // round again 1,024 cycles later, and we compare against the next count to raise the
  // flag one cycle earlier.
  logic [9:0]      clock_now;
  logic [9:0]      clock_next;
  logic [3:0][9:0] filled_at;

  assign clock_next = clock_now + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_now <= 10'd0;
      starved <= '0;
    end else begin
      clock_now <= clock_next;
      for (int s = 0; s < 4; s++) begin
        if (fill_slot[s] || grant[s]) begin
          starved[s] <= 1'b0;
        end else if (slot_valid[s] && filled_at[s] == clock_next) begin
          starved[s] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    qrb_clock_gate u_slot_gate (
      .clk(clk),
      .enable(fill_slot[s]),
      .scan_en(scan_en),
      .gclk(slot_clk[s])
    );

    command_t           stored;
    logic [BUCKETS-1:0] stored_bucket;
    logic [9:0]         stamp;

    always_ff @(posedge slot_clk[s]) begin
      stored <= fill_command;
      stored_bucket <= BUCKETS'(1) << {fill_command.write, fill_command.src};
      stamp <= clock_now;
    end

    assign slot_command[s] = stored;
    assign slot_bucket[s] = stored_bucket;
    assign filled_at[s] = stamp;
  end

  // same-source order
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        blocked_by[s][t] = t != s && slot_valid[t] && older[t][s] &&
                           slot_command[t].src == slot_command[s].src &&
                           slot_command[t].write == slot_command[s].write;
      end
    end
  end

endmodule
