// Credit count and the flit register. A flit carries the grant of the cycle before and,
// when a credit is left, the beat waiting at the write buffer's macro outputs. The
// arbiter gets the credit condition for the flit after the next one, without the credit
// pulse of that cycle, so a credit at cycle c reaches a granted command's flit at c + 3.
module qrb_flit_out
  import qrb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          run_next,
  input  logic          scan_en,

  input  logic          grant_any,
  input  command_t      granted,
  input  logic [1:0]    granted_class,
  input  logic [7:0]    next_tag,

  input  logic          beat_valid,
  input  stored_beat_t  beat_out,
  input  logic [7:0]    beat_tag,
  output logic          beat_take,

  input  logic          d2d_credit,
  output logic          d2d_flit_valid,
  output logic [255:0]  d2d_flit,
  output logic          d2d_ready,

  output logic          credit_ok_grant,
  output logic          credit_ok_idle,

  output logic          issue_valid,
  output logic [1:0]    issue_class,
  output logic [3:0]    issue_quarter,
  output logic [3:0]    issue_len,
  output logic [3:0]    issue_source,
  output logic [7:0]    issue_tag
);

  logic       credit_in;
  logic [7:0] credits;
  logic [8:0] available;
  logic       flit_next;

  always_ff @(posedge clk) begin
    d2d_ready <= run_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 8'd0;
    end else begin
      credit_in <= d2d_ready & d2d_credit;
      credits <= available[7:0];
    end
  end

  assign available = {1'b0, credits} + {8'd0, credit_in} - {8'd0, d2d_flit_valid};
  assign beat_take = beat_valid && available != 9'd0;
  assign flit_next = grant_any | beat_take;
  assign credit_ok_grant = available >= 9'd2;
  assign credit_ok_idle = available - {8'd0, beat_take} != 9'd0;

  always_ff @(posedge clk) begin
    d2d_flit_valid <= run_next & rst_n & flit_next;
  end

  // flit register
  logic [255:0] flit;
  logic         flit_clk;

  always_comb begin
    flit = '0;
    flit[0] = grant_any;
    flit[1] = granted.write;
    flit[9:2] = grant_any ? next_tag : 8'd0;
    flit[11:10] = granted.port;
    flit[17:12] = granted.id;
    flit[21:18] = granted.src;
    flit[23:22] = granted_class;
    flit[63:24] = granted.addr;
    flit[71:64] = granted.len;
    flit[74:72] = granted.size;
    flit[76:75] = granted.burst;
    flit[77] = beat_take;
    flit[78] = beat_take & beat_out.last;
    flit[95:80] = beat_take ? beat_out.strb : 16'd0;
    flit[111:96] = beat_take ? beat_out.parity : 16'd0;
    flit[239:112] = beat_take ? beat_out.data : 128'd0;
    flit[247:240] = beat_take ? beat_tag : 8'd0;
  end

  qrb_clock_gate u_flit_gate (
    .clk(clk),
    .enable(flit_next | d2d_flit_valid),
    .scan_en(scan_en),
    .gclk(flit_clk)
  );

  // The command and beat flags are reset, so that no control bit of the flit is
  // unknown after reset; the rest is data behind the clock gate.
  logic [255:0] flit_data;
  logic         command_flag;
  logic         beat_flag;

  always_ff @(posedge flit_clk) begin
    flit_data <= flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_flag <= 1'b0;
      beat_flag <= 1'b0;
    end else begin
      command_flag <= flit[0];
      beat_flag <= flit[77];
    end
  end

  always_comb begin
    d2d_flit = flit_data;
    d2d_flit[0] = command_flag;
    d2d_flit[77] = beat_flag;
  end


  // granted write, for the beat order of the write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant_any & granted.write;
    end
  end

  always_ff @(posedge clk) begin
    issue_class <= granted_class;
    issue_quarter <= granted.quarter;
    issue_len <= granted.len[3:0];
    issue_source <= granted.src;
    issue_tag <= next_tag;
  end

endmodule
