// BALATON-EVR top-level testbench

`timescale 1ns / 1ps

module balaton_evr_tb;

  import evr_model_pkg::*;
  import evr_scoreboard_pkg::*;

  localparam int SCAN_CHAINS = 16;

  // Clocks
  realtime evt_period;
  realtime rx_period;
  realtime ring_period;
  realtime scan_period;
  realtime evt_phase;
  int      evt_slip_cycles;
  realtime evt_phase_step;

  logic clk_rx;
  logic clk_evt;
  logic clk_ring;
  logic scan_clk;

  // Ports
  logic                    rx_rst_n;
  logic [15:0]             rx_data;
  logic [1:0]              rx_k;
  logic                    evt_rst_n;
  logic                    evt_pll_locked;
  logic                    ring_rst_n;
  logic [7:0]              ring_in_data;
  logic                    ring_in_valid;
  logic [7:0]              ring_out_data;
  logic                    ring_out_valid;
  logic [7:0]              ilk_permit;
  logic [CHANNELS-1:0]     trig_pulse;
  logic [6*CHANNELS-1:0]   trig_code;
  logic                    scan_en;
  logic                    test_mode;
  logic [1:0]              test_domain;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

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

  // The ring master follows scan_clk while the ring node captures on it
  logic ring_master_on_scan;
  logic ring_master_clock;

  assign ring_master_clock = ring_master_on_scan ? scan_clk : clk_ring;

  evr_ring_master ring (
    .clk_ring       (ring_master_clock),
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

  string             test_name;
  int                seed;
  evr_register_model regs;
  evr_scoreboard     board;
  longint            w0_edge;
  realtime           window_latency;
  logic [31:0]       scratch;

  // Clock generators; clk_evt can slip whole cycles as a PLL phase step would, or move to
  // another phase as a relock can. Each waits a fixed time first, so that it reads the
  // periods that the main process sets at time 0 even from a start in which every
  // variable is filled at random.
  initial begin
    clk_evt = 1'b0;
    #1;
    #(evt_phase - 1.0);
    forever begin
      if (evt_slip_cycles != 0 || evt_phase_step != 0.0) begin
        #(evt_slip_cycles * evt_period + evt_phase_step);
        evt_slip_cycles = 0;
        evt_phase_step  = 0.0;
      end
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

  // scan_clk stops low, after a whole period, while scan_clock_run is clear
  bit scan_clock_run;

  initial begin
    scan_clk = 1'b0;
    #13;
    forever begin
      if (scan_clock_run) begin
        scan_clk = 1'b1;
        #(scan_period / 2);
        scan_clk = 1'b0;
      end
      #(scan_period / 2);
    end
  end

  // Resets, permits, lock and the test pins change only here, in the middle of a cycle
  // of their own clock (clk_evt for the test pins). Tests set the requests right after a
  // rising edge.
  logic       evt_reset_request;
  logic       rx_reset_request;
  logic       ring_reset_request;
  logic       lock_request;
  logic [7:0] permit_request;
  logic       test_mode_request;
  logic       scan_en_request;
  logic [1:0] test_domain_request;
  logic       ring_master_scan_request;

  initial begin
    evt_reset_request  = 1'b1;
    rx_reset_request   = 1'b1;
    ring_reset_request = 1'b1;
    lock_request       = 1'b1;
    permit_request     = 8'hFF;
    evt_rst_n          = 1'b0;
    rx_rst_n           = 1'b0;
    ring_rst_n         = 1'b0;
    evt_pll_locked     = 1'b1;
    ilk_permit         = 8'hFF;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    test_domain        = 2'd0;
    scan_in            = '0;
    scan_en_request          = 1'b0;
    test_mode_request        = 1'b0;
    test_domain_request      = 2'd0;
    ring_master_scan_request = 1'b0;
    ring_master_on_scan      = 1'b0;
  end

  always @(negedge clk_evt) begin
    evt_rst_n           <= !evt_reset_request;
    evt_pll_locked      <= lock_request;
    ilk_permit          <= permit_request;
    test_mode           <= test_mode_request;
    scan_en             <= scan_en_request;
    test_domain         <= test_domain_request;
    ring_master_on_scan <= ring_master_scan_request;
  end

  always @(negedge clk_rx)
    rx_rst_n <= !rx_reset_request;

  always @(negedge clk_ring)
    ring_rst_n <= !ring_reset_request;

  // While no clock reaches the ring node its outputs must hold
  bit ring_frozen;

  always @(ring_out_valid or ring_out_data)
    if (ring_frozen)
      report_error($sformatf("ring_out changes to %b %02h while the ring node has no clock",
                             ring_out_valid, ring_out_data));

  // Tests and the tasks they share; class methods keep the simulator from
  // inlining every task at every call
  class evr_tests;

    // Resets

    // Each reset is low across exactly the given number of rising edges of its clock
    task pulse_evt_reset(int cycles);
      @(posedge clk_evt);
      evt_reset_request = 1'b1;
      @(negedge clk_evt);
      repeat (cycles)
        @(posedge clk_evt);
      evt_reset_request = 1'b0;
      @(negedge clk_evt);
      regs.reset();
    endtask

    task pulse_rx_reset(int cycles);
      @(posedge clk_rx);
      rx_reset_request = 1'b1;
      @(negedge clk_rx);
      repeat (cycles)
        @(posedge clk_rx);
      rx_reset_request = 1'b0;
      @(negedge clk_rx);
    endtask

    task pulse_ring_reset(int cycles);
      @(posedge clk_ring);
      ring_reset_request = 1'b1;
      @(negedge clk_ring);
      repeat (cycles)
        @(posedge clk_ring);
      ring_reset_request = 1'b0;
      @(negedge clk_ring);
    endtask

    // All three resets start low at time 0
    task power_on(int evt_cycles = 20, int rx_cycles = 8, int ring_cycles = 6);
      fork
        begin
          repeat (evt_cycles)
            @(posedge clk_evt);
          evt_reset_request = 1'b0;
          @(negedge clk_evt);
        end
        begin
          repeat (rx_cycles)
            @(posedge clk_rx);
          rx_reset_request = 1'b0;
          @(negedge clk_rx);
        end
        begin
          repeat (ring_cycles)
            @(posedge clk_ring);
          ring_reset_request = 1'b0;
          @(negedge clk_ring);
        end
      join
      regs.reset();
      pins.enable  = 1;
      ring.monitor = 1;

      // The ring node takes frames once its acknowledge has settled after ring_rst_n
      repeat (10)
        @(posedge clk_ring);
    endtask

    // Register accesses, judged by the register model

    task reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit refused);
      bit          expect_refused = regs.refuses(write, address, data);
      string       kind = write ? "write" : "read";
      bit          responded;
      bit          known;
      logic [31:0] expected;
      ring.access(write, address, data, read_data, refused, responded);
      if (!responded) begin
        report_error($sformatf("no response to %s 0x%04h", kind, address));
        return;
      end
      if (refused != expect_refused) begin
        string outcome;
        outcome = refused ? "refused" : "taken";
        report_error($sformatf("%s 0x%04h in state %0d was %s", kind, address, regs.state, outcome));
      end else if (refused) begin
        if (read_data != '0 && !(write && read_data == data))
          report_error($sformatf("refused access to 0x%04h returns data 0x%08h", address, read_data));
      end else if (write) begin
        if (read_data != data)
          report_error($sformatf("write 0x%04h response data 0x%08h, expected 0x%08h", address,
                                 read_data, data));
      end else begin
        expected = regs.read_value(address, known);
        if (known && read_data != expected)
          report_error($sformatf("read 0x%04h gives 0x%08h, expected 0x%08h", address, read_data,
                                 expected));
      end
      if (expect_refused)
        regs.refused++;
      if (write && !expect_refused && !refused)
        regs.apply_write(address, data);
    endtask

    task write_reg(logic [15:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit          refused;
      reg_access(1, address, data, read_data, refused);
    endtask

    task read_reg(input logic [15:0] address, output logic [31:0] data);
      bit refused;
      reg_access(0, address, '0, data, refused);
    endtask

    task read_status(output logic [31:0] status);
      read_reg(ADDR_STATUS, status);
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] value, int tries, string what);
      logic [31:0] status;
      for (int i = 0; i < tries; i++) begin
        read_status(status);
        if ((status & mask) == value)
          return;
      end
      report_error($sformatf("STATUS 0x%08h never showed %s", status, what));
    endtask

    task wait_running();
      wait_status(32'h0C, 32'h0C, 40, "link up with the buffer running");
    endtask

    task wait_orderer_empty();
      wait_status(32'h40, 32'h40, 40, "the orderer empty");
    endtask

    // Reads until an access is taken again after a reset; the model is not consulted
    task raw_read(input logic [15:0] address, output logic [31:0] data, output bit ok);
      bit refused;
      bit responded;
      ok = 0;
      for (int i = 0; i < 8 && !ok; i++) begin
        ring.access(0, address, '0, data, refused, responded);
        ok = responded && !refused;
        if (!ok)
          ring.wait_cycles(4);
      end
      if (!ok)
        report_error($sformatf("read 0x%04h is not taken after a reset", address));
    endtask

    // Shot set-up

    task load_channels(evr_shot_model model);
      for (int c = 0; c < CHANNELS; c++)
        if (pack_channel(model.channel[c]) != regs.chan[c])
          write_reg(chan_address(c), pack_channel(model.channel[c]));
    endtask

    task write_entry(int slice, int index, logic [31:0] word);
      if (!regs.entry_known[slice][index] || regs.entry[slice][index] != word)
        write_reg(entry_address(slice, index), word);
    endtask

    // Entries as listed, then a mask-0 entry unless the list fills the SRAM
    task load_entries(evr_shot_model model);
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < model.entry_count[s]; i++)
          write_entry(s, i, pack_entry(model.entry[s][i]));
        if (model.entry_count[s] < ENTRIES)
          write_entry(s, model.entry_count[s], '0);
      end
    endtask

    task send_shot_message(int shot, byte unsigned code);
      rx_word_t words[$];
      evr_stream::shot_message(words, 16'(shot), code);
      stream.send(words);
    endtask

    // ARM, announce and open; w0_edge is the pin monitor cycle of W0
    task open_shot(int shot, byte unsigned code, bit arm = 1, bit announce = 1);
      logic [31:0] value;
      logic [31:0] ts_low;
      logic [31:0] ts_high;
      if (arm)
        write_reg(ADDR_CTRL, 32'h1);
      if (announce) begin
        send_shot_message(shot, code);
        wait_status(32'h23, 32'h21, 10, "an announced armed shot");
      end
      read_reg(ADDR_SHOT, value);
      check_value("SHOT", value, {8'h00, code, 16'(shot)});
      stream.push(evr_stream::event_word(code), shot + 1000);
      stream.drain();
      wait_status(32'h3, 32'h2, 10, "the open state");
      regs.state = STATE_OPEN;
      read_reg(ADDR_TS_START_LO, ts_low);
      read_reg(ADDR_TS_START_HI, ts_high);
      w0_edge = longint'({ts_high[15:0], ts_low}) + 2;
      window_latency = pins.time_of_edge(w0_edge) - stream.tag_time[shot + 1000];
      $display("shot %0d opened at cycle %0d, %.3f ns after its start event", shot, w0_edge,
               window_latency);
    endtask

    // Returns in the middle of window cycle 'count', where the edge count is settled
    task wait_count(longint count);
      while (pins.edge_count < w0_edge + count) begin
        if (w0_edge + count - pins.edge_count > 8)
          #((w0_edge + count - pins.edge_count - 4) * evt_period);
        else
          @(negedge clk_evt);
      end
    endtask

    // The permit pins change in the middle of window cycle 'count'
    task set_permit(evr_shot_model model, int count, logic [7:0] value);
      wait_count(count - 1);
      if (pins.edge_count != w0_edge + count - 1)
        report_error($sformatf("permit change at %0d is late", count));
      @(posedge clk_evt);
      permit_request = value;
      @(negedge clk_evt);
      model.permit.add(count, value);
    endtask

    task close_shot();
      logic [31:0] status;
      wait_count(WINDOW + DRAIN);
      for (int i = 0; i < 20; i++) begin
        read_status(status);
        if (status[1:0] == STATE_CLOSED)
          break;
      end
      check_value("state after the drain", status[1:0], STATE_CLOSED);
      regs.state = STATE_CLOSED;
    endtask

    // high_only reads bits 63 to 32 alone, which name and place every record
    task read_log(input int count, output logic [63:0] logged[$], input bit high_only = 0);
      logic [31:0] low;
      logic [31:0] high;
      logged.delete();
      for (int i = 0; i < count; i++) begin
        low = '0;
        if (!high_only)
          read_reg(log_address(i, 0), low);
        read_reg(log_address(i, 1), high);
        logged.push_back({high, low});
      end
    endtask

    // Pins and log of a closed shot
    task check_closed_shot(input evr_shot_model model, output logic [63:0] logged[$],
                           input bit high_only = 0);
      logic [31:0] log_count;
      logic [31:0] log_drop;
      logic [31:0] order_err;
      read_reg(ADDR_LOG_COUNT, log_count);
      read_reg(ADDR_LOG_DROP, log_drop);
      read_reg(ADDR_ORDER_ERR, order_err);
      board.compare_pulses(model, pins.pulses, w0_edge, pins.epoch);
      board.compare_counts(model, log_count, log_drop, order_err);
      read_log(log_count, logged, high_only);
      board.compare_log(model, logged, log_count, log_drop, high_only ? 64'hFFFF_FFFF_0000_0000 : '1);
    endtask

    // Tests

    // Workload: every slice fires in every cycle of a steady stretch, one channel per entry

    localparam int WORKLOAD_FIRST  = 2000;
    localparam int WORKLOAD_LENGTH = 96;

    task test_workload();
      evr_shot_model model = new();
      logic [31:0]   log_count;
      logic [31:0]   log_busy;
      logic [31:0]   log_drop;
      logic [31:0]   order_err;
      longint        first_pin;
      realtime       steady_start;
      realtime       steady_end;
      int            fired;

      wait_running();
      for (int c = 0; c < CHANNELS; c++)
        model.channel[c] = make_channel(1 + c % 3, 0, 0, c % 8);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < WORKLOAD_LENGTH; i++)
          model.add(s, make_entry(WORKLOAD_FIRST + i, (7 * i + 5 * s) % 64,
                                                8'(1 << ((i + s) % 8))));
      model.shot_number = 1;
      model.predict();
      load_channels(model);
      load_entries(model);

      open_shot(1, 8'h21);
      first_pin = w0_edge + WORKLOAD_FIRST + PIN_LATENCY;
      wait_count(WORKLOAD_FIRST + PIN_LATENCY);
      steady_start = $realtime;
      wait_count(WORKLOAD_FIRST + PIN_LATENCY + WORKLOAD_LENGTH);
      steady_end = $realtime;
      wait_orderer_empty();
      read_reg(ADDR_LOG_COUNT, log_count);
      read_reg(ADDR_LOG_BUSY, log_busy);
      read_reg(ADDR_LOG_DROP, log_drop);
      read_reg(ADDR_ORDER_ERR, order_err);

      board.clear_latency();
      board.compare_pulses(model, pins.pulses, w0_edge, pins.epoch);
      board.compare_counts(model, log_count, log_drop, order_err);
      for (int c = 0; c < CHANNELS; c++)
        if (board.channel_latency_max[c] < 0)
          report_error($sformatf("channel %0d never fired", c));

      fired = pins.count_pulses(0, CHANNELS - 1, first_pin, first_pin + WORKLOAD_LENGTH);
      if (log_busy == 0)
        report_error("LOG_BUSY is 0");
      $display("FIGURE steady_start_ns %.1f", steady_start);
      $display("FIGURE steady_end_ns %.1f", steady_end);
      $display("FIGURE fire_rate_per_slice %.3f", real'(fired) / (WORKLOAD_LENGTH * SLICES));
      $display("FIGURE log_rate %.3f", log_busy == 0 ? 0.0 : real'(log_count) / real'(log_busy));
      $display("FIGURE trigger_latency_cycles %0d", board.latency_max);
      $display("FIGURE trigger_latency_spread_cycles %0d", board.latency_max - board.latency_min);
    endtask

    // Frames seen on ring_out after a ring reset may be responses cut short, nothing else
    task accept_cut_responses(string where);
      while (ring.received.size() != 0) begin
        ring_frame_t frame;
        frame = ring.received.pop_front();
        if (frame.bytes[0] != 8'h00 || !frame.bytes[1][7])
          report_error($sformatf("ring frame%s %s", frame_text(frame), where));
      end
    endtask

    // A ring reset 'delay' cycles after the last byte of a write (0 is half a cycle after
    // it); the write must have happened in full or not at all
    task ring_reset_during_write(logic [15:0] address, logic [31:0] data, int delay,
                                           int length);
      byte unsigned bytes[8];
      logic [31:0]  old_value;
      logic [31:0]  value;
      bit           known;
      bit           ok;
      int           sent = ring.frames_sent;
      old_value = regs.read_value(address, known);
      ring.expect_quiet("before a ring reset");
      ring.request_bytes(1, address, data, bytes);
      fork
        ring.send_frame(bytes);
        begin
          wait (ring.frames_sent != sent);
          repeat (delay)
            @(posedge clk_ring);
          pulse_ring_reset(length);
        end
      join
      ring.wait_cycles(30);
      accept_cut_responses("after a ring reset during a write");
      raw_read(address, value, ok);
      if (ok && value != old_value && value != data)
        report_error($sformatf("0x%04h reads 0x%08h after a ring reset %0d cycles into its write of 0x%08h (was 0x%08h)",
                               address, value, delay, data, old_value));
      if (ok)
        regs.apply_write(address, value);
    endtask

    // An evt reset 'delay' clk_evt cycles after the last byte of an ENTRY write
    task evt_reset_during_write(int slice, int index, logic [31:0] data, int delay);
      byte unsigned  bytes[8];
      logic [15:0]   address = entry_address(slice, index);
      logic [31:0]   old_value;
      logic [31:0]   value;
      ring_frame_t   frame;
      bit            got;
      bit            ok;
      int            sent;

      // Netlist runs start the SRAMs random, so the old word is written first
      old_value = ~data;
      write_reg(address, old_value);
      sent = ring.frames_sent;
      ring.expect_quiet("before an evt reset");
      ring.request_bytes(1, address, data, bytes);
      fork
        begin
          ring.send_frame(bytes);
          ring.wait_frame(120, got, frame);
        end
        begin
          wait (ring.frames_sent != sent);
          repeat (delay)
            @(posedge clk_evt);
          pulse_evt_reset(16);
        end
      join
      raw_read(address, value, ok);
      if (!got) begin
        report_error($sformatf("no response to a write with evt_rst_n %0d cycles after it", delay));
      end else if (frame.length != 8 || frame.bytes[1][5:0] != 6'h01 || !frame.bytes[1][7]) begin
        report_error($sformatf("bad response%s to a write hit by evt_rst_n", frame_text(frame)));
      end else if (!frame.bytes[1][6]) begin
        if (ok && value != data)
          report_error($sformatf("ENTRY %0d,%0d reads 0x%08h after an accepted write of 0x%08h",
                                 slice, index, value, data));
      end else if (ok && value != data && value != old_value) begin
        report_error($sformatf("ENTRY %0d,%0d reads 0x%08h after a refused write (old 0x%08h, new 0x%08h)",
                               slice, index, value, old_value, data));
      end
      if (ok)
        regs.apply_write(address, value);
    endtask

    task check_defaults_after_evt_reset();
      logic [31:0] value;
      bit          ok;
      raw_read(ADDR_STATUS, value, ok);
      check_value("state after evt_rst_n", value[1:0], STATE_IDLE);
      read_reg(ADDR_EB_CFG, value);
      read_reg(ADDR_LOG_COUNT, value);
      check_value("LOG_COUNT after evt_rst_n", value, 0);
      for (int c = 0; c < CHANNELS; c += 13)
        read_reg(chan_address(c), value);
    endtask

    task read_restarts(output int restarts, output int fill);
      logic [31:0] value;
      read_reg(ADDR_EB_STATUS, value);
      restarts = value[15:0];
      fill     = value[20:16];
    endtask

    task check_fill(string where);
      int restarts;
      int fill;
      read_restarts(restarts, fill);
      if (fill < regs.eb_fill - 1 || fill > regs.eb_fill + 1)
        report_error($sformatf("buffer fill %0d %s, D is %0d", fill, where, regs.eb_fill));
    endtask

    task check_restart(int previous, string where);
      int restarts;
      int fill;
      read_restarts(restarts, fill);
      check_value({"buffer restarts ", where}, restarts, previous + 1);
      if (fill < regs.eb_fill - 1 || fill > regs.eb_fill + 1)
        report_error($sformatf("buffer fill %0d %s, D is %0d", fill, where, regs.eb_fill));
    endtask

    // Resets alone in mid-traffic, each followed by an access in its first free cycle
    task test_resets();
      evr_shot_model model = new();
      logic [31:0]   value;
      logic [31:0]   read_data;
      byte unsigned  bytes[8];
      rx_word_t      words[$];
      bit            refused;
      bit            responded;
      bit            ok;
      int            restarts;
      int            fill;
      int            old_epoch;
      int            sent;

      wait_running();
      for (int c = 0; c < 16; c++)
        model.channel[c] = make_channel(2 + c % 4, c % 5, (9 * c) % 64, c % 8);
      model.channel[15] = make_channel(200, 2, 0, 1);
      for (int i = 0; i < 30; i++)
        model.add(0, make_entry(2500 + 60 * i, (11 * i) % 64, 8'(1 << (i % 8))));
      for (int i = 0; i < 5; i++)
        model.add(0, make_entry(5400 + 50 * i, 3, 8'hFF));
      for (int i = 0; i < 20; i++)
        model.add(1, make_entry(2530 + 60 * i, 63 - i, 8'(3 << (i % 6))));
      model.add(1, make_entry(5000, 0, 8'h80));
      model.add(1, make_entry(5500, 0, 8'h7F));
      model.shot_number = 3;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(3, 8'h21);

      // Ring reset in the middle of a request. The next request starts in the cycle in
      // which the reset ends, so its first byte meets the first free edge.
      wait_count(3000);
      ring.request_bytes(0, ADDR_ID, '0, bytes);
      fork
        ring.send_frame(bytes);
        begin
          ring.wait_cycles(4);
          @(posedge clk_ring);
          ring_reset_request = 1'b1;
        end
      join
      ring.wait_cycles(3);
      ring.expect_quiet("during ring_rst_n");
      @(posedge clk_ring);
      ring_reset_request = 1'b0;
      ring.access(0, ADDR_ID, '0, read_data, refused, responded);
      if (responded && (refused || read_data != ID_VALUE))
        report_error($sformatf("first access after ring_rst_n answered 0x%08h, refused %0d",
                               read_data, refused));
      raw_read(ADDR_ID, value, ok);
      check_value("ID after ring_rst_n", value, ID_VALUE);

      // clk_rx reset in the middle of a message, then a comma in the first free cycle
      wait_count(3500);
      read_restarts(restarts, fill);
      evr_stream::shot_message(words, 16'h0077, 8'h33);
      words.push_back(evr_stream::event_word(8'h33));
      stream.push_all(words);
      repeat (2)
        @(posedge clk_rx);
      rx_reset_request = 1'b1;
      repeat (10)
        @(posedge clk_rx);
      rx_reset_request = 1'b0;
      stream.pending.delete();
      stream.pending_tag.delete();
      stream.push(evr_stream::comma());
      wait_running();
      check_restart(restarts, "after rx_rst_n");

      // clk_evt reset while a long pulse is on its pin; a write reaches clk_evt as it ends
      wait_count(5050);
      if (trig_pulse[15] !== 1'b1)
        report_error("channel 15 is not in its long pulse when evt_rst_n falls");
      old_epoch = pins.epoch;
      @(posedge clk_evt);
      evt_reset_request = 1'b1;
      @(negedge clk_evt);
      #1;
      if (trig_pulse !== '0 || trig_code !== '0)
        report_error("trigger pins do not go low when evt_rst_n falls");
      repeat (8)
        @(posedge clk_evt);
      regs.reset();
      sent = ring.frames_sent;
      ring.request_bytes(1, chan_address(3), 32'h0015_2A05, bytes);
      fork
        ring.send_frame(bytes);
        begin
          wait (ring.frames_sent != sent);
          @(posedge clk_evt);
          evt_reset_request = 1'b0;
        end
      join
      begin
        ring_frame_t frame;
        bit          got;
        ring.wait_frame(80, got, frame);
        if (!got)
          report_error("no response to the write as evt_rst_n ends");
      end
      raw_read(chan_address(3), value, ok);
      if (value != 0 && value != 32'h0015_2A05)
        report_error($sformatf("CHAN 3 reads 0x%08h after a write as evt_rst_n ends", value));
      regs.chan[3] = value;
      check_defaults_after_evt_reset();
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 4; i++)
          read_reg(entry_address(s, i), value);
      board.compare_pulses(model, pins.pulses, w0_edge, old_epoch, 0, 5000);
      wait_running();
      repeat (1000)
        @(posedge clk_evt);
      check_value("pulses after evt_rst_n", pins.count_pulses(0, CHANNELS - 1, 0, 1 << 30), 0);

      // Ring reset while a write is with clk_evt
      for (int delay = 1; delay <= 5; delay++)
        ring_reset_during_write(chan_address(20 + delay), 32'h0000_0100 * delay + 32'h11, delay, 4);
      for (int c = 0; c < CHANNELS; c++)
        read_reg(chan_address(c), value);
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 8; i++)
          read_reg(entry_address(s, i), value);
    endtask

    // Random ring and stream traffic for the reset runs
    task random_traffic(int accesses);
      rx_word_t words[$];
      for (int i = 0; i < accesses; i++) begin
        int pick;
        pick = $urandom_range(0, 3);
        words.delete();
        case ($urandom_range(0, 3))
          0: evr_stream::shot_message(words, 16'($urandom), 8'($urandom_range(1, 255)), $urandom_range(0, 1));
          1: evr_stream::timestamp_message(words, 48'($urandom), 1);
          2: words.push_back(evr_stream::event_word(8'($urandom_range(1, 255))));
          default: words.push_back(evr_stream::start_word(8'($urandom)));
        endcase
        stream.push_all(words);
        if (pick == 0)
          write_reg(chan_address($urandom_range(0, CHANNELS - 1)), $urandom & 32'h003F_FFFF);
        else if (pick == 1 && regs.state != STATE_ARMED && regs.state != STATE_OPEN)
          write_reg(entry_address($urandom_range(0, SLICES - 1), $urandom_range(1, 15)), $urandom);
        else
          read_reg(16'($urandom_range(0, 14)), scratch);
      end
    endtask

    // An access whose fate a reset decides: a response, a cut response or none
    task access_into_reset(logic [15:0] address);
      byte unsigned bytes[8];
      ring.expect_quiet("before an access cut by a reset");
      ring.request_bytes(0, address, '0, bytes);
      ring.send_frame(bytes);
    endtask

    task test_reset_min();
      evr_shot_model model = new();
      logic [31:0]   value;
      bit            ok;
      int            restarts;
      int            fill;

      // All three resets at their minimum from the start
      wait_running();
      read_reg(ADDR_ID, value);
      read_reg(ADDR_EB_CFG, value);
      for (int c = 0; c < CHANNELS; c += 7)
        read_reg(chan_address(c), value);
      random_traffic(12);

      // Ring reset alone, during an access
      fork
        access_into_reset(ADDR_SHOT);
        begin
          ring.wait_cycles($urandom_range(0, 20));
          pulse_ring_reset(4);
        end
      join
      ring.wait_cycles(30);
      accept_cut_responses("after ring_rst_n");
      raw_read(ADDR_ID, value, ok);
      check_value("ID after ring_rst_n", value, ID_VALUE);
      for (int c = 0; c < CHANNELS; c += 5)
        read_reg(chan_address(c), value);

      // clk_rx reset alone, during stream traffic
      read_restarts(restarts, fill);
      fork
        random_traffic(2);
        begin
          repeat ($urandom_range(1, 200))
            @(posedge clk_rx);
          pulse_rx_reset(4);
        end
      join
      wait_running();
      check_restart(restarts, "after the minimum rx_rst_n");

      // clk_evt reset alone, during an access
      fork
        access_into_reset(ADDR_EB_STATUS);
        begin
          repeat ($urandom_range(0, 80))
            @(posedge clk_evt);
          pulse_evt_reset(16);
        end
      join
      ring.wait_cycles(30);
      accept_cut_responses("after evt_rst_n");
      check_defaults_after_evt_reset();
      wait_running();

      // All three together, in a random order
      random_traffic(4);
      fork
        begin
          #($urandom_range(0, 60) * 1.0);
          pulse_ring_reset(4);
        end
        begin
          #($urandom_range(0, 60) * 1.0);
          pulse_rx_reset(4);
        end
        begin
          #($urandom_range(0, 60) * 1.0);
          pulse_evt_reset(16);
        end
      join
      ring.wait_cycles(30);
      accept_cut_responses("after all resets");
      check_defaults_after_evt_reset();
      wait_running();

      // Ring reset in each cycle of the handshake
      for (int delay = 0; delay <= 12; delay++)
        ring_reset_during_write(chan_address((delay * 7) % CHANNELS), $urandom & 32'h003F_FFFF, delay, 4);
      for (int c = 0; c < CHANNELS; c++)
        read_reg(chan_address(c), value);

      // clk_evt reset in each cycle of the handshake; ENTRY words outlive the reset
      for (int delay = 0; delay <= 40; delay++)
        evt_reset_during_write(delay % SLICES, 20 + delay, $urandom, delay);
      for (int delay = 0; delay <= 40; delay++)
        read_reg(entry_address(delay % SLICES, 20 + delay), value);
      wait_running();

      // clk_rx reset at each position of the buffer's write pointer
      for (int delay = 0; delay < 32; delay++) begin
        read_restarts(restarts, fill);
        repeat (delay + 1)
          @(posedge clk_rx);
        pulse_rx_reset(4);
        wait_running();
        check_restart(restarts, $sformatf("after rx_rst_n %0d cycles in", delay));
      end

      // clk_evt reset at each phase of the read side
      for (int delay = 0; delay < 8; delay++) begin
        repeat (delay + 1)
          @(posedge clk_evt);
        pulse_evt_reset(16);
        raw_read(ADDR_ID, value, ok);
        wait_running();
        check_fill($sformatf("after evt_rst_n %0d cycles in", delay));
      end

      // The stream and the pins still work
      model.channel[0] = make_channel(3, 1, 5, 2);
      model.add(0, make_entry(600, 40, 8'h01));
      for (int s = 1; s < SLICES; s++)
        model.entry_count[s] = 0;
      model.shot_number = 9;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(9, 8'h42);
      wait_count(700);
      board.compare_pulses(model, pins.pulses, w0_edge, pins.epoch);
      check_value("pulses of the last shot", board.compared_pulses, 1);
    endtask

    task read_link(output int errors, output int losses);
      logic [31:0] value;
      read_reg(ADDR_LINK_STATUS, value);
      errors = value[15:0];
      losses = value[31:16];
    endtask

    task check_link(int errors, int losses, string where);
      int seen_errors;
      int seen_losses;
      read_link(seen_errors, seen_losses);
      check_value({"message errors ", where}, seen_errors, errors);
      check_value({"comma losses ", where}, seen_losses, losses);
    endtask

    task link_state(bit up, string where);
      logic [31:0] status;
      read_status(status);
      if (status[2] != up)
        report_error($sformatf("link is %s %s", status[2] ? "up" : "down", where));
    endtask

    // Stream decoding, message errors, link rules and TS_START
    task test_stream();
      rx_word_t      words[$];
      logic [15:0]   payload[$];
      logic [31:0]   value;
      logic [31:0]   ts_low;
      logic [31:0]   ts_high;
      logic [47:0]   ts;
      int            errors = 0;
      int            losses = 0;
      int            restarts;
      int            fill;
      int            gap;

      wait_running();
      check_link(errors, losses, "after power-on");

      // Wrong CRC, unknown type and aborts
      words.delete();
      evr_stream::shot_message(words, 16'h0005, 8'h44, 1);
      evr_stream::timestamp_message(words, 48'h0000_1234_5678, 1);
      stream.send(words);
      errors += 2;
      words.delete();
      words.push_back(evr_stream::start_word(8'h07));
      repeat (4)
        words.push_back(evr_stream::idle());
      stream.send(words);
      errors++;
      words.delete();
      words.push_back(evr_stream::start_word(TYPE_SHOT));
      words.push_back('{k: 2'b00, data: 16'h0005});
      words.push_back(evr_stream::other_k());
      words.push_back(evr_stream::start_word(TYPE_TIMESTAMP));
      words.push_back('{k: 2'b00, data: 16'h0001});
      words.push_back('{k: 2'b10, data: 16'hFC00});
      stream.send(words);
      errors += 2;
      stream.idle_words(20);

      // An other K word outside a message is not an error
      words.delete();
      words.push_back(evr_stream::other_k());
      words.push_back(evr_stream::idle());
      stream.send(words);
      stream.idle_words(20);
      check_link(errors, losses, "after bad messages");

      // A valid shot-window message outside armed changes nothing
      send_shot_message(16'h0005, 8'h44);
      stream.idle_words(20);
      read_status(value);
      check_value("announced outside armed", value[5], 0);
      check_link(errors, losses, "after a message in idle");

      // Announce with commas inside the message
      write_reg(ADDR_CTRL, 32'h1);
      payload.delete();
      payload.push_back(16'h1234);
      payload.push_back(16'h005A);
      words.delete();
      evr_stream::message(words, TYPE_SHOT, payload);
      words.insert(1, evr_stream::comma());
      words.insert(3, evr_stream::comma());
      words.insert(5, evr_stream::comma());
      stream.send(words);
      stream.idle_words(20);
      wait_status(32'h23, 32'h21, 4, "an announced armed shot");
      read_reg(ADDR_SHOT, value);
      check_value("SHOT", value, 32'h005A_1234);

      // Events that must not open the window
      words.delete();
      words.push_back(evr_stream::event_word(8'h5B));
      words.push_back(evr_stream::event_word(8'hA5, 8'h5A));
      words.push_back(evr_stream::idle(8'h5A));
      stream.send(words);
      stream.idle_words(20);
      wait_status(32'h3, 32'h1, 1, "the armed state after other events");

      // TS_START is ts plus the words from the CRC word to the start event
      ts = {16'h8421, 32'h89AB_CDEF} + 48'(seed);
      gap = 5 + $urandom_range(0, 35);
      words.delete();
      evr_stream::timestamp_message(words, ts);
      foreach (words[i])
        stream.push(words[i], i == words.size() - 1 ? 1 : 0);
      for (int i = 1; i < gap; i++)
        stream.push(i % 9 == 4 ? evr_stream::comma() : evr_stream::event_word(8'(i % 3), 8'(i)));
      stream.push(evr_stream::event_word(8'h5A), 2);
      stream.drain();
      wait_status(32'h3, 32'h2, 10, "the open state");
      regs.state = STATE_OPEN;
      read_reg(ADDR_TS_START_LO, ts_low);
      read_reg(ADDR_TS_START_HI, ts_high);
      check_value("words between CRC and start event", stream.tag_index[2] - stream.tag_index[1], gap);
      check_value("TS_START", {ts_high[15:0], ts_low}, ts + gap);
      check_value("TS_START_HI upper bits", ts_high[31:16], 0);
      check_link(errors, losses, "after the timestamp");

      // A gap of 255 words keeps the link, one of 256 drops it
      read_restarts(restarts, fill);
      stream.comma_period = 256;
      stream.idle_words(1200);
      link_state(1, "with 255 words between commas");
      check_link(errors, losses, "with 255 words between commas");
      stream.comma_period = 257;
      stream.idle_words(800);
      link_state(0, "with 256 words between commas");
      losses++;

      // Nothing is decoded while the link is down
      words.delete();
      evr_stream::shot_message(words, 16'h0009, 8'h11, 1);
      stream.send(words);
      stream.comma_period = 300;
      stream.idle_words(1500);
      link_state(0, "with commas 299 words apart");
      check_link(errors, losses, "while the link is down");

      // Four commas at most 255 words apart bring it back
      stream.comma_period = 256;
      stream.idle_words(5 * 256);
      link_state(1, "after four commas 255 words apart");
      stream.comma_period = 16;
      wait_running();
      check_restart(restarts, "after the link fell and came back");
      check_link(errors, losses, "after link-up");

      // The decoder is still in reset at the first clk_rx edge after rx_rst_n rises, so
      // the comma sampled there does not count. Three more leave the link down.
      read_restarts(restarts, fill);
      stream.comma_period = 0;
      @(posedge clk_rx);
      rx_reset_request = 1'b1;
      repeat (4)
        @(posedge clk_rx);
      rx_reset_request = 1'b0;
      stream.push(evr_stream::comma());
      losses++;
      for (int i = 0; i < 3; i++) begin
        repeat (19)
          stream.push(evr_stream::idle());
        stream.push(evr_stream::comma());
      end
      stream.drain();
      link_state(0, "after a comma at the first edge after rx_rst_n and three more");

      // rx_rst_n clears the three commas counted so far, well within 255 words of the last
      pulse_rx_reset(4);
      stream.idle_words(8);
      stream.push(evr_stream::comma());
      stream.drain();
      link_state(0, "after three commas, rx_rst_n and one comma");

      stream.comma_period = 16;
      wait_running();
      check_restart(restarts, "after rx_rst_n with the link up");
      check_link(errors, losses, "after two resets of clk_rx");
    endtask

    task expect_refused(bit write, logic [15:0] address, logic [31:0] data = '0);
      logic [31:0] read_data;
      bit          refused;
      if (!regs.refuses(write, address, data))
        report_error($sformatf("test expects a refusal the model does not give at 0x%04h", address));
      reg_access(write, address, data, read_data, refused);
    endtask

    task expect_taken(bit write, logic [15:0] address, logic [31:0] data = '0);
      logic [31:0] read_data;
      bit          refused;
      if (regs.refuses(write, address, data))
        report_error($sformatf("test expects 0x%04h to be taken, the model refuses it", address));
      reg_access(write, address, data, read_data, refused);
    endtask

    // A frame for another node, or a response, leaves one cycle after it came in
    task check_forward(byte unsigned hop, byte unsigned command);
      byte unsigned bytes[8];
      ring_frame_t  frame;
      bit           got;
      ring.expect_quiet("before a forwarded frame");
      ring.request_bytes(0, 16'($urandom), $urandom, bytes);
      bytes[0] = hop;
      bytes[1] = command;
      ring.send_frame(bytes);
      ring.wait_frame(20, got, frame);
      if (!command[7])
        bytes[0] = hop - 1;
      if (!got) begin
        report_error($sformatf("frame with hop %0d command %02h is not forwarded", hop, command));
        return;
      end
      for (int i = 0; i < 8; i++)
        if (frame.length != 8 || frame.bytes[i] != bytes[i]) begin
          report_error($sformatf("frame with hop %0d command %02h forwarded as%s", hop, command,
                                 frame_text(frame)));
          break;
        end
      check_value($sformatf("cycles to forward hop %0d command %02h", hop, command),
                  frame.first_cycle - ring.first_sent_cycle, 2);
    endtask

    task check_access_errors();
      logic [31:0] value;
      int          expected = regs.refused;
      read_reg(ADDR_ACCESS_ERR, value);
      check_value("ACCESS_ERR", value, expected);
    endtask

    task check_rules_any_state();
      logic [15:0] read_only[$] = '{ADDR_ID, ADDR_STATUS, ADDR_SHOT, ADDR_LOG_COUNT, ADDR_LOG_DROP,
                                    ADDR_LOG_BUSY, ADDR_ORDER_ERR, ADDR_EB_STATUS, ADDR_LINK_STATUS,
                                    ADDR_TS_START_LO, ADDR_TS_START_HI, ADDR_PERMIT, ADDR_ACCESS_ERR};
      logic [15:0] unmapped[$]  = '{16'h000F, 16'h00FF, chan_address(CHANNELS), 16'h0160, 16'h0FFF,
                                    entry_address(SLICES, 0), 16'h3FFF, 16'h4400, 16'h8000,
                                    16'hFFFF};
      foreach (read_only[i])
        expect_refused(1, read_only[i], 32'hFFFF_FFFF);
      foreach (unmapped[i]) begin
        expect_refused(0, unmapped[i]);
        expect_refused(1, unmapped[i], 32'h1);
      end
      expect_refused(1, log_address(0, 0), 32'h1);
      expect_refused(1, log_address(LOG_DEPTH - 1, 1), 32'h1);
      expect_taken(0, ADDR_ID);
      expect_taken(0, ADDR_CTRL);
    endtask

    // Rules of the closed state, then ARM from closed
    task check_closed_rules();
      logic [31:0] value;
      check_rules_any_state();
      expect_refused(1, ADDR_CTRL, 32'h2);
      expect_taken(0, log_address(LOG_DEPTH - 1, 1));
      expect_taken(0, entry_address(0, 0));
      expect_taken(1, entry_address(0, ENTRIES - 1), 32'h0);
      expect_taken(1, chan_address(5), 32'h0000_0102);
      check_access_errors();
      expect_taken(1, ADDR_CTRL, 32'h1);
      read_reg(ADDR_LOG_COUNT, value);
      check_value("LOG_COUNT after ARM", value, 0);
      read_reg(ADDR_LOG_DROP, value);
      check_value("LOG_DROP after ARM", value, 0);
      read_reg(ADDR_LOG_BUSY, value);
      check_value("LOG_BUSY after ARM", value, 0);
      expect_refused(0, log_address(0, 0));
      expect_taken(1, ADDR_CTRL, 32'h2);
      check_access_errors();
    endtask

    // Access rules in idle, armed and open, forwarding and dropped frames
    task test_ring();
      evr_shot_model model = new();
      byte unsigned  bytes[8];
      ring_frame_t   frame;
      logic [31:0]   value;
      bit            got;
      int            bad_fill[$] = '{0, 1, 2, 3, 12, 13, 14, 15};

      wait_running();

      // idle
      check_rules_any_state();
      expect_refused(1, ADDR_CTRL, 32'h2);
      expect_refused(0, log_address(0, 0));
      expect_refused(0, log_address(LOG_DEPTH - 1, 1));
      foreach (bad_fill[i])
        expect_refused(1, ADDR_EB_CFG, bad_fill[i]);
      expect_taken(1, ADDR_EB_CFG, 4);
      expect_taken(0, ADDR_EB_CFG);
      expect_taken(1, ADDR_EB_CFG, 11);
      expect_taken(0, ADDR_EB_CFG);
      expect_taken(1, ADDR_EB_CFG, 8);
      expect_taken(1, chan_address(CHANNELS - 1), 32'hFFFF_FFFF);
      expect_taken(0, chan_address(CHANNELS - 1));
      expect_taken(1, entry_address(SLICES - 1, ENTRIES - 1), 32'hA5C3_0F96);
      expect_taken(0, entry_address(SLICES - 1, ENTRIES - 1));
      check_access_errors();

      // armed, then DISARM and ARM again
      expect_taken(1, ADDR_CTRL, 32'h1);
      expect_refused(1, ADDR_CTRL, 32'h1);
      expect_refused(0, entry_address(0, 0));
      expect_refused(1, entry_address(3, 7), 32'h1);
      expect_refused(0, log_address(5, 1));
      expect_taken(1, chan_address(7), 32'h0020_3105);
      expect_taken(0, chan_address(7));
      expect_taken(1, ADDR_CTRL, 32'h2);
      expect_refused(1, ADDR_CTRL, 32'h2);
      expect_taken(1, ADDR_CTRL, 32'h1);
      check_access_errors();

      // Forwarding
      check_forward(8'd1, CMD_READ);
      check_forward(8'd2, CMD_WRITE);
      check_forward(8'd255, CMD_READ);
      check_forward(8'd0, CMD_READ | CMD_RESPONSE);
      check_forward(8'd3, CMD_WRITE | CMD_RESPONSE | CMD_ERROR);

      // A second frame during the first one's execution is dropped
      ring.expect_quiet("before two frames back to back");
      ring.request_bytes(0, ADDR_ID, '0, bytes);
      ring.send_frame(bytes);
      ring.request_bytes(1, chan_address(9), 32'h1, bytes);
      ring.send_frame(bytes);
      ring.wait_frame(80, got, frame);
      if (!got || frame.bytes[1] != (CMD_READ | CMD_RESPONSE) ||
          {frame.bytes[4], frame.bytes[5], frame.bytes[6], frame.bytes[7]} != ID_VALUE)
        report_error($sformatf("first of two frames answered%s", frame_text(frame)));
      ring.wait_cycles(60);
      ring.expect_quiet("after a frame sent during execution");
      expect_taken(0, chan_address(9));

      // An own frame with a gap is dropped
      ring.request_bytes(1, chan_address(10), 32'h1, bytes);
      ring.send_frame(bytes, 3);
      ring.wait_cycles(60);
      ring.expect_quiet("after a frame with a gap");
      expect_taken(0, chan_address(10));

      // EB_CFG written while running is taken at the next restart
      expect_taken(1, ADDR_EB_CFG, 11);
      @(posedge clk_evt);
      lock_request = 1'b0;
      repeat (20)
        @(posedge clk_evt);
      lock_request = 1'b1;
      wait_running();
      check_fill("after a restart with D = 11");
      expect_taken(1, ADDR_EB_CFG, 8);

      // A shot opened from armed
      expect_taken(1, ADDR_CTRL, 32'h2);
      load_entries(model);
      open_shot(17, 8'h66);

      // open
      check_rules_any_state();
      expect_refused(1, chan_address(0), 32'h0000_0001);
      expect_taken(0, chan_address(0));
      expect_refused(0, entry_address(0, 0));
      expect_refused(1, entry_address(0, 1), 32'h0);
      expect_refused(0, log_address(0, 0));
      expect_refused(1, ADDR_CTRL, 32'h1);
      expect_refused(1, ADDR_CTRL, 32'h2);
      check_access_errors();

    endtask

    // DR-1 on slices 0 to 2: fires on one channel inside one pulse, at several widths and
    // trims. DR-6 in the same shot: every slice bursts in the last ten window cycles, and
    // one late entry is cut in the drain. The log is read back as soon as the shot closes.
    task test_overlap();
      evr_shot_model model = new();
      int            widths[8] = '{5, 1, 2, 3, 8, 20, 0, 255};
      int            coarse[4] = '{0, 3, 7, 15};
      int            fine[4]   = '{0, 20, 40, 63};
      int            late_slice = 5;
      int            late_bit   = 3;
      int            late_channel = 8 * late_slice + late_bit;
      int            offset;
      logic [31:0]   status;
      logic [31:0]   log_count;
      logic [31:0]   value;
      longint        closed_edge;
      logic [63:0]   logged[$];

      wait_running();
      for (int c = 0; c < 24; c++)
        model.channel[c] = make_channel(widths[c % 8], coarse[(c / 8 + c) % 4], fine[(c / 2) % 4], c % 7);
      for (int c = 24; c < CHANNELS; c++)
        model.channel[c] = make_channel(1 + c % 3, c % 16, (5 * c) % 64, c % 7);
      model.channel[0] = make_channel(5, 0, 0, 0);
      model.channel[9] = make_channel(3, 2, 40, 0);
      model.channel[late_channel] = make_channel(2, 15, 63, 7);

      // The example of the specification on channel 0
      model.add(0, make_entry(1000, 0, 8'h01));
      model.add(0, make_entry(1002, 0, 8'h01));
      model.add(0, make_entry(1006, 0, 8'h01));

      // A carry that moves the first pulse one cycle later, on channel 9
      model.add(1, make_entry(1000, 30, 8'h02));
      model.add(1, make_entry(1004, 0, 8'h02));
      model.add(1, make_entry(1005, 0, 8'h02));
      model.add(1, make_entry(1010, 30, 8'h02));
      model.add(1, make_entry(1014, 30, 8'h02));
      model.add(1, make_entry(1018, 0, 8'h02));

      for (int s = 0; s < 3; s++) begin
        offset = 1100;
        for (int i = 0; i < 60; i++) begin
          logic [7:0] mask;
          mask = 8'(1 << $urandom_range(0, 7)) | 8'(1 << $urandom_range(0, 7));
          offset += $urandom_range(1, 12) + ($urandom_range(0, 9) == 0 ? 25 : 0);
          if ($urandom_range(0, 9) == 0)
            mask = 8'hFF;
          model.add(s, make_entry(offset, $urandom_range(0, 63), mask));
        end
      end

      // The last ten cycles of the window on every slice, the late channel only in the last
      for (int s = 0; s < SLICES; s++)
        for (int i = 10; i >= 1; i--) begin
          logic [7:0] mask;
          int         vernier;
          mask    = 8'hFF;
          vernier = $urandom_range(0, 63);
          if (s == late_slice && i > 1)
            mask[late_bit] = 1'b0;
          if (s == late_slice && i == 1)
            vernier = 10;
          model.add(s, make_entry(WINDOW - i, vernier, mask));
        end

      model.shot_number = 21;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(21, 8'h21);

      // The late entry is decided with its permit up and meets it down at the output
      set_permit(model, WINDOW - 1 + 12, 8'h7F);
      model.predict();
      check_value("cut records expected", model.cuts.size(), 1);
      check_value("pin cycle of the late entry", model.cut_start[0], WINDOW - 1 + 20);

      // Poll from the end of the window until the shot closes
      do begin
        read_status(status);
        closed_edge = pins.edge_count;
      end while (status[1:0] != STATE_CLOSED && closed_edge < w0_edge + WINDOW + 2000);
      check_value("state after the drain", status[1:0], STATE_CLOSED);
      if (closed_edge < w0_edge + WINDOW + DRAIN)
        report_error($sformatf("shot closed %0d cycles after the window", closed_edge - w0_edge - WINDOW));
      regs.state = STATE_CLOSED;
      read_reg(ADDR_LOG_COUNT, log_count);
      check_value("LOG_COUNT at closing", log_count, model.total_records());
      check_closed_shot(model, logged);
      read_reg(ADDR_LOG_COUNT, value);
      check_value("LOG_COUNT after readback", value, log_count);
      check_value("pulses on the late channel", pins.count_pulses(late_channel, late_channel, 0, 1 << 30), 0);
      check_closed_rules();
    endtask

    // DR-2: coarse 15 with vernier plus fine trim across 64, and coarse 0 with a carry
    task test_carry();
      evr_shot_model model = new();
      int            fines[8] = '{20, 1, 63, 0, 32, 44, 14, 60};
      int            sums[5]  = '{63, 64, 65, 70, 126};
      logic [31:0]   log_count;
      logic [31:0]   log_drop;
      logic [31:0]   order_err;
      int            offset;

      wait_running();
      for (int c = 0; c < 24; c++)
        model.channel[c] = make_channel(3, c < 16 ? 15 : 0, fines[c % 8], 0);

      // Every slice opens with an entry at offset 0, which matches in W0 itself. Slices 3
      // and up have no channel enabled, so theirs only give records.
      for (int s = 0; s < SLICES; s++)
        model.add(s, make_entry(0, 10 * s, 8'h80));

      for (int s = 0; s < 3; s++) begin
        offset = 600 + s;
        for (int j = 0; j < 5; j++)
          for (int k = 0; k < 8; k++) begin
            int vernier;
            vernier = sums[j] - fines[k];
            if (vernier < 0 || vernier > 63)
              vernier = (sums[j] + 7 * k) % 64;
            model.add(s, make_entry(offset, vernier, 8'(1 << k)));
            offset += 23;
          end
      end
      model.entry[0][1] = make_entry(600, 50, 8'h01);
      model.shot_number = 2;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(2, 8'h21);
      wait_count(model.last_pin_cycle + 10);
      wait_orderer_empty();
      read_reg(ADDR_LOG_COUNT, log_count);
      read_reg(ADDR_LOG_DROP, log_drop);
      read_reg(ADDR_ORDER_ERR, order_err);
      board.compare_pulses(model, pins.pulses, w0_edge, pins.epoch);
      board.compare_counts(model, log_count, log_drop, order_err);
      check_value("pulses compared", board.compared_pulses, 123);
    endtask

    // DR-3: permits that fall while pulses wait in their coarse delay. CHAN cannot change
    // within a shot, so the eight trims and the cuts that merge share one configuration.
    task test_permit();
      evr_shot_model model = new();
      logic [31:0]   value;
      logic [63:0]   logged[$];
      int            base;

      wait_running();

      // Class k and coarse 8 + k on channel k of every slice
      for (int c = 0; c < CHANNELS; c++)
        model.channel[c] = make_channel(2, 8 + c % 8, 4 * (c / 8), c % 8);

      // Each class in turn: the slices one cycle apart with the permit falling among them,
      // and one entry after it has risen again
      for (int k = 0; k < 8; k++) begin
        base = 4000 + 300 * k;
        model.add(0, make_entry(base - 40, 0, 8'(1 << k)));
        model.add(0, make_entry(base - 4 - k, 0, 8'(1 << k)));
        model.add(1, make_entry(base - 3 - k, 0, 8'(1 << k)));
        for (int s = 0; s < SLICES; s++)
          model.add(s, make_entry(base + s, 5 * s, 8'(1 << k)));
        model.add(k, make_entry(base + 250, 0, 8'(1 << k)));
      end

      // Every slice fires all eight channels, eight trims apart, and every permit falls
      for (int s = 0; s < SLICES; s++)
        model.add(s, make_entry(7000, 0, 8'hFF));

      // Eight entries per slice that meet on one pin cycle, so their cuts merge
      for (int s = 0; s < SLICES; s++)
        for (int k = 7; k >= 0; k--)
          model.add(s, make_entry(8000 - k, 0, 8'(1 << k)));

      model.shot_number = 31;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(31, 8'h21);
      for (int k = 0; k < 8; k++) begin
        base = 4000 + 300 * k;
        set_permit(model, base + 6, ~8'(1 << k));
        if (k == 0) begin
          read_reg(ADDR_PERMIT, value);
          check_value("PERMIT with class 0 down", value, 32'hFE);
        end
        set_permit(model, base + 200, 8'hFF);
      end
      set_permit(model, 7003, 8'h00);
      set_permit(model, 7060, 8'hFF);
      set_permit(model, 8002, 8'h00);
      set_permit(model, 8060, 8'hFF);
      model.predict();
      close_shot();
      check_closed_shot(model, logged);
      check_value("cut records of shot 31", model.cuts.size(), 8 * 9 + 8 * SLICES + SLICES);
    endtask

    // DR-4: a clk_evt slip, a lock drop and a clk_rx reset keep the event-to-window latency.
    // Each hits an announced shot before its start event, and evt_rst_n returns the
    // block to idle between shots. A relock half a period later then moves only the
    // fraction that the phase adds. The last shot takes the first three while open.
    function string disturbance(int step);
      case (step)
        0:       return "a slip of two clk_evt cycles";
        1:       return "a lock drop";
        2:       return "rx_rst_n";
        default: return "a relock half a period later";
      endcase
    endfunction

    task disturb(int step);
      case (step)
        0: begin
          @(negedge clk_evt);
          evt_slip_cycles = 2;
          repeat (100)
            @(posedge clk_evt);
        end
        1: begin
          @(posedge clk_evt);
          lock_request = 1'b0;
          repeat (50)
            @(posedge clk_evt);
          lock_request = 1'b1;
        end
        2:
          pulse_rx_reset(8);
        default: begin
          @(posedge clk_evt);
          lock_request = 1'b0;
          repeat (20)
            @(posedge clk_evt);
          @(negedge clk_evt);
          evt_phase_step = evt_period / 2;
          repeat (30)
            @(posedge clk_evt);
          lock_request = 1'b1;
        end
      endcase
    endtask

    // The latency is the time from the clk_rx edge that samples the start event to the
    // next clk_evt edge, plus whole cycles that no relock changes. A clk_rx domain that
    // took its words on the falling edge would cross one cycle earlier or later at one of
    // the two phases, so the whole cycles are compared across the relock.
    function realtime latency_after_relock(realtime first_latency);
      realtime fraction;
      fraction = first_latency - evt_period * $floor(first_latency / evt_period);
      if (fraction + evt_period / 2 < evt_period)
        return first_latency + evt_period / 2;
      return first_latency - evt_period / 2;
    endfunction

    task test_relock();
      evr_shot_model model = new();
      realtime       first_latency;
      realtime       expected_latency;
      logic [31:0]   value;
      bit            ok;
      int            restarts;
      int            fill;

      wait_running();
      open_shot(41, 8'h21);
      first_latency = window_latency;

      for (int step = 0; step < 4; step++) begin
        pulse_evt_reset(16);
        raw_read(ADDR_ID, value, ok);
        wait_running();
        write_reg(ADDR_CTRL, 32'h1);
        send_shot_message(42 + step, 8'h21);
        wait_status(32'h23, 32'h21, 10, "an announced armed shot");
        read_restarts(restarts, fill);
        disturb(step);
        wait_running();
        check_restart(restarts, {"after ", disturbance(step)});
        open_shot(42 + step, 8'h21, 0, 0);
        expected_latency = step == 3 ? latency_after_relock(first_latency) : first_latency;
        if (window_latency - expected_latency > 0.001 || expected_latency - window_latency > 0.001)
          report_error($sformatf("event-to-window latency %.3f ns after %s, expected %.3f ns (%.3f ns before)",
                                 window_latency, disturbance(step), expected_latency, first_latency));
      end

      // All three in one open window, with pulses before, between and after them
      pulse_evt_reset(16);
      raw_read(ADDR_ID, value, ok);
      wait_running();
      for (int c = 0; c < 8; c++)
        model.channel[c] = make_channel(2 + c, c, 8 * c, c);
      for (int i = 0; i < 32; i++)
        model.add(0, make_entry(1000 + 500 * i, (13 * i) % 64, 8'(1 << (i % 8))));
      model.shot_number = 46;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(46, 8'h21);
      for (int step = 0; step < 3; step++) begin
        wait_count(4000 + 4000 * step);
        read_restarts(restarts, fill);
        disturb(step);
        wait_running();
        check_restart(restarts, {"after ", disturbance(step), " in an open window"});
      end
      wait_count(model.last_pin_cycle + 10);
      board.compare_pulses(model, pins.pulses, w0_edge, pins.epoch);
      check_value("pulses compared across the disturbances", board.compared_pulses, 32);

      // Sixteen lock drops of different lengths restart the buffer at many write
      // positions, at the largest D. Each one is exactly one restart.
      write_reg(ADDR_EB_CFG, 11);
      read_restarts(restarts, fill);
      for (int length = 20; length < 36; length++) begin
        @(posedge clk_evt);
        lock_request = 1'b0;
        repeat (length)
          @(posedge clk_evt);
        lock_request = 1'b1;
        repeat (60)
          @(posedge clk_evt);
      end
      check_restart(restarts + 15, "after sixteen lock drops");
    endtask

    // Skipped offsets, list ends, a full fired queue and a full log
    task test_order();
      evr_shot_model model = new();
      logic [31:0]   status;
      int            burst_logged = 0;
      logic [63:0]   logged[$];
      int            offsets[$] = '{1000, 1020, 1010, 1020, 1040, 500, 1060, 1060, 1075, 1090};

      wait_running();
      for (int c = 0; c < CHANNELS; c++)
        model.channel[c] = make_channel(1, 0, (3 * c) % 64, 0);

      // Offsets that do not rise, in slices 0 and 3
      foreach (offsets[i])
        model.add(0, make_entry(offsets[i], i, 8'h01));
      model.add(3, make_entry(1500, 0, 8'h08));
      model.add(3, make_entry(1400, 0, 8'h08));
      model.add(3, make_entry(1600, 0, 8'h08));
      model.add(1, make_entry(1000, 0, 8'h02));
      model.add(1, make_entry(1030, 0, 8'h02));

      // The example of the specification: seven fire and seven are skipped
      for (int i = 0; i < 6; i++)
        model.add(4, make_entry(1100 + i, i, 8'h10));
      for (int i = 0; i < 3; i++)
        model.add(4, make_entry(1050 + i, i, 8'h10));
      for (int i = 6; i < 10; i++)
        model.add(4, make_entry(1100 + i, i, 8'h10));
      model.add(4, make_entry(1200, 0, 8'h10));

      // All slices for 20 cycles, more records than the fired queue must hold
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 20; i++)
          model.add(s, make_entry(2000 + i, (i * 5 + s * 3) % 16, 8'(1 << (i % 8))));

      // Slice 1 ends at a mask-0 entry, slice 2 after entry 511
      model.add(1, make_entry(2100, 0, 8'h00));
      model.add(1, make_entry(2200, 0, 8'h02));
      while (model.entry_count[2] < ENTRIES)
        model.add(2, make_entry(3000 + 4 * model.entry_count[2], 9, 8'h04));

      model.shot_number = 71;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(71, 8'h21);
      check_value("entries skipped", model.order_errors, 5 + 7);
      close_shot();
      read_status(status);
      check_value("log full", status[4], 1);
      check_closed_shot(model, logged, 1);

      // At least a fired queue of records from the burst reaches the log
      foreach (logged[i])
        if (!logged[i][63] && logged[i][58:41] >= 2000 && logged[i][58:41] < 2020)
          burst_logged++;
      if (burst_logged < QUEUE_DEPTH)
        report_error($sformatf("only %0d burst records logged", burst_logged));
      if (burst_logged == 20 * SLICES)
        $display("note: the fired queue took the whole burst of %0d records", burst_logged);
      else
        $display("fired queue overflow: %0d of %0d burst records logged", burst_logged, 20 * SLICES);
    endtask

    // R3-3: one permit fall with a pulse pending on every slice in every cycle of the
    // longest delay. Every channel has width 1, coarse 15 and a fine trim of 63, so every
    // vernier carries and each pulse starts 20 cycles after its match. Entries fire in
    // every cycle on alternating halves, first on slice 0 alone and later on every slice,
    // and the class 0 permit falls once in each burst. The bursts begin early enough that
    // their first pulses reach the pins.

    localparam int BURST_ONE_FALL = 3000;
    localparam int BURST_ALL_FALL = 5000;
    localparam int BURST_SPLIT    = 4000;

    task add_burst(evr_shot_model model, int slice, int first, int last);
      for (int offset = first; offset <= last; offset++)
        model.add(slice, make_entry(offset, 1 + (7 * offset + 5 * slice) % 63,
                                    (offset + slice) % 2 == 0 ? 8'h0F : 8'hF0));
    endtask

    // Records of one kind in a list, counted below and from the split on
    function void count_records(logic [63:0] records[$], bit cut, output int early,
                                output int late);
      early = 0;
      late  = 0;
      foreach (records[i])
        if (records[i][63] == cut) begin
          if ((cut ? records[i][58:40] : records[i][58:41]) < BURST_SPLIT)
            early++;
          else
            late++;
        end
    endfunction

    task test_cut_burst();
      evr_shot_model model = new();
      logic [63:0]   logged[$];
      logic [31:0]   log_drop;
      int            cut_one;
      int            cut_all;
      int            cut_one_logged;
      int            cut_all_logged;
      int            fired_one;
      int            fired_all;
      int            fired_one_logged;
      int            fired_all_logged;
      int            pulses_logged;
      int            demand_one;
      int            demand_all;

      wait_running();
      for (int c = 0; c < CHANNELS; c++)
        model.channel[c] = make_channel(1, 15, 63, 0);
      add_burst(model, 0, BURST_ONE_FALL - 22, BURST_ONE_FALL + 4);
      for (int s = 0; s < SLICES; s++)
        add_burst(model, s, BURST_ALL_FALL - 20, BURST_ALL_FALL + 1);
      model.shot_number = 51;
      model.predict();
      load_channels(model);
      load_entries(model);
      open_shot(51, 8'h21);

      set_permit(model, BURST_ONE_FALL, 8'hFE);
      set_permit(model, BURST_ONE_FALL + 100, 8'hFF);
      set_permit(model, BURST_ALL_FALL, 8'hFE);
      set_permit(model, BURST_ALL_FALL + 100, 8'hFF);
      model.predict();
      close_shot();
      check_closed_shot(model, logged);
      read_reg(ADDR_LOG_DROP, log_drop);
      pulses_logged = board.check_pulses_logged(model, logged);

      // Figures of each burst. The log and LOG_DROP have been checked against the model
      // above, so what a burst lacks in the log is what LOG_DROP counted for it.
      count_records(model.cuts, 1, cut_one, cut_all);
      count_records(model.fired, 0, fired_one, fired_all);
      count_records(logged, 1, cut_one_logged, cut_all_logged);
      count_records(logged, 0, fired_one_logged, fired_all_logged);
      demand_one = model.cut_backlog(0, BURST_SPLIT - 1);
      demand_all = model.cut_backlog(BURST_SPLIT);
      check_value("cut records of the slice 0 burst in the log", cut_one_logged, cut_one);
      check_value("fired records of the slice 0 burst in the log", fired_one_logged, fired_one);
      check_value("pulses with their fired record in the log", pulses_logged, model.pulses.size());
      $display("slice 0 burst: %0d cut and %0d fired records expected, %0d and %0d logged, cut queue demand %0d",
               cut_one, fired_one, cut_one_logged, fired_one_logged, demand_one);
      $display("all-slice burst: %0d cut and %0d fired records expected, %0d and %0d logged, cut queue demand %0d",
               cut_all, fired_all, cut_all_logged, fired_all_logged, demand_all);
      $display("LOG_DROP: %0d cut and %0d fired records; %0d pulses on the pins, %0d of them logged",
               log_drop[31:16], log_drop[15:0], model.pulses.size(), pulses_logged);
      $display("FIGURE cut_burst_cut_expected %0d", cut_all);
      $display("FIGURE cut_burst_cut_logged %0d", cut_all_logged);
      $display("FIGURE cut_burst_cut_dropped %0d", log_drop[31:16]);
      $display("FIGURE cut_burst_fired_expected %0d", fired_all);
      $display("FIGURE cut_burst_fired_dropped %0d", log_drop[15:0]);
      $display("FIGURE cut_burst_cut_queue_demand %0d", demand_all);
      $display("FIGURE cut_burst_pulses_logged %0d", pulses_logged);
    endtask

    // Test modes. The chains are stitched in the layout flow, so in the RTL a flop that
    // receives a capture pulse runs its function once, and the elastic buffer counts the
    // pulses of its two sides. Mode and domain change only while scan_clk is stopped low.

    task stop_scan_clock();
      scan_clock_run = 1'b0;
      #(scan_period);
    endtask

    // The test pins follow their requests at the next fall of clk_evt
    task set_test_pins(logic mode, logic shift, logic [1:0] domain);
      @(posedge clk_evt);
      test_mode_request   = mode;
      scan_en_request     = shift;
      test_domain_request = domain;
      @(negedge clk_evt);
    endtask

    // Entry and exit both fall in the middle of a clk_evt cycle, so clk_rx and clk_evt
    // lose the same number of edges
    task enter_test_mode(logic [1:0] domain);
      stop_scan_clock();
      set_test_pins(1'b0, 1'b1, domain);
      set_test_pins(1'b1, 1'b1, domain);
      repeat (4)
        @(posedge clk_evt);
    endtask

    task leave_test_mode();
      set_test_pins(1'b0, 1'b1, test_domain);
      set_test_pins(1'b0, 1'b0, test_domain);
      scan_clock_run = 1'b1;
    endtask

    // One capture, then shift again. The fast pulses come 10 and 11 cycles after scan_en
    // falls. scan_clk runs in every capture, and only the ring node at test_domain 0 may
    // take it.
    task capture();
      set_test_pins(1'b1, 1'b0, test_domain);
      scan_clock_run = 1'b1;
      repeat (24)
        @(posedge clk_evt);
      stop_scan_clock();
      set_test_pins(1'b1, 1'b1, test_domain);
      repeat (4)
        @(posedge clk_evt);
    endtask

    // Three captures in a fast domain while the ring master sends frames for another
    // node. The ring node gets neither clk_ring nor scan_clk.
    task captures_in(logic [1:0] domain);
      byte unsigned bytes[8];
      bit           done;
      ring.expect_quiet("before test mode");
      ring.request_bytes(0, ADDR_ID, '0, bytes);
      bytes[0] = 8'd1;
      done     = 0;
      enter_test_mode(domain);
      ring_frozen = 1;
      fork
        begin
          repeat (3)
            capture();
          done = 1;
        end
        while (!done)
          ring.send_frame(bytes);
      join
      ring_frozen = 0;
      leave_test_mode();
    endtask

    task test_modes();
      logic [31:0] value;
      int          restarts;
      int          seen_restarts;
      int          fill;

      wait_running();
      read_restarts(restarts, fill);

      // clk_rx captures: six words written and none read, so the fill leaves D + 1
      captures_in(2'd1);
      wait_running();
      ring.expect_quiet("after captures at clk_rx");
      check_restart(restarts, "after three captures at clk_rx");
      restarts++;

      // clk_evt captures: six words read and none written
      captures_in(2'd2);
      wait_running();
      ring.expect_quiet("after captures at clk_evt");
      check_restart(restarts, "after three captures at clk_evt");
      restarts++;

      // Ring node captures on scan_clk, so frames for other nodes pass as in functional
      // mode. The fast domains stay stopped and the buffer keeps its fill.
      enter_test_mode(2'd0);
      ring_master_scan_request = 1'b1;
      set_test_pins(1'b1, 1'b0, 2'd0);
      scan_clock_run = 1'b1;
      check_forward(8'd1, CMD_READ);
      check_forward(8'd3, CMD_WRITE | CMD_RESPONSE);
      stop_scan_clock();
      ring_master_scan_request = 1'b0;
      set_test_pins(1'b1, 1'b1, 2'd0);
      leave_test_mode();
      ring.wait_cycles(10);
      read_restarts(seen_restarts, fill);
      check_value("buffer restarts after captures at the ring node", seen_restarts, restarts);

      // Functional again
      check_forward(8'd2, CMD_READ);
      read_reg(ADDR_ID, value);
    endtask

    task run();
      if (test_name == "reset_min")
        power_on(16, 4, 4);
      else
        power_on();
      case (test_name)
        "workload":  test_workload();
        "resets":    test_resets();
        "reset_min": test_reset_min();
        "stream":    test_stream();
        "ring":      test_ring();
        "overlap":   test_overlap();
        "carry":     test_carry();
        "permit":    test_permit();
        "relock":    test_relock();
        "order":     test_order();
        "cut_burst": test_cut_burst();
        "modes":     test_modes();
        default:     report_error($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  int watchdog_us;

  initial begin
    #1;
    wait (watchdog_us != 0);
    #(watchdog_us * 1000.0);
    report_error($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    realtime  period_ns;
    evr_tests tests;

    error_count     = 0;
    evt_slip_cycles = 0;
    evt_phase_step  = 0.0;
    scan_clock_run  = 1;
    ring_frozen     = 0;
    period_ns       = 9.09;
    seed            = 1;
    test_name       = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    evt_period  = period_ns;
    rx_period   = period_ns;
    ring_period = 40.0;
    scan_period = 50.0;
    evt_phase   = 3.0 + (seed % 5) * 0.5;
    regs        = new();
    board       = new();

    case (test_name)
      "workload":  watchdog_us = 4000;
      "resets":    watchdog_us = 1500;
      "reset_min": watchdog_us = 2500;
      "stream":    watchdog_us = 500;
      "ring":      watchdog_us = 3500;
      "carry":     watchdog_us = 600;
      "relock":    watchdog_us = 1000;
      "permit":    watchdog_us = 3500;
      "order":     watchdog_us = 5000;
      "cut_burst": watchdog_us = 5000;
      "modes":     watchdog_us = 300;
      default:     watchdog_us = 4000;
    endcase

    tests = new();
    tests.run();
    ring.wait_cycles(20);
    ring.expect_quiet("at the end");

    $display("test %s: %0d errors, %0d pulses compared", test_name, error_count,
             board.compared_pulses);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
