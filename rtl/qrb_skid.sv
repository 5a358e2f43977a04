// Two-entry input register of an AXI channel with a registered ready. The pins always
// land in the main entry, and an entry that is not taken moves to the spare entry, which
// is the older one and is offered first. Flags decoded from the pins move with the entry.
module qrb_skid #(
  parameter int   WIDTH = 8,
  parameter int   FLAGS = 1,
  parameter logic READY_AFTER_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_next,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             accept,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic [1:0]       entry_valid,
  output logic [1:0][WIDTH-1:0] entry_data,
  output logic             entry_arrive,
  output logic             entry_shift,
  input  logic [FLAGS-1:0] in_flags,
  output logic [FLAGS-1:0] out_flags
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             main_clk;
  logic             spare_clk;

  assign out_valid = main_valid | spare_valid;
  assign out_data = spare_valid ? spare_data : main_data;

  assign main_load = in_ready & in_valid;
  assign spare_load = in_ready & main_valid & !out_take;

  assign entry_valid = {spare_valid, main_valid};
  assign entry_data = {spare_data, main_data};
  assign entry_arrive = main_load;
  assign entry_shift = spare_load;

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = !out_take;
    end else begin
      spare_valid_next = spare_load;
    end
  end

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (in_ready) begin
        main_valid <= in_valid;
      end else if (out_take && !spare_valid) begin
        main_valid <= 1'b0;
      end
    end
  end

  // While this unit is in reset the next ready is that of the empty register, because
  // a one-cycle reset leaves the old entries in place until the edge ends the cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      in_ready <= run_next & accept & !spare_valid_next;
    end else begin
      in_ready <= run_next & READY_AFTER_RESET;
    end
  end

  // entries
  qrb_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gclk(main_clk)
  );

  // The spare data is written whenever it is free and the main entry holds a command,
  // taken or not, so that its gate enable comes from flops only. Its valid flag still
  // follows spare_load, and a free spare is never read.
  qrb_clock_gate u_spare_gate (
    .clk(clk),
    .enable(in_ready & main_valid),
    .scan_en(scan_en),
    .gclk(spare_clk)
  );

  // Flags that the owner decodes from the pins are registered with the entry, so that
  // the head's flags come straight from flops.
  logic [FLAGS-1:0] main_flags;
  logic [FLAGS-1:0] spare_flags;

  always_ff @(posedge main_clk) begin
    main_data <= in_data;
    main_flags <= in_flags;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= main_data;
    spare_flags <= main_flags;
  end

  assign out_flags = spare_valid ? spare_flags : main_flags;

endmodule
