// Event-to-window latency against the elastic buffer fill

`timescale 1ns / 1ps

module ebuf_depth_tb;

  import evr_model_pkg::*;

  // Clocks
  realtime evt_period;
  realtime rx_period;
  realtime ring_period;
  realtime evt_phase;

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

  // Clock generators wait a fixed time first, so that they read the periods set at time 0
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

  initial begin
    clk_ring = 1'b0;
    #7;
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2);
      clk_ring = 1'b0;
      #(ring_period / 2);
    end
  end

  // Resets and lock change in the middle of a cycle of their own clock
  logic evt_reset_request;
  logic rx_reset_request;
  logic ring_reset_request;
  logic lock_request;

  initial begin
    evt_reset_request  = 1'b1;
    rx_reset_request   = 1'b1;
    ring_reset_request = 1'b1;
    lock_request       = 1'b1;
    evt_rst_n          = 1'b0;
    rx_rst_n           = 1'b0;
    ring_rst_n         = 1'b0;
    evt_pll_locked     = 1'b1;
    ilk_permit         = 8'hFF;
    scan_clk           = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    test_domain        = 2'd0;
    scan_in            = '0;
  end

  always @(negedge clk_evt) begin
    evt_rst_n      <= !evt_reset_request;
    evt_pll_locked <= lock_request;
  end

  always @(negedge clk_rx)
    rx_rst_n <= !rx_reset_request;

  always @(negedge clk_ring)
    ring_rst_n <= !ring_reset_request;

  // Register accesses; every one used here must be taken
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    bit refused;
    bit responded;
    ring.access(write, address, data, read_data, refused, responded);
    if (!responded || refused)
      report_error($sformatf("%s 0x%04h was %s", write ? "write" : "read", address,
                             responded ? "refused" : "not answered"));
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    access(1, address, data, read_data);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    access(0, address, '0, data);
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

  // evt_rst_n low across 16 edges, then reads until the register file takes one again
  task automatic reset_evt_domain();
    logic [31:0] value;
    bit          refused;
    bit          responded;
    @(posedge clk_evt);
    evt_reset_request = 1'b1;
    @(negedge clk_evt);
    repeat (16)
      @(posedge clk_evt);
    evt_reset_request = 1'b0;
    @(negedge clk_evt);
    for (int i = 0; i < 8; i++) begin
      ring.access(0, ADDR_ID, '0, value, refused, responded);
      if (responded && !refused)
        return;
      ring.wait_cycles(4);
    end
    report_error("no access is taken after evt_rst_n");
  endtask

  // One shot opened with fill D; the latency runs from the clk_rx edge that samples the
  // start event to the clk_evt edge that begins W0
  task automatic measure(int depth, int shot, output realtime latency);
    rx_word_t    words[$];
    logic [31:0] value;
    logic [31:0] ts_low;
    logic [31:0] ts_high;
    longint      w0_edge;

    reset_evt_domain();
    wait_status(32'h0C, 32'h0C, "link up with the buffer running");
    write_reg(ADDR_EB_CFG, 32'(depth));
    read_reg(ADDR_EB_CFG, value);
    check_value("EB_CFG", value, depth);

    // A lock drop restarts the buffer, which then takes the new fill
    @(posedge clk_evt);
    lock_request = 1'b0;
    repeat (50)
      @(posedge clk_evt);
    lock_request = 1'b1;
    wait_status(32'h0C, 32'h0C, "the buffer running again");
    read_reg(ADDR_EB_STATUS, value);
    if (value[20:16] + 1 < depth || value[20:16] > depth + 1)
      report_error($sformatf("fill %0d seen with D = %0d", value[20:16], depth));

    write_reg(ADDR_CTRL, 32'h1);
    evr_stream::shot_message(words, 16'(shot), 8'h21);
    stream.send(words);
    wait_status(32'h23, 32'h21, "an announced armed shot");
    stream.push(evr_stream::event_word(8'h21), shot);
    stream.drain();
    wait_status(32'h3, 32'h2, "the open state");

    read_reg(ADDR_TS_START_LO, ts_low);
    read_reg(ADDR_TS_START_HI, ts_high);
    w0_edge = longint'({ts_high[15:0], ts_low}) + 2;
    latency = pins.time_of_edge(w0_edge) - stream.tag_time[shot];
    $display("D = %0d: shot %0d opened %.3f ns after its start event", depth, shot, latency);
  endtask

  // The latency is D cycles plus a fixed part at one clock phase, so every fill is
  // compared with the reset fill of 8
  localparam int DEPTHS[3] = '{8, 4, 11};

  initial begin
    #1;
    #(400_000.0);
    report_error("watchdog: still running after 400 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    realtime period_ns;
    realtime latency[3];
    realtime expected;
    int      seed;

    error_count = 0;
    period_ns   = 9.09;
    seed        = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    evt_period  = period_ns;
    rx_period   = period_ns;
    ring_period = 40.0;
    evt_phase   = 3.0 + (seed % 5) * 0.5;

    fork
      begin
        repeat (20)
          @(posedge clk_evt);
        evt_reset_request = 1'b0;
      end
      begin
        repeat (8)
          @(posedge clk_rx);
        rx_reset_request = 1'b0;
      end
      begin
        repeat (6)
          @(posedge clk_ring);
        ring_reset_request = 1'b0;
      end
    join
    ring.monitor = 1;
    pins.enable  = 1;
    repeat (10)
      @(posedge clk_ring);

    foreach (DEPTHS[i])
      measure(DEPTHS[i], 60 + i, latency[i]);

    foreach (DEPTHS[i]) begin
      expected = latency[0] + (DEPTHS[i] - DEPTHS[0]) * evt_period;
      if (latency[i] - expected > 0.001 || expected - latency[i] > 0.001)
        report_error($sformatf("latency %.3f ns with D = %0d, expected %.3f ns", latency[i],
                               DEPTHS[i], expected));
    end

    ring.wait_cycles(20);
    ring.expect_quiet("at the end");
    $display("ebuf_depth seed %0d: %0d errors", seed, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
