  // Answers held by sb_ready low and by cpl_drained low on every channel, with more
  // answered requests queued behind them. Spliced into a copy of qrb_tb by answer_take.sh.
  task automatic test_held_answers();
    default_setup();
    adapter_depth = 32;
    adapter_delay = 4;
    trip_low = 10;
    trip_high = 40;
    full_strobes = 1'b0;
    power_up();
    cycles(10);

    // back-to-back register packets and window requests on port 0, sideband stalled
    sb_ready_percent = 0;
    register_write(8'h24, field_value(511), 1);
    register_write(8'h25, field_value(77), 2);
    register_write(8'h40, field_value(1), 3);
    register_write(8'h03, bucket_value(300, 40), 4);
    push_write(0, shape(5, {28'hFFF_FFFF, 12'h260}, 0, 4, 1, 0, 0));
    push_read(0, shape(6, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 0, 0));
    push_read(0, shape(7, {28'hFFF_FFFF, 12'h100}, 3, 4, 1, 0, 0));
    register_write(8'h30, field_value(99), 8);
    for (int k = 1; k < 4; k++) begin
      push_write(k, shape(10 + k, pick_address(3, 4, 1, k), 3, 4, 3, 4 * k, 1));
      push_write(k, shape(20 + k, pick_address(0, 4, 1, k), 20, 0, 1, 4 * k, 1));
      push_write(k, shape(30 + k, pick_address(3, 4, 1, k), 3, 4, 1, 4 * k, 1));
      push_read(k, shape(40 + k, pick_address(0, 4, 1, k), 0, 4, 3, 4 * k, 1));
      push_read(k, shape(50 + k, pick_address(0, 4, 1, k), 0, 4, 1, 4 * k, 1));
    end
    cycles(150);
    for (int i = 0; i < 40; i++) begin
      sb_ready_percent = 100;
      cycles(1);
      sb_ready_percent = 0;
      cycles(pick(1, 12));
    end
    sb_ready_percent = 100;
    wait_idle(4000, "held answers");

    // sideband ready at random with refused and register traffic on every port
    sb_ready_percent = 25;
    random_shapes = 1'b1;
    illegal_share = 60;
    feed_reads = 4'hF;
    feed_writes = 4'hF;
    for (int i = 0; i < 30; i++) begin
      register_write(8'h30 + pick(0, 15), field_value(pick(0, 400)), pick(0, 63));
      cycles(pick(5, 60));
      sb_ready_percent = pick(0, 100);
    end
    stop_feeding();
    sb_ready_percent = 100;
    wait_idle(8000, "random refused traffic");

    // answers queued right after a reset, held by cpl_drained and then by sb_ready
    for (int round = 0; round < 3; round++) begin
      trip_channel[0] = 300;
      push_read(0, shape(27, pick_address(0, 4, 1, 0), 0, 4, 1, 2, 1));
      for (int i = 0; i < 200 && owed_count == 0; i++) cycles(1);
      trip_channel[0] = 0;
      drained_hold = 120;
      drained_with_last = 1'b1;
      sb_ready_percent = round == 1 ? 0 : 50;
      reset_bridge(2);
      register_write(8'h24, field_value(300), 1);
      register_write(8'h26, field_value(300), 2);
      push_read(0, shape(3, {28'hFFF_FFFF, 12'h000}, 0, 4, 1, 2, 1));
      for (int k = 1; k < 4; k++) begin
        push_write(k, shape(10 + k, pick_address(3, 4, 1, k), 3, 4, 3, 4 * k, 1));
        push_read(k, shape(40 + k, pick_address(0, 4, 1, k), 0, 4, 3, 4 * k, 1));
        push_write(k, shape(30 + k, pick_address(3, 4, 1, k), 3, 4, 1, 4 * k, 1));
      end
      wait_running(800);
      cycles(40);
      sb_ready_percent = 100;
      wait_idle(4000, "answers after a reset");
      drained_hold = 2;
      drained_with_last = 1'b0;
    end

    // a reset while answers are held
    sb_ready_percent = 0;
    register_write(8'h25, field_value(500), 1);
    for (int k = 1; k < 4; k++) push_write(k, shape(10 + k, pick_address(3, 4, 1, k), 3, 4, 3, 4 * k, 1));
    cycles(60);
    reset_bridge(3);
    sb_ready_percent = 100;
    wait_running(800);
    register_write(8'h25, field_value(600), 2);
    wait_idle(4000, "answers after a reset with held answers");
    finish_run();
  endtask
