// DISARM against a start event, evt_rst_n across a ring read, and ACCESS_ERR after it

`timescale 1ns / 1ps

module access_race_tb;

  import evr_model_pkg::*;

  // Clocks
  realtime evt_period;
  realtime rx_period;
  realtime ring_period;
  realtime evt_phase;
  realtime ring_delay;

  logic clk_rx;
  logic clk_evt;
  logic clk_ring;
  logic scan_clk;

  // Ports
  logic                  rx_rst_n;
  logic [15:0]           rx_data;
  logic [1:0]            rx_k;
  logic                  evt_rst_n;
  logic                  evt_pll_locked;
  logic                  ring_rst_n;
  logic [7:0]            ring_in_data;
  logic                  ring_in_valid;
  logic [7:0]            ring_out_data;
  logic                  ring_out_valid;
  logic [7:0]            ilk_permit;
  logic [CHANNELS-1:0]   trig_pulse;
  logic [6*CHANNELS-1:0] trig_code;
  logic                  scan_en;
  logic                  test_mode;
  logic [1:0]            test_domain;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;

  balaton_evr dut (
    .clk_rx         (clk_rx),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .rx_k           (rx_k),
    .clk_evt        (clk_evt),
    .evt_rst_n      (evt_rst_n),
    .evt_pll_locked (evt_pll_locked),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ilk_permit     (ilk_permit),
    .trig_pulse     (trig_pulse),
    .trig_code      (trig_code),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_domain    (test_domain),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  evr_stream_driver stream (
    .clk_rx  (clk_rx),
    .rx_data (rx_data),
    .rx_k    (rx_k)
  );

  evr_ring_master ring (
    .clk_ring       (clk_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  evr_pin_monitor pins (
    .clk_evt    (clk_evt),
    .evt_rst_n  (evt_rst_n),
    .trig_pulse (trig_pulse),
    .trig_code  (trig_code)
  );

  // clk_rx and clk_evt share one period, so the start event's way through the elastic
  // buffer takes the same time in every trial. Each generator waits a fixed time first,
  // so that it reads the periods set at time 0.
  initial begin
    clk_evt = 1'b0;
    #1;
    #(evt_phase - 1.0);
    forever begin
      clk_evt = 1'b1;
      #(evt_period / 2);
      clk_evt = 1'b0;
      #(evt_period / 2);
    end
  end

  initial begin
    clk_rx = 1'b0;
    #1;
    forever begin
      clk_rx = 1'b1;
      #(rx_period / 2);
      clk_rx = 1'b0;
      #(rx_period / 2);
    end
  end

  // A value in ring_delay stretches the next low phase of clk_ring once, which moves
  // the ring's phase against clk_evt between the passes
  initial begin
    realtime stretch;
    clk_ring = 1'b0;
    #7;
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2);
      clk_ring = 1'b0;
      stretch    = ring_delay;
      ring_delay = 0.0;
      #(ring_period / 2 + stretch);
    end
  end

  initial begin
    evt_rst_n      = 1'b0;
    rx_rst_n       = 1'b0;
    ring_rst_n     = 1'b0;
    evt_pll_locked = 1'b1;
    ilk_permit     = 8'hFF;
    scan_clk       = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    test_domain    = 2'd0;
    scan_in        = '0;
  end

  // Sampling edges of request bytes and of response bytes
  realtime request_edges[$];
  realtime response_edges[$];

  always @(posedge clk_ring)
    if (ring_in_valid === 1'b1)
      request_edges.push_back($realtime);

  always @(negedge clk_ring)
    if (ring_out_valid === 1'b1)
      response_edges.push_back($realtime);

  function automatic bit same_time(realtime a, realtime b);
    return (a - b < 0.002) && (b - a < 0.002);
  endfunction

  // Ring accesses

  // Waits with the ring idle, then returns at the clk_ring edge before the first byte
  task automatic begin_access();
    ring.wait_cycles(4);
    @(posedge clk_ring);
    request_edges.delete();
    response_edges.delete();
  endtask

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic taken_access(input bit write, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    bit refused;
    bit responded;
    begin_access();
    ring.access(write, address, data, read_data, refused, responded);
    if (!responded)
      report_error($sformatf("%s 0x%04h was not answered", access_kind(write), address));
    else if (refused)
      report_error($sformatf("%s 0x%04h was refused", access_kind(write), address));
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] response;
    taken_access(1, address, data, response);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    taken_access(0, address, '0, data);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_reg(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    report_error($sformatf("STATUS 0x%08h never showed %s", status, what));
  endtask

  task automatic wait_running();
    wait_status(32'h0C, 32'h0C, "link up with the buffer running");
  endtask

  // Resets

  task automatic power_on();
    fork
      begin
        repeat (20)
          @(posedge clk_evt);
        @(negedge clk_evt);
        evt_rst_n <= 1'b1;
      end
      begin
        repeat (8)
          @(posedge clk_rx);
        @(negedge clk_rx);
        rx_rst_n <= 1'b1;
      end
      begin
        repeat (6)
          @(posedge clk_ring);
        @(negedge clk_ring);
        ring_rst_n <= 1'b1;
      end
    join
    ring.monitor = 1;
    pins.enable  = 1;
    repeat (10)
      @(posedge clk_ring);
  endtask

  // evt_rst_n for 16 clk_evt edges from now, released in the middle of a cycle
  localparam int EVT_RESET_CYCLES = 16;

  realtime evt_rise_time;

  task automatic pulse_evt_reset();
    evt_rst_n <= 1'b0;
    repeat (EVT_RESET_CYCLES)
      @(posedge clk_evt);
    @(negedge clk_evt);
    evt_rst_n     <= 1'b1;
    evt_rise_time  = $realtime;
  endtask

  // Reads ID until the ring node takes an access again. The refusals while the node
  // waits for clk_evt must still return 0.
  task automatic wait_alive();
    logic [31:0] value;
    bit          refused;
    bit          responded;
    for (int i = 0; i < 10; i++) begin
      begin_access();
      ring.access(0, ADDR_ID, '0, value, refused, responded);
      if (!responded) begin
        report_error("ID read after evt_rst_n not answered");
      end else if (refused) begin
        if (value != 0)
          report_error($sformatf("refused ID read after evt_rst_n returns 0x%08h", value));
      end else begin
        check_value("ID after evt_rst_n", value, ID_VALUE);
        return;
      end
    end
    report_error("no access is taken after evt_rst_n");
  endtask

  task automatic evt_reset();
    @(negedge clk_evt);
    pulse_evt_reset();
    wait_alive();
    wait_running();
  endtask

  // Shots

  localparam byte unsigned START_CODE = 8'h3D;

  // One entry at offset 0 with mask 01 in slice 0, every other list empty
  task automatic load_entries();
    for (int s = 1; s < SLICES; s++)
      write_reg(entry_address(s, 0), '0);
    write_reg(entry_address(0, 0), pack_entry(make_entry(0, 0, 8'h01)));
    write_reg(entry_address(0, 1), '0);
  endtask

  // Channel 0 at width 1 and zero trim, ARM and the shot-window message
  task automatic announce_shot(int shot);
    rx_word_t words[$];
    write_reg(chan_address(0), pack_channel(make_channel(1, 0, 0, 0)));
    write_reg(ADDR_CTRL, 32'h1);
    evr_stream::shot_message(words, 16'(shot), START_CODE);
    stream.send(words);
    wait_status(32'h23, 32'h21, "an announced armed shot");
  endtask

  task automatic read_w0(output longint w0);
    logic [31:0] ts_low;
    logic [31:0] ts_high;
    read_reg(ADDR_TS_START_LO, ts_low);
    read_reg(ADDR_TS_START_HI, ts_high);
    w0 = longint'({ts_high[15:0], ts_low}) + 2;
  endtask

  // Pulses of the current evt_rst_n epoch, once the pin of a shot opened at w0 is low again
  task automatic shot_pulses(input longint w0, output int count, output pin_pulse_t first);
    while (pins.edge_count < w0 + PIN_LATENCY + 4)
      @(negedge clk_evt);
    @(negedge clk_evt);
    count = 0;
    foreach (pins.pulses[i]) begin
      if (pins.pulses[i].epoch == pins.epoch) begin
        if (count == 0)
          first = pins.pulses[i];
        count++;
      end
    end
  endtask

  function automatic bit single_pulse(int count, pin_pulse_t pulse, longint w0);
    return count == 1 && pulse.channel == 0 && pulse.start == w0 + PIN_LATENCY &&
           pulse.width == 1 && pulse.code == 0;
  endfunction

  function automatic string pulse_text(int count, pin_pulse_t pulse);
    if (count == 0)
      return "no pulse";
    return $sformatf("%0d pulses, the first on channel %0d at cycle %0d, width %0d, code %0d",
                     count, pulse.channel, pulse.start, pulse.width, pulse.code);
  endfunction

  // Start event path
  // The time from the clk_rx edge that samples the start event word to the clk_evt
  // edge that begins W0, measured on one shot
  realtime event_latency;

  task automatic measure_latency(int shot);
    longint     w0;
    int         count;
    pin_pulse_t pulse;
    announce_shot(shot);
    stream.push(evr_stream::event_word(START_CODE), shot);
    stream.drain();
    wait_status(32'h03, 32'h02, "the open state");
    read_w0(w0);
    if (w0 > pins.edge_count || pins.edge_count - w0 > 4000) begin
      report_error($sformatf("W0 at cycle %0d with the count at %0d", w0, pins.edge_count));
      return;
    end
    event_latency = pins.time_of_edge(w0) - stream.tag_time[shot];
    $display("W0 begins %.3f ns after the clk_rx edge that samples the start event",
             event_latency);
    shot_pulses(w0, count, pulse);
    if (!single_pulse(count, pulse, w0))
      report_error($sformatf("first shot opened at cycle %0d gives %s", w0,
                             pulse_text(count, pulse)));
  endtask

  // The word is queued one clk_rx cycle before the edge that is to sample it
  task automatic place_event(realtime sample_time, int tag);
    realtime queue_time;
    queue_time = sample_time - rx_period;
    if ($realtime > queue_time - 0.002) begin
      report_error($sformatf("start event for %.3f ns cannot be placed at %.3f ns",
                             sample_time, $realtime));
      return;
    end
    while ($realtime < queue_time - 0.002)
      @(posedge clk_rx);
    stream.push(evr_stream::event_word(START_CODE), tag);
    repeat (2)
      @(posedge clk_rx);
    if (!stream.tag_time.exists(tag) || !same_time(stream.tag_time[tag], sample_time))
      report_error($sformatf("start event sampled at %.3f ns, placed for %.3f ns",
                             stream.tag_time.exists(tag) ? stream.tag_time[tag] : 0.0,
                             sample_time));
  endtask

  // DISARM against the start event
  // The start event is placed so that W0 begins at the k-th clk_evt edge after the
  // clk_ring edge that samples the DISARM request's last byte.
  int disarm_taken;
  int disarm_refused;
  int disarm_failed;

  task automatic disarm_race(int k, int shot);
    realtime     last_byte;
    realtime     last_edge_time;
    realtime     w0_time;
    longint      last_edge;
    longint      w0;
    longint      w0_seen;
    logic [31:0] response;
    logic [31:0] status;
    logic [31:0] access_errors;
    bit          refused;
    bit          responded;
    bit          bad;
    int          count;
    pin_pulse_t  pulse;
    string       outcome;

    evt_reset();
    announce_shot(shot);

    begin_access();
    last_byte      = $realtime + 8 * ring_period;
    last_edge      = pins.edge_count;
    last_edge_time = pins.time_of_edge(last_edge);
    w0             = last_edge + 1;
    while (last_edge_time + (w0 - last_edge) * evt_period < last_byte + 0.002)
      w0++;
    w0      = w0 + k - 1;
    w0_time = last_edge_time + (w0 - last_edge) * evt_period;

    fork
      ring.access(1, ADDR_CTRL, 32'h2, response, refused, responded);
      place_event(w0_time - event_latency, shot);
    join

    if (request_edges.size() < 8 || !same_time(request_edges[7], last_byte))
      report_error($sformatf("k = %0d: the DISARM's last byte is not sampled at %.3f ns", k,
                             last_byte));
    if (!responded) begin
      report_error($sformatf("k = %0d: DISARM not answered", k));
      disarm_failed++;
      return;
    end
    check_value("DISARM response data", response, 32'h2);

    read_reg(ADDR_STATUS, status);
    shot_pulses(w0, count, pulse);
    read_reg(ADDR_ACCESS_ERR, access_errors);
    w0_seen = -1;
    if (status[1:0] == STATE_OPEN || status[1:0] == STATE_CLOSED)
      read_w0(w0_seen);

    // A taken DISARM leaves idle and no pulse, a refused one the window at the placed W0
    if (!refused) begin
      disarm_taken++;
      outcome = "DISARM taken";
      bad     = status[1:0] != STATE_IDLE || count != 0 || access_errors != 0;
    end else begin
      disarm_refused++;
      outcome = "DISARM refused";
      bad     = (status[1:0] != STATE_OPEN && status[1:0] != STATE_CLOSED) ||
                !single_pulse(count, pulse, w0) || access_errors != 1;
    end
    outcome = {outcome, $sformatf(", STATUS 0x%08h, ACCESS_ERR %0d, %s", status, access_errors,
                                  pulse_text(count, pulse))};
    if (w0_seen >= 0)
      outcome = {outcome, $sformatf(", W0 %0d cycles from the placed one", w0_seen - w0)};
    $display("k = %0d: %s", k, outcome);
    if (bad) begin
      disarm_failed++;
      report_error($sformatf("k = %0d: %s", k, outcome));
    end else if (refused && w0_seen != w0) begin
      report_error($sformatf("k = %0d: W0 at cycle %0d, the start event was placed for %0d", k,
                             w0_seen, w0));
    end
  endtask

  // evt_rst_n across a ring read
  // evt_rst_n falls 'offset' after the clk_ring edge that samples the request's first
  // byte. Either outcome is right: the error bit with data 0, or the register's value.
  // A read that the register file refuses (an address that is not listed) has only the
  // first. Once the node takes accesses again, ACCESS_ERR reads 0: evt_rst_n clears
  // every refusal counted before it, also one refused in the cycle before the reset,
  // and the node's own refusals while clk_evt is in reset are not counted. The one
  // exception is a refused read whose last byte comes after evt_rst_n rose and which the
  // node passes on (answered later than the node's own refusal, 2 clk_ring cycles): the
  // register file refuses it after the reset, and it counts once.
  int      reset_reads;
  int      reset_reads_taken;
  int      reset_reads_refused;
  int      reset_reads_wrong;
  int      reset_reads_counted;
  int      reset_reads_after;
  realtime first_wrong;
  realtime last_wrong;

  task automatic reset_read(realtime offset, logic [15:0] address, logic [31:0] expected,
                            bit refused_only, string name);
    logic [31:0] value;
    logic [31:0] access_errors;
    logic [31:0] expected_errors;
    bit          refused;
    bit          responded;
    realtime     first_byte;
    int          wrong_before;
    wrong_before = reset_reads_wrong;
    begin_access();
    fork
      ring.access(0, address, '0, value, refused, responded);
      begin
        @(posedge clk_ring);
        first_byte = $realtime;
        #(offset);
        pulse_evt_reset();
      end
    join
    reset_reads++;
    if (request_edges.size() == 0 || !same_time(request_edges[0], first_byte))
      report_error($sformatf("%s read: first byte not sampled at %.3f ns", name, first_byte));
    if (!responded) begin
      reset_reads_wrong++;
      report_error($sformatf("%s read with evt_rst_n at %.1f ns not answered", name, offset));
    end else if (refused) begin
      reset_reads_refused++;
      if (value != 0) begin
        reset_reads_wrong++;
        report_error($sformatf("%s read with evt_rst_n at %.1f ns refused with data 0x%08h",
                               name, offset, value));
      end
    end else begin
      reset_reads_taken++;
      if (refused_only) begin
        reset_reads_wrong++;
        report_error($sformatf("%s read with evt_rst_n at %.1f ns answered 0x%08h without the error bit",
                               name, offset, value));
      end else if (value != expected) begin
        reset_reads_wrong++;
        report_error($sformatf("%s read with evt_rst_n at %.1f ns answered 0x%08h, expected 0x%08h",
                               name, offset, value, expected));
      end
    end
    expected_errors = 0;
    if (refused_only && request_edges.size() >= 8 && response_edges.size() > 0 &&
        request_edges[7] > evt_rise_time &&
        response_edges[0] - request_edges[7] > 4.5 * ring_period)
      expected_errors = 1;
    wait_alive();
    read_reg(ADDR_ACCESS_ERR, access_errors);
    if (expected_errors != 0)
      reset_reads_after++;
    if (access_errors != expected_errors) begin
      reset_reads_counted++;
      reset_reads_wrong++;
      report_error($sformatf("%s read with evt_rst_n at %.1f ns: ACCESS_ERR %0d after the reset, expected %0d",
                             name, offset, access_errors, expected_errors));
    end
    if (reset_reads_wrong != wrong_before) begin
      if (first_wrong < 0)
        first_wrong = offset;
      last_wrong = offset;
    end
  endtask

  // Not a listed register: the register file refuses every access to it
  localparam logic [15:0] ADDR_UNLISTED = 16'h000F;

  // The sweep runs to one clk_ring cycle past the last response byte of an undisturbed read
  localparam realtime RESET_STEP = 4.5;

  task automatic reset_read_sweep(logic [15:0] entry, logic [31:0] entry_value);
    logic [31:0] value;
    realtime     first_byte;
    realtime     sweep_end;
    realtime     offset;
    bit          refused;
    bit          responded;

    begin_access();
    first_byte = $realtime + ring_period;
    ring.access(0, ADDR_ID, '0, value, refused, responded);
    if (!responded || refused || value != ID_VALUE || response_edges.size() != 8) begin
      report_error("undisturbed ID read fails");
      return;
    end
    sweep_end = response_edges[7] - first_byte + ring_period;

    // Without a reset the refused read counts once
    begin_access();
    ring.access(0, ADDR_UNLISTED, '0, value, refused, responded);
    if (!responded || !refused || value != 0)
      report_error("undisturbed read of an unlisted address is not refused with data 0");
    read_reg(ADDR_ACCESS_ERR, value);
    check_value("ACCESS_ERR after one refused read", value, 1);

    offset = $urandom_range(0, 449) / 100.0;
    while (offset <= sweep_end) begin
      reset_read(offset, ADDR_ID, ID_VALUE, 0, "ID");
      reset_read(offset, entry, entry_value, 0, "ENTRY");
      reset_read(offset, ADDR_UNLISTED, '0, 1, "unlisted");
      offset += RESET_STEP;
    end
    $display("%0d reads with evt_rst_n from 0 to %.1f ns after the first byte: %0d taken, %0d refused, %0d wrong",
             reset_reads, sweep_end, reset_reads_taken, reset_reads_refused, reset_reads_wrong);
    $display("%0d unlisted reads refused by the register file after the reset; ACCESS_ERR wrong after %0d reads",
             reset_reads_after, reset_reads_counted);
    if (reset_reads_wrong != 0)
      $display("wrong answers with evt_rst_n from %.1f to %.1f ns", first_wrong, last_wrong);
    if (reset_reads_taken == 0 || reset_reads_refused == 0)
      report_error("the reads across evt_rst_n do not reach both outcomes");
  endtask

  // Main sequence

  localparam int FIRST_K = 2;
  localparam int LAST_K  = 14;
  localparam int PASSES  = 2;

  initial begin
    #1;
    #(4_000_000.0);
    report_error("watchdog: still running after 4 ms");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    realtime     period_ns;
    int          seed;
    int          shot;
    logic [15:0] entry;
    logic [31:0] entry_value;
    logic [31:0] value;

    error_count         = 0;
    disarm_taken        = 0;
    disarm_refused      = 0;
    disarm_failed       = 0;
    reset_reads         = 0;
    reset_reads_taken   = 0;
    reset_reads_refused = 0;
    reset_reads_wrong   = 0;
    reset_reads_counted = 0;
    reset_reads_after   = 0;
    evt_rise_time       = 0.0;
    first_wrong         = -1.0;
    last_wrong          = -1.0;
    ring_delay          = 0.0;
    period_ns           = 9.09;
    seed                = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    evt_period  = period_ns;
    rx_period   = period_ns;
    ring_period = 5 * period_ns;
    evt_phase   = 1.0 + $urandom_range(0, int'(period_ns * 100.0) - 1) / 100.0;
    $display("clk_evt starts at %.2f ns, clk_rx at 1 ns, clk_ring at 7 ns", evt_phase);

    power_on();
    wait_running();
    load_entries();
    entry       = entry_address(SLICES - 1, 1 + $urandom_range(510));
    entry_value = {8'hA5, 24'($urandom)};
    write_reg(entry, entry_value);
    read_reg(entry, value);
    check_value("ENTRY before the resets", value, entry_value);

    shot = 1;
    measure_latency(shot);
    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass > 0) begin
        ring_delay = $urandom_range(1, int'(period_ns * 100.0) - 1) / 100.0;
        $display("clk_ring moved %.2f ns later", ring_delay);
        ring.wait_cycles(2);
      end
      for (int k = FIRST_K; k <= LAST_K; k++) begin
        shot++;
        disarm_race(k, shot);
      end
    end
    $display("DISARM against the start event: %0d taken, %0d refused, %0d wrong", disarm_taken,
             disarm_refused, disarm_failed);
    if (disarm_taken == 0 || disarm_refused == 0)
      report_error("the DISARM trials do not reach both outcomes");

    evt_reset();
    reset_read_sweep(entry, entry_value);
    read_reg(entry, value);
    check_value("ENTRY after the resets", value, entry_value);

    ring.wait_cycles(20);
    ring.expect_quiet("at the end");
    $display("access_race seed %0d: %0d errors", seed, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
