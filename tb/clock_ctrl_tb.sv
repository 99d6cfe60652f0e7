// Unit testbench of the clock controllers and the ring clock mux

`timescale 1ns / 1ps

// Every pulse of one clock output, with the input that it came from
module clock_pulse_watch (
  input logic clk_out,
  input logic fast_clk,
  input logic scan_clk
);

  typedef struct {
    realtime rise;
    bit      from_scan;
  } out_pulse_t;

  // The generators set these before they raise their clock
  realtime    fast_rise;
  realtime    scan_rise;
  realtime    min_width;
  realtime    exempt_until;
  realtime    rise_time;
  realtime    fall_time;
  int         source;
  out_pulse_t pulses[$];
  int         errors;
  string      name;

  initial begin
    fast_rise = -1.0;
    scan_rise = -1.0;
    rise_time = 0.0;
    fall_time    = -100.0;
    exempt_until = 100.0;
    source       = 0;
    errors    = 0;
  end

  // Every rise comes with an input edge, and no high or low phase is narrower than the
  // narrowest input phase
  // The gates start unknown, so nothing is judged in the first 100 ns
  always @(posedge clk_out) begin
    out_pulse_t pulse;
    rise_time = $realtime;
    if ($isunknown(clk_out) && $realtime > 100.0) begin
      errors++;
      $display("ERROR %0t: %s is unknown", $time, name);
    end
    if (rise_time - fall_time < min_width && rise_time > exempt_until) begin
      errors++;
      $display("ERROR %0t: %s low for %.3f ns", $time, name, rise_time - fall_time);
    end
    source = 0;
    if ($realtime == fast_rise)
      source |= 1;
    if ($realtime == scan_rise)
      source |= 2;
    if (source == 0 && rise_time > exempt_until) begin
      errors++;
      $display("ERROR %0t: %s rises with no input edge", $time, name);
    end
    pulse.rise      = rise_time;
    pulse.from_scan = source == 2;
    pulses.push_back(pulse);
  end

  always @(negedge clk_out) begin
    fall_time = $realtime;
    if ($isunknown(clk_out) && $realtime > 100.0) begin
      errors++;
      $display("ERROR %0t: %s is unknown", $time, name);
    end
    if (fall_time - rise_time < min_width && fall_time > exempt_until) begin
      errors++;
      $display("ERROR %0t: %s high for %.3f ns", $time, name, fall_time - rise_time);
    end
  end

  function automatic int count(bit from_scan, realtime from_time, realtime to_time);
    int n;
    n = 0;
    foreach (pulses[i])
      if (pulses[i].from_scan == from_scan && pulses[i].rise >= from_time && pulses[i].rise < to_time)
        n++;
    return n;
  endfunction

  // Rise of the n-th fast pulse from from_time on, or -1
  function automatic realtime fast_rise_at(realtime from_time, int n);
    int seen;
    seen = 0;
    foreach (pulses[i])
      if (!pulses[i].from_scan && pulses[i].rise >= from_time) begin
        if (seen == n)
          return pulses[i].rise;
        seen++;
      end
    return -1.0;
  endfunction

endmodule

module clock_ctrl_tb;

  localparam realtime FAST_PERIOD = 9.09;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime SCAN_PERIOD = 50.0;

  // Odd picoseconds keep the fast edges off the scan_clk edges, so each output edge
  // has one source
  localparam realtime RX_START    = 0.103;
  localparam realtime EVT_START   = 0.107;

  logic       fast_rx;
  logic       fast_evt;
  logic       clk_ring;
  logic       scan_clk;
  logic       test_mode;
  logic       scan_en;
  logic [1:0] test_domain;
  logic       clk_rx_out;
  logic       clk_evt_out;
  logic       clk_ring_out;

  realtime    rx_phase;
  realtime    evt_phase;
  int         seed;
  int         errors;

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

  evr_ring_clock_mux u_clkmux_ring (
    .clk_ring    (clk_ring),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .clk_out     (clk_ring_out)
  );

  clock_pulse_watch watch_rx (
    .clk_out  (clk_rx_out),
    .fast_clk (fast_rx),
    .scan_clk (scan_clk)
  );

  clock_pulse_watch watch_evt (
    .clk_out  (clk_evt_out),
    .fast_clk (fast_evt),
    .scan_clk (scan_clk)
  );

  clock_pulse_watch watch_ring (
    .clk_out  (clk_ring_out),
    .fast_clk (clk_ring),
    .scan_clk (scan_clk)
  );

  // Clocks; each generator notes its rising edge before it makes it
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rx_phase  = 0.5 + $urandom_range(0, 800) / 100.0;
    evt_phase = 0.5 + $urandom_range(0, 800) / 100.0;
    watch_rx.name        = "clk_rx controller";
    watch_evt.name       = "clk_evt controller";
    watch_ring.name      = "ring mux";
    watch_rx.min_width   = FAST_PERIOD / 2 - 0.01;
    watch_evt.min_width  = FAST_PERIOD / 2 - 0.01;
    watch_ring.min_width = RING_PERIOD / 2 - 0.01;
  end

  initial begin
    fast_rx = 1'b0;
    #(RX_START);
    #(rx_phase);
    forever begin
      watch_rx.fast_rise = $realtime;
      fast_rx = 1'b1;
      #(FAST_PERIOD / 2);
      fast_rx = 1'b0;
      #(FAST_PERIOD / 2);
    end
  end

  initial begin
    fast_evt = 1'b0;
    #(EVT_START);
    #(evt_phase);
    forever begin
      watch_evt.fast_rise = $realtime;
      fast_evt = 1'b1;
      #(FAST_PERIOD / 2);
      fast_evt = 1'b0;
      #(FAST_PERIOD / 2);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever begin
      watch_ring.fast_rise = $realtime;
      clk_ring = 1'b1;
      #(RING_PERIOD / 2);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  initial begin
    scan_clk = 1'b0;
    #11.7;
    forever begin
      watch_rx.scan_rise   = $realtime;
      watch_evt.scan_rise  = $realtime;
      watch_ring.scan_rise = $realtime;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic void expect_count(string what, int actual, int expected);
    if (actual != expected)
      fail($sformatf("%s: %0d pulses, expected %0d", what, actual, expected));
  endfunction

  // Rising edges of a clock that starts at 'phase' within [from_time, to_time)
  function automatic int edges(realtime phase, realtime period, realtime from_time, realtime to_time);
    int n;
    n = 0;
    for (realtime t = phase; t < to_time; t += period)
      if (t >= from_time)
        n++;
    return n;
  endfunction

  // scan_en and the static inputs change in the low phase of scan_clk, at a random point
  // of the fast clocks
  task automatic in_scan_low();
    @(negedge scan_clk);
    #(1.0 + $urandom_range(0, 2000) / 100.0);
  endtask

  // Functional mode: only the fast clocks pass
  task automatic check_func(realtime span);
    realtime from_time;
    realtime to_time;
    #(3 * RING_PERIOD);
    from_time = $realtime;
    #(span);
    to_time = $realtime;
    expect_count("clk_rx controller in func", watch_rx.count(0, from_time, to_time),
                 edges(RX_START + rx_phase, FAST_PERIOD, from_time, to_time));
    expect_count("clk_evt controller in func", watch_evt.count(0, from_time, to_time),
                 edges(EVT_START + evt_phase, FAST_PERIOD, from_time, to_time));
    expect_count("ring mux in func", watch_ring.count(0, from_time, to_time),
                 edges(3.3, RING_PERIOD, from_time, to_time));
    expect_count("scan pulses in func", watch_rx.count(1, from_time, to_time) +
                 watch_evt.count(1, from_time, to_time) + watch_ring.count(1, from_time, to_time), 0);
  endtask

  // Shift: scan_clk everywhere
  task automatic shift(int cycles);
    realtime from_time;
    realtime to_time;
    in_scan_low();
    scan_en = 1'b1;
    from_time = $realtime;
    repeat (cycles)
      @(posedge scan_clk);
    in_scan_low();
    to_time = $realtime;
    expect_count("clk_rx controller in shift", watch_rx.count(1, from_time, to_time), cycles);
    expect_count("clk_evt controller in shift", watch_evt.count(1, from_time, to_time), cycles);
    expect_count("ring mux in shift", watch_ring.count(1, from_time, to_time), cycles);
    expect_count("fast pulses in shift", watch_rx.count(0, from_time, to_time) +
                 watch_evt.count(0, from_time, to_time) + watch_ring.count(0, from_time, to_time), 0);
  endtask

  // Capture after a fall of scan_en: two fast pulses in the selected domain, launched 8
  // cycles after the second synchronizer flop has seen the fall
  task automatic check_capture(string name, bit selected, realtime phase, realtime fall_time,
                               int fast_pulses, int scan_pulses, realtime launch, realtime capture);
    realtime first_edge;
    realtime synced_edge;
    int      wait_cycles;
    expect_count({"scan pulses of the ", name, " in capture"}, scan_pulses, 0);
    if (!selected) begin
      expect_count({name, " when not selected"}, fast_pulses, 0);
      return;
    end
    expect_count({name, " in its capture"}, fast_pulses, 2);
    if (fast_pulses != 2)
      return;
    first_edge = phase;
    while (first_edge <= fall_time)
      first_edge += FAST_PERIOD;
    synced_edge = first_edge + FAST_PERIOD;
    wait_cycles = int'((launch - synced_edge) / FAST_PERIOD);
    if (wait_cycles < 8 || wait_cycles > 9)
      fail($sformatf("%s launches %0d cycles after the synchronized fall of scan_en", name, wait_cycles));
    captures++;
    if (wait_cycles != wait_seen && wait_seen >= 0)
      fail($sformatf("%s wait changes from %0d to %0d cycles", name, wait_seen, wait_cycles));
    wait_seen = wait_cycles;
    if (capture - launch > FAST_PERIOD + 0.01 || capture - launch < FAST_PERIOD - 0.01)
      fail($sformatf("%s capture pulse %.3f ns after launch", name, capture - launch));
  endtask

  task automatic capture();
    realtime fall_time;
    realtime to_time;
    in_scan_low();
    scan_en = 1'b0;
    fall_time = $realtime;
    #(400.0);
    to_time = $realtime;
    check_capture("clk_rx controller", test_domain == 2'd1, RX_START + rx_phase, fall_time,
                  watch_rx.count(0, fall_time, to_time), watch_rx.count(1, fall_time + SCAN_PERIOD, to_time),
                  watch_rx.fast_rise_at(fall_time, 0), watch_rx.fast_rise_at(fall_time, 1));
    check_capture("clk_evt controller", test_domain == 2'd2, EVT_START + evt_phase, fall_time,
                  watch_evt.count(0, fall_time, to_time), watch_evt.count(1, fall_time + SCAN_PERIOD, to_time),
                  watch_evt.fast_rise_at(fall_time, 0), watch_evt.fast_rise_at(fall_time, 1));
    expect_count("fast pulses of the ring mux in capture", watch_ring.count(0, fall_time, to_time), 0);
    expect_count("scan pulses of the ring mux in capture",
                 watch_ring.count(1, fall_time + SCAN_PERIOD, to_time),
                 test_domain == 2'd0 ? edges(11.7, SCAN_PERIOD, fall_time + SCAN_PERIOD, to_time) : 0);
  endtask

  // test_mode is static in the specification. With test_domain at 0 the ring mux hands
  // over between two running clocks when it moves, so that one handover may be narrow.
  task automatic set_test_mode(logic value);
    if (test_domain == 2'd0)
      watch_ring.exempt_until = $realtime + RING_PERIOD + SCAN_PERIOD;
    test_mode = value;
  endtask

  int captures;
  int wait_seen;
  int first_domain;

  initial begin
    errors      = 0;
    captures    = 0;
    wait_seen   = -1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    test_domain = 2'd0;
    #200;
    check_func(400.0);

    // Each setting of test_domain twice, from a random first one
    first_domain = $urandom_range(0, 2);
    for (int round = 0; round < 6; round++) begin
      logic [1:0] domain;
      domain = 2'((first_domain + round) % 3);

      // test_domain moves in functional mode, then test_mode rises at a random phase
      #($urandom_range(0, 1000) / 100.0);
      test_domain = domain;
      check_func(200.0);
      in_scan_low();
      set_test_mode(1'b1);
      #(3 * SCAN_PERIOD);

      // Two shift and capture rounds
      repeat (2) begin
        shift($urandom_range(2, 6));
        capture();
      end

      // Back to functional mode from capture
      #($urandom_range(0, 1000) / 100.0);
      set_test_mode(1'b0);
      check_func(200.0);
    end

    errors += watch_rx.errors + watch_evt.errors + watch_ring.errors;
    $display("%0d captures checked, launch %0d cycles after the synchronized fall of scan_en",
             captures, wait_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
