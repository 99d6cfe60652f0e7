// test_mode stepped across the fast clock edges of both clock controllers

`timescale 1ns / 1ps

// Clock gate with a window on GATE
// This model stands in for the kit's model of the cell. A GATE change inside the
// latch's window around a rising edge of CLK makes GCLK unknown for that high
// phase, where the kit's model would pass a clean pulse.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // GATE against the rise of CLK in the kit's ss_100C_1v60 Liberty, GATE slew 10 ps:
  // setup 0.264 ns rising and 0.419 ns falling at 10 ps on CLK, hold 0.227 ns rising
  // and 0.177 ns falling at 2.5 ns on CLK. The window takes the largest of each, so
  // it covers every clock slew in between.
  localparam realtime SETUP = 0.419;
  localparam realtime HOLD  = 0.227;

  logic    latch_q;
  logic    unknown;
  realtime rise_time;
  realtime change_time;

  initial begin
    latch_q     = 1'bx;
    unknown     = 1'b0;
    rise_time   = -1.0e6;
    change_time = -1.0e6;
  end

  // Latch and window
  // A register on CLK itself changes GATE in the same time step as the edge, after
  // it. That change is the register's clock-to-output delay, which sign-off's
  // clock-gating check times, so it is taken as outside the hold window.
  always @(GATE or SCE) begin
    change_time = $realtime;
    if (CLK === 1'b1 && change_time > rise_time && change_time - rise_time <= HOLD)
      unknown = 1'b1;
    if (CLK === 1'b0)
      latch_q = GATE | SCE;
  end

  always @(CLK) begin
    if (CLK === 1'b1) begin
      rise_time = $realtime;
      if (rise_time - change_time <= SETUP)
        unknown = 1'b1;
    end else begin
      unknown = 1'b0;
      latch_q = GATE | SCE;
    end
  end

  assign GCLK = unknown ? CLK & 1'bx : CLK & latch_q;

endmodule

// Clock OR of the controller, in place of the kit's model
module sky130_fd_sc_hd__or2_4 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A | B;

endmodule

// Phases and rises of one controller's output
module mode_clock_watch #(
  parameter string  NAME          = "clock",
  parameter longint MIN_PHASE_PS  = 0,
  parameter longint CHECK_FROM_PS = 0
) (
  input logic clk_out
);

  localparam int PRINTED = 12;

  string   trial_name;
  logic    last_value;
  longint  last_edge_ps;
  longint  rises[$];
  int      errors;

  initial begin
    trial_name    = "power-up";
    last_value    = 1'bx;
    last_edge_ps  = 0;
    errors        = 0;
  end

  function automatic void report_error(string message);
    errors++;
    if (errors <= PRINTED)
      $display("ERROR %.3f ns: %s %s (%s)", $realtime, NAME, message, trial_name);
  endfunction

  // Every high and low phase whole, nothing unknown
  always @(clk_out) begin
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    if (now_ps >= CHECK_FROM_PS) begin
      if ($isunknown(clk_out))
        report_error("is unknown");
      else if (last_value === 1'b0 && now_ps - last_edge_ps < MIN_PHASE_PS)
        report_error($sformatf("low for %.3f ns", (now_ps - last_edge_ps) / 1000.0));
      else if (last_value === 1'b1 && now_ps - last_edge_ps < MIN_PHASE_PS)
        report_error($sformatf("high for %.3f ns", (now_ps - last_edge_ps) / 1000.0));
    end
    if (clk_out === 1'b1)
      rises.push_back(now_ps);
    last_value   = clk_out;
    last_edge_ps = now_ps;
  end

  // Pulses that rise within [from_ps, to_ps)
  function automatic void expect_pulses(string mode, longint from_ps, longint to_ps, int expected);
    int pulses;
    pulses = 0;
    foreach (rises[i])
      if (rises[i] >= from_ps && rises[i] < to_ps)
        pulses++;
    if (pulses != expected)
      report_error($sformatf("passes %0d pulses in %s from %.3f ns to %.3f ns, expected %0d", pulses, mode,
                             from_ps / 1000.0, to_ps / 1000.0, expected));
  endfunction

endmodule

module mode_change_tb;

  localparam longint PERIOD_PS      = 9090;
  localparam longint HALF_PS        = 4545;
  localparam longint TOLERANCE_PS   = 10;
  localparam longint RX_START_PS    = 1000;
  localparam longint SCAN_QUIET_PS  = 80_000;
  localparam longint SCAN_HIGH_PS   = 25_000;
  localparam int     SCAN_PULSES    = 2;
  localparam longint FUNC_CHECK_PS  = 12 * PERIOD_PS;

  // The gates and the synchronizers start unknown, so the watches start at 300 ns
  localparam longint WATCH_FROM_PS = 300_000;

  // A fast gate takes the new mode from the third rising edge of its clock after
  // the change, 27.3 ns at most
  localparam longint SETTLE_PS = 28_000;

  // Offsets of the test_mode change from the clock edge, never 0
  localparam int OFFSET_FIRST_PS = -500;
  localparam int OFFSET_LAST_PS  = 400;
  localparam int OFFSET_STEP_PS  = 20;

  logic       fast_rx;
  logic       fast_evt;
  logic       scan_clk;
  logic       test_mode;
  logic       scan_en;
  logic [1:0] test_domain;
  logic       clk_rx_out;
  logic       clk_evt_out;

  longint     evt_start_ps;
  longint     scan_fall_ps;
  int         seed;
  int         errors;
  int         changes;
  int         changes_wrong;

  evr_clock_ctrl #(.DOMAIN(1)) u_clkctl_rx (
    .fast_clk    (fast_rx),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .clk_out     (clk_rx_out)
  );

  evr_clock_ctrl #(.DOMAIN(2)) u_clkctl_evt (
    .fast_clk    (fast_evt),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .clk_out     (clk_evt_out)
  );

  mode_clock_watch #(
    .NAME          ("clk_rx controller"),
    .MIN_PHASE_PS  (HALF_PS - TOLERANCE_PS),
    .CHECK_FROM_PS (WATCH_FROM_PS)
  ) watch_rx (
    .clk_out (clk_rx_out)
  );

  mode_clock_watch #(
    .NAME          ("clk_evt controller"),
    .MIN_PHASE_PS  (HALF_PS - TOLERANCE_PS),
    .CHECK_FROM_PS (WATCH_FROM_PS)
  ) watch_evt (
    .clk_out (clk_evt_out)
  );

  // Clocks
  // clk_evt lags clk_rx by 1.5 ns or more either way, so a change in one clock's
  // window is clear of the other's.
  initial begin
    fast_rx = 1'b0;
    #(RX_START_PS / 1000.0);
    forever begin
      fast_rx = 1'b1;
      #(HALF_PS / 1000.0);
      fast_rx = 1'b0;
      #((PERIOD_PS - HALF_PS) / 1000.0);
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    evt_start_ps = RX_START_PS + $urandom_range(1500, PERIOD_PS - 1500);
    fast_evt     = 1'b0;
    #(evt_start_ps / 1000.0);
    forever begin
      fast_evt = 1'b1;
      #(HALF_PS / 1000.0);
      fast_evt = 1'b0;
      #((PERIOD_PS - HALF_PS) / 1000.0);
    end
  end

  // Time in picoseconds
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
  endtask

  function automatic longint ceil_periods(longint span_ps);
    if (span_ps <= 0)
      return 0;
    return (span_ps + PERIOD_PS - 1) / PERIOD_PS;
  endfunction

  // Rising edges of a clock starting at start_ps within [from_ps, to_ps)
  function automatic int edges(longint start_ps, longint from_ps, longint to_ps);
    return int'(ceil_periods(to_ps - start_ps) - ceil_periods(from_ps - start_ps));
  endfunction

  // Shift pulses on scan_clk, then scan_clk low for the quiet time ahead of the next change
  task automatic scan_pulses();
    repeat (SCAN_PULSES) begin
      scan_clk = 1'b1;
      #(SCAN_HIGH_PS / 1000.0);
      scan_clk = 1'b0;
      #(SCAN_HIGH_PS / 1000.0);
    end
    scan_fall_ps = now_ps() - SCAN_HIGH_PS;
  endtask

  // One mode change
  // test_mode takes value at offset_ps from a rising edge of the target clock, at
  // least 80 ns after the last fall of scan_clk. After the settling time a new test
  // mode passes only shift pulses and a new functional mode passes every fast pulse.
  task automatic mode_change(string target, logic value, int offset_ps, output bit wrong);
    longint start_ps;
    longint earliest_ps;
    longint edge_ps;
    longint change_ps;
    longint from_ps;
    longint to_ps;
    int     errors_before;
    string  trial_name;

    start_ps    = target == "clk_rx" ? RX_START_PS : evt_start_ps;
    earliest_ps = now_ps() + 1000;
    if (earliest_ps < scan_fall_ps + SCAN_QUIET_PS)
      earliest_ps = scan_fall_ps + SCAN_QUIET_PS;
    edge_ps   = start_ps + ceil_periods(earliest_ps - offset_ps - start_ps) * PERIOD_PS;
    change_ps = edge_ps + offset_ps;

    trial_name = $sformatf("test_mode %s %+.3f ns from a %s edge, scan_en %b, test_domain %0d",
                           value ? "rise" : "fall", offset_ps / 1000.0, target, scan_en, test_domain);
    watch_rx.trial_name  = trial_name;
    watch_evt.trial_name = trial_name;
    errors_before = watch_rx.errors + watch_evt.errors;

    wait_until(change_ps);
    test_mode = value;
    changes++;

    from_ps = change_ps + SETTLE_PS;
    if (value) begin
      wait_until(change_ps + SCAN_QUIET_PS);
      if (scan_en)
        scan_pulses();
      wait_until(now_ps() + SCAN_QUIET_PS);
      to_ps = now_ps();
      watch_rx.expect_pulses("test mode", from_ps, to_ps, scan_en ? SCAN_PULSES : 0);
      watch_evt.expect_pulses("test mode", from_ps, to_ps, scan_en ? SCAN_PULSES : 0);
    end else begin
      to_ps = from_ps + FUNC_CHECK_PS;
      wait_until(to_ps);
      watch_rx.expect_pulses("functional mode", from_ps, to_ps, edges(RX_START_PS, from_ps, to_ps));
      watch_evt.expect_pulses("functional mode", from_ps, to_ps, edges(evt_start_ps, from_ps, to_ps));
    end

    wrong = watch_rx.errors + watch_evt.errors != errors_before;
    if (wrong)
      changes_wrong++;
  endtask

  // Entry and exit at each offset from the target clock's edges
  task automatic sweep(string target);
    string offsets[2];
    int    wrong_count[2];
    int    rx_wrong[2];
    int    evt_wrong[2];

    foreach (wrong_count[value]) begin
      offsets[value]     = "";
      wrong_count[value] = 0;
      rx_wrong[value]    = 0;
      evt_wrong[value]   = 0;
    end
    for (int offset_ps = OFFSET_FIRST_PS; offset_ps <= OFFSET_LAST_PS; offset_ps += OFFSET_STEP_PS) begin
      if (offset_ps == 0)
        continue;
      for (int value = 1; value >= 0; value--) begin
        bit wrong;
        int rx_before;
        int evt_before;
        rx_before  = watch_rx.errors;
        evt_before = watch_evt.errors;
        mode_change(target, 1'(value), offset_ps, wrong);
        if (wrong) begin
          wrong_count[value]++;
          offsets[value] = {offsets[value], $sformatf(" %+.2f", offset_ps / 1000.0)};
        end
        if (watch_rx.errors != rx_before)
          rx_wrong[value]++;
        if (watch_evt.errors != evt_before)
          evt_wrong[value]++;
      end
    end

    for (int value = 1; value >= 0; value--)
      $display("scan_en %b, test_domain %0d, test_mode %s at %s edges: %0d offsets wrong (clk_rx controller %0d, clk_evt controller %0d)%s",
               scan_en, test_domain, value ? "rise" : "fall", target, wrong_count[value],
               rx_wrong[value], evt_wrong[value],
               wrong_count[value] == 0 ? "" : {", at", offsets[value], " ns"});
  endtask

  // Main sequence

  initial begin
    #5_000_000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint from_ps;

    changes       = 0;
    changes_wrong = 0;
    scan_fall_ps  = 0;
    scan_clk      = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b1;
    test_domain   = 2'd0;

    // Functional mode out of power-up
    wait_until(WATCH_FROM_PS);
    $display("clk_rx first edge at %.3f ns, clk_evt at %.3f ns, period %.3f ns", RX_START_PS / 1000.0,
             evt_start_ps / 1000.0, PERIOD_PS / 1000.0);
    from_ps = now_ps();
    wait_until(from_ps + FUNC_CHECK_PS);
    watch_rx.expect_pulses("functional mode", from_ps, now_ps(), edges(RX_START_PS, from_ps, now_ps()));
    watch_evt.expect_pulses("functional mode", from_ps, now_ps(), edges(evt_start_ps, from_ps, now_ps()));

    // Shift, then idle capture, with each test_domain
    // scan_en and test_domain change in functional mode while scan_clk is low.
    for (int scan = 1; scan >= 0; scan--)
      for (int domain = 0; domain <= 2; domain++) begin
        scan_en     = 1'(scan);
        test_domain = 2'(domain);
        wait_until(now_ps() + 30 * PERIOD_PS);
        sweep("clk_rx");
        sweep("clk_evt");
      end

    errors = watch_rx.errors + watch_evt.errors;
    $display("mode_change seed %0d: %0d mode changes, %0d wrong, %0d errors", seed, changes, changes_wrong,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
