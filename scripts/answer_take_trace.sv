// Output trace of qrb_tb's bridge for scripts/answer_take.sh, with counts of the cycles in
// which u_cfg holds an answer on offer that the sideband register cannot load
module answer_take_trace;
  logic [1023:0] outputs;
  logic [1023:0] outputs_before;
  logic          traced = 1'b0;
  logic          reset_acted = 1'b0;
  int            cycle = 0;
  int            held_by_sideband = 0;
  int            held_by_drained = 0;
  int            held_writes = 0;
  int            flag_low = 0;
  int            answered_head = 0;
  logic [3:0]    answered_head_ports;

  // every output, printed when it changes
  always @(posedge qrb_tb.clk) begin
    outputs = '0;
    outputs = {qrb_tb.dut.axi0_arready, qrb_tb.dut.axi0_awready, qrb_tb.dut.axi0_wready,
               qrb_tb.dut.axi1_arready, qrb_tb.dut.axi1_awready, qrb_tb.dut.axi1_wready,
               qrb_tb.dut.axi2_arready, qrb_tb.dut.axi2_awready, qrb_tb.dut.axi2_wready,
               qrb_tb.dut.axi3_arready, qrb_tb.dut.axi3_awready, qrb_tb.dut.axi3_wready,
               qrb_tb.dut.d2d_flit_valid, qrb_tb.dut.d2d_flit, qrb_tb.dut.d2d_ready,
               qrb_tb.dut.sb_valid, qrb_tb.dut.sb_port, qrb_tb.dut.sb_id, qrb_tb.dut.sb_write,
               qrb_tb.dut.sb_len, qrb_tb.dut.sb_resp, qrb_tb.dut.ring_out, qrb_tb.dut.scan_out};
    if (!traced || outputs !== outputs_before) $display("OUT %0d %h", cycle, outputs);
    traced = 1'b1;
    outputs_before = outputs;
  end

  // Answer on offer while load is low. The counts start once u_cfg has taken its reset,
  // since a random start holds states that no reset leads to.
  always @(posedge qrb_tb.clk) begin
    if (!qrb_tb.dut.u_cfg.rst_n) reset_acted = 1'b1;
    answered_head_ports = {qrb_tb.dut.u_port3.steer_valid && qrb_tb.dut.u_port3.steer_first.mode != 2'd0,
                           qrb_tb.dut.u_port2.steer_valid && qrb_tb.dut.u_port2.steer_first.mode != 2'd0,
                           qrb_tb.dut.u_port1.steer_valid && qrb_tb.dut.u_port1.steer_first.mode != 2'd0,
                           qrb_tb.dut.u_port0.steer_valid && qrb_tb.dut.u_port0.steer_first.mode != 2'd0};
    if (reset_acted && qrb_tb.dut.u_cfg.rst_n && |qrb_tb.dut.u_cfg.pick && !qrb_tb.dut.u_cfg.load) begin
      if (qrb_tb.dut.u_cfg.sb_valid) held_by_sideband++;
      else held_by_drained++;
      if (|(qrb_tb.dut.u_cfg.pick & 8'hAA)) held_writes++;
      if (|(qrb_tb.dut.u_cfg.pick & ~qrb_tb.dut.answer_valid)) flag_low++;
      for (int p = 0; p < 4; p++)
        if (qrb_tb.dut.u_cfg.pick[2 * p + 1] && answered_head_ports[p]) answered_head++;
    end
    cycle++;
  end

  final $display("HELD %0d cycles: %0d behind sb_valid, %0d behind cpl_drained, %0d of a write; %0d with the answer flag low; %0d with a refused or register write at the head of that port's list",
                 cycle, held_by_sideband, held_by_drained, held_writes, flag_low, answered_head);
endmodule

bind qrb_tb answer_take_trace u_answer_take_trace();
