// Configuration registers and the sideband. The channel answers are served round robin
// into the sideband register, which loads only while empty, and a register packet's
// value is written at the edge that raises sb_valid with its OKAY. Each channel learns
// one cycle after the handshake that its answer has been taken.
module qrb_cfg
  import qrb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run_next,
  input  logic                             drained,

  // channel k is port k / 2, and a write when k is odd
  input  logic [CHANNELS-1:0]              answer_valid,
  input  answer_t [CHANNELS-1:0]           answer,
  output logic [CHANNELS-1:0]              answer_take,
  output logic [CHANNELS-1:0]              answer_done,

  output logic                             sb_valid,
  input  logic                             sb_ready,
  output logic [1:0]                       sb_port,
  output logic [5:0]                       sb_id,
  output logic                             sb_write,
  output logic [7:0]                       sb_len,
  output logic [1:0]                       sb_resp,

  output logic [BUCKETS-1:0][9:0]          rate,
  output logic [BUCKETS-1:0][7:0]          depth,
  output logic                             bucket_load,
  output logic [BUCKETS-1:0]               bucket_write,
  output logic [9:0]                       write_rate,
  output logic [7:0]                       write_depth,
  output logic [CLASSES-1:0][15:0]         weight,
  output logic [15:0]                      window,
  output logic [15:0]                      step,
  output logic [SOURCES-1:0][15:0]         target
);

  localparam int REGISTER_CHANNEL = 1;

  // Round robin over the channels, one cycle ahead: the answer to be offered next is
  // chosen among those already waiting, so that the register write enable comes
  // straight from flops.
  logic [2:0]                last;
  logic [CHANNELS-1:0]       pick;
  logic [CHANNELS-1:0]       pick_next;
  logic [CHANNELS-1:0]       waiting;
  logic                      load;
  answer_t                   selected;

  // After a reset no answer leaves before cpl_drained has been seen, so that none
  // overtakes a response to a request from before the reset.
  assign load = !sb_valid & |pick & drained;
  assign answer_take = load ? pick : '0;
  assign waiting = answer_valid & ~answer_take;

  always_comb begin
    pick_next = round_robin8(waiting, last);
    selected = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      selected = selected | ({$bits(answer_t){pick[k]}} & answer[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd0;
      pick <= '0;
    end else begin
      if (load || !(|pick)) begin
        pick <= pick_next;
      end
      if (load) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if (pick[k]) begin
            last <= 3'(k);
          end
        end
      end
    end
  end

  // sideband output
  always_ff @(posedge clk) begin
    sb_valid <= run_next & rst_n & (load | (sb_valid & !sb_ready));
  end

  // Taken answers. The channel register still holds the answer's channel in the cycle
  // after the handshake, because sb_valid is low then and the next load comes at the
  // earliest at the end of that cycle.
  logic                handshake;
  logic [CHANNELS-1:0] offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= 1'b0;
      offered <= '0;
    end else begin
      handshake <= sb_valid & sb_ready;
      if (load) begin
        offered <= pick;
      end
    end
  end

  assign answer_done = {CHANNELS{handshake}} & offered;

  // the payload is reset too, so that no sideband output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_port <= '0;
      sb_write <= 1'b0;
      sb_id <= '0;
      sb_len <= '0;
      sb_resp <= '0;
    end else if (load) begin
      sb_port <= '0;
      sb_write <= 1'b0;
      for (int k = 0; k < CHANNELS; k++) begin
        if (pick[k]) begin
          sb_port <= 2'(k / 2);
          sb_write <= k % 2 == 1;
        end
      end
      sb_id <= selected.id;
      sb_len <= selected.len;
      sb_resp <= selected.resp;
    end
  end

  // Register writes, only from port 0. The picked answer's register is decoded when it
  // is picked, so that a write's enables are a flop and the load. The bucket also gets
  // the write itself, because it forms a cycle's levels one cycle ahead.
  logic [CLASSES-1:0] weight_write;
  logic               window_write;
  logic               step_write;
  logic [SOURCES-1:0] target_write;
  logic [7:0]         index;
  logic               picked_register;
  /* verilator lint_off UNUSEDSIGNAL */
  // no register field uses bits 31:24
  logic [31:0]        value;
  /* verilator lint_on UNUSEDSIGNAL */

  assign index = answer[REGISTER_CHANNEL].index;
  assign value = answer[REGISTER_CHANNEL].value;
  assign picked_register = pick_next[REGISTER_CHANNEL] & answer[REGISTER_CHANNEL].regwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_write <= '0;
      weight_write <= '0;
      window_write <= 1'b0;
      step_write <= 1'b0;
      target_write <= '0;
    end else if (load || !(|pick)) begin
      for (int b = 0; b < BUCKETS; b++) begin
        bucket_write[b] <= picked_register && index == 8'(b);
      end
      for (int c = 0; c < CLASSES; c++) begin
        weight_write[c] <= picked_register && index == 8'h20 + 8'(c);
      end
      window_write <= picked_register && index == 8'h24;
      step_write <= picked_register && index == 8'h25;
      for (int s = 0; s < SOURCES; s++) begin
        target_write[s] <= picked_register && index == 8'h30 + 8'(s);
      end
    end
  end

  assign bucket_load = load;
  assign write_rate = value[9:0];
  assign write_depth = value[23:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= {BUCKETS{10'd256}};
      depth <= {BUCKETS{8'd64}};
      weight <= {CLASSES{16'd256}};
      window <= 16'd1023;
      step <= 16'd1024;
      target <= {SOURCES{16'd256}};
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        if (load && bucket_write[b]) begin
          rate[b] <= value[9:0];
          depth[b] <= value[23:16];
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (load && weight_write[c]) begin
          weight[c] <= value[15:0];
        end
      end
      if (load && window_write) begin
        window <= value[15:0];
      end
      if (load && step_write) begin
        step <= value[15:0];
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (load && target_write[s]) begin
          target[s] <= value[15:0];
        end
      end
    end
  end

endmodule
