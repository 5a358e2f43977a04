// Input register of an AXI channel with a registered ready. Entries land in the main
// entry, and an entry that is not taken moves to the spare entry, which is the older one
// and is offered first. With PIN set, a pin register in front of the main entry takes the
// pins with no logic on the way, and holds its entry while the main and spare are full.
// Flags that the owner decodes from the entry about to land in the main entry (load_data)
// are registered and move with it.
module qrb_skid #(
  parameter int   WIDTH = 8,
  parameter int   FLAGS = 1,
  parameter logic READY_AFTER_RESET = 1'b1,
  parameter logic PIN = 1'b0,
  localparam int  ENTRIES = PIN ? 3 : 2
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
  output logic [ENTRIES-1:0]            entry_valid,
  output logic [ENTRIES-1:0][WIDTH-1:0] entry_data,
  output logic             entry_arrive,
  output logic             entry_shift,
  output logic [WIDTH-1:0] load_data,
  input  logic [FLAGS-1:0] in_flags,
  output logic [FLAGS-1:0] out_flags
);

  logic             main_ready;
  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             load_valid;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             main_ready_next;
  logic             main_clk;
  logic             spare_clk;

  assign out_valid = main_valid | spare_valid;
  assign out_data = spare_valid ? spare_data : main_data;

  assign main_load = main_ready & load_valid;
  assign spare_load = main_ready & main_valid & !out_take;

  // An entry is refilled at every edge at which its ready is high, and entries move up at
  // every edge at which the main entry's ready is high. An entry emptied that way keeps
  // stale data, so whoever orders entries by these strobes must look at valid entries only.
  assign entry_shift = main_ready;

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = !out_take;
    end else begin
      spare_valid_next = spare_load;
    end
  end

  assign main_ready_next = run_next & accept & !spare_valid_next;

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (main_ready) begin
        main_valid <= load_valid;
      end else if (out_take && !spare_valid) begin
        main_valid <= 1'b0;
      end
    end
  end

  // While this unit is in reset the next ready is that of the empty register, because
  // a one-cycle reset leaves the old entries in place until the edge ends the cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      main_ready <= main_ready_next;
    end else begin
      main_ready <= run_next & READY_AFTER_RESET;
    end
  end

  // pin register
  if (PIN) begin : g_pin
    logic             pin_valid;
    logic [WIDTH-1:0] pin_data;
    logic             pin_held;
    logic             pin_clk;

    assign pin_held = pin_valid & !main_ready;

    // The ready counts the pin register as full whenever it was high, so that it never
    // looks at in_valid. in_ready is low at every edge in reset, so the reset of pin_valid
    // sits behind it and in_valid reaches the flop through a single mux.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        in_ready <= run_next & (main_ready_next | !(in_ready | pin_held));
      end else begin
        in_ready <= run_next & READY_AFTER_RESET;
      end
    end

    always_ff @(posedge clk) begin
      if (in_ready) begin
        pin_valid <= in_valid;
      end else if (!rst_n || main_ready) begin
        pin_valid <= 1'b0;
      end
    end

    qrb_clock_gate u_pin_gate (
      .clk(clk),
      .enable(in_ready & in_valid),
      .scan_en(scan_en),
      .gclk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_data <= in_data;
    end

    assign load_valid = pin_valid;
    assign load_data = pin_data;
    assign entry_valid = {spare_valid, main_valid, pin_valid};
    assign entry_data = {spare_data, main_data, pin_data};
  end else begin : g_direct
    assign in_ready = main_ready;
    assign load_valid = in_valid;
    assign load_data = in_data;
    assign entry_valid = {spare_valid, main_valid};
    assign entry_data = {spare_data, main_data};
  end

  assign entry_arrive = in_ready;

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
    .enable(main_ready & main_valid),
    .scan_en(scan_en),
    .gclk(spare_clk)
  );

  // Flags decoded by the owner are registered with the entry, so that the head's flags
  // come straight from flops.
  logic [FLAGS-1:0] main_flags;
  logic [FLAGS-1:0] spare_flags;

  always_ff @(posedge main_clk) begin
    main_data <= load_data;
    main_flags <= in_flags;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= main_data;
    spare_flags <= main_flags;
  end

  assign out_flags = spare_valid ? spare_flags : main_flags;

endmodule
