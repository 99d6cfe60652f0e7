// STATUS[7], a permit down in the shot, read over the ring at known clk_evt cycles

`timescale 1ns / 1ps

module status_permit_tb;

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

  // clk_ring runs at exactly five clk_evt periods, so every request that starts at a
  // clk_ring edge meets clk_evt at the same phase and takes the same number of clk_evt
  // cycles. Each generator waits a fixed time first, so that it reads the periods set at
  // time 0.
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

  evr_permit_down_model permit_down;

  // Permit pins
  // A planned change is made in the middle of the cycle before its edge, so it meets
  // the setup time of that edge. Edges count as the pin monitor counts them.
  logic [7:0] permit_plan[longint];

  always @(negedge clk_evt) begin
    longint next_edge;
    next_edge = pins.edge_count + 1;
    if (evt_rst_n === 1'b1) begin
      foreach (permit_plan[edge_index])
        if (edge_index < next_edge)
          report_error($sformatf("permit change for edge %0d is late", edge_index));
      if (permit_plan.exists(next_edge)) begin
        ilk_permit <= permit_plan[next_edge];
        permit_down.pins_change(next_edge, permit_plan[next_edge]);
        permit_plan.delete(next_edge);
      end
    end
  end

  task automatic plan_permit(longint edge_index, logic [7:0] value);
    permit_plan[edge_index] = value;
  endtask

  // One cycle low in the synchronized permits, in cycle 'cycle'
  task automatic plan_permit_pulse(longint cycle, logic [7:0] value);
    plan_permit(cycle - PERMIT_SYNC_DELAY, value);
    plan_permit(cycle - PERMIT_SYNC_DELAY + 1, 8'hFF);
  endtask

  task automatic wait_permit_plan();
    while (permit_plan.size() != 0)
      @(negedge clk_evt);
  endtask

  task automatic drive_permit(logic [7:0] value);
    wait_permit_plan();
    plan_permit(pins.edge_count + 2, value);
    wait_permit_plan();
    repeat (PERMIT_SYNC_DELAY + 1)
      @(negedge clk_evt);
  endtask

  function automatic logic [7:0] one_low(int index);
    return ~(8'd1 << index);
  endfunction

  // Request timing
  // read_offset is the cycle, counted from the request's start cycle, whose value a
  // status read returns. state_offset is the first cycle of the new state after an
  // accepted ARM or DISARM. Both are measured at the start.
  longint read_offset;
  longint state_offset;
  bit     read_offset_known;
  bit     state_offset_known;

  shot_state_e state_now;

  typedef struct {
    string       where;
    longint      start;
    logic [31:0] value;
    int          state;
    int          intended;
  } status_read_t;

  typedef struct {
    longint start;
    bit     arm;
  } ctrl_write_t;

  status_read_t deferred_reads[$];
  ctrl_write_t  deferred_writes[$];
  int           status_checks;
  int           bit_ones_checked;

  // Waits with the ring idle, then returns at the clk_ring edge before the first byte
  task automatic begin_access(output longint start);
    ring.wait_cycles(4);
    @(posedge clk_ring);
    start = pins.edge_count;
  endtask

  task automatic plain_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit refused);
    bit responded;
    ring.access(write, address, data, read_data, refused, responded);
    if (!responded)
      report_error($sformatf("no response to %s 0x%04h", write ? "write" : "read", address));
  endtask

  // Every access of the normal sequence must be taken
  task automatic taken_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    bit refused;
    plain_access(write, address, data, read_data, refused);
    if (refused)
      report_error($sformatf("%s 0x%04h in state %0d was refused", write ? "write" : "read",
                             address, state_now));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    longint start;
    begin_access(start);
    taken_access(0, address, '0, data);
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    longint      start;
    logic [31:0] response;
    begin_access(start);
    taken_access(1, address, data, response);
  endtask

  // STATUS checks
  // intended is the value that the case is built to give, and guards the bench and
  // the model against each other
  function automatic void check_status_read(status_read_t item);
    longint sample;
    bit     expected;
    sample   = item.start + read_offset;
    expected = permit_down.value_at(sample);
    status_checks++;
    if (item.intended >= 0 && expected != item.intended)
      report_error($sformatf("model gives STATUS[7] = %0d %s, the case is built for %0d", expected,
                             item.where, item.intended));
    if (item.value[31:8] != 0)
      report_error($sformatf("STATUS[31:8] is 0x%06h %s", item.value[31:8], item.where));
    if (item.value[STATUS_PERMIT_DOWN] != expected)
      report_error($sformatf("STATUS[7] is %0d %s (read of cycle %0d), expected %0d",
                             item.value[STATUS_PERMIT_DOWN], item.where, sample, expected));
    else if (expected)
      bit_ones_checked++;
    if (item.state >= 0 && item.value[1:0] != item.state)
      report_error($sformatf("STATUS state is %0d %s, expected %0d", item.value[1:0], item.where,
                             item.state));
  endfunction

  function automatic void apply_ctrl_write(ctrl_write_t item);
    if (item.arm)
      permit_down.arm(item.start + state_offset);
    else
      permit_down.state_change(item.start + state_offset, STATE_IDLE);
  endfunction

  // The read of a request that began at 'start'. Reads are checked once the ARM and
  // DISARM timing is known.
  task automatic finish_status_read(input longint start, input string where, input int state,
                                    input int intended, output logic [31:0] value);
    status_read_t item;
    taken_access(0, ADDR_STATUS, '0, value);
    wait_permit_plan();
    item.where    = where;
    item.start    = start;
    item.value    = value;
    item.state    = state;
    item.intended = intended;
    if (state_offset_known)
      check_status_read(item);
    else
      deferred_reads.push_back(item);
  endtask

  task automatic read_status(input string where, input int state = -1, input int intended = -1);
    longint      start;
    logic [31:0] value;
    begin_access(start);
    finish_status_read(start, where, state, intended, value);
  endtask

  task automatic read_status_value(input string where, output logic [31:0] value);
    longint start;
    begin_access(start);
    finish_status_read(start, where, -1, -1, value);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_status_value({"while waiting for ", what}, status);
      if ((status & mask) == value)
        return;
    end
    report_error($sformatf("STATUS 0x%08h never showed %s", status, what));
  endtask

  // ARM or DISARM of a request that began at 'start'
  task automatic finish_ctrl_write(longint start, bit arm);
    ctrl_write_t item;
    logic [31:0] response;
    taken_access(1, ADDR_CTRL, arm ? 32'h1 : 32'h2, response);
    item.start = start;
    item.arm   = arm;
    if (state_offset_known)
      apply_ctrl_write(item);
    else
      deferred_writes.push_back(item);
    state_now = arm ? STATE_ARMED : STATE_IDLE;
  endtask

  task automatic ctrl_write(bit arm);
    longint start;
    begin_access(start);
    finish_ctrl_write(start, arm);
  endtask

  // ARM or DISARM with the synchronized permits low for one cycle at 'offset' from the
  // new state's first cycle
  task automatic ctrl_write_with_pulse(bit arm, longint offset, logic [7:0] value);
    longint start;
    begin_access(start);
    plan_permit_pulse(start + state_offset + offset, value);
    finish_ctrl_write(start, arm);
    wait_permit_plan();
  endtask

  // Read with the synchronized permits going low at 'offset' from the cycle it samples
  task automatic read_status_with_fall(string where, int state, longint offset, logic [7:0] value,
                                       int intended);
    longint      start;
    logic [31:0] status;
    begin_access(start);
    plan_permit(start + read_offset + offset - PERMIT_SYNC_DELAY, value);
    finish_status_read(start, where, state, intended, status);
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

  // evt_rst_n alone for 16 edges, falling in the middle of cycle 'cycle'
  localparam int EVT_RESET_CYCLES = 16;

  task automatic evt_reset_at(longint cycle);
    while (pins.edge_count < cycle)
      @(negedge clk_evt);
    if (pins.edge_count != cycle)
      report_error($sformatf("evt_rst_n for cycle %0d is late", cycle));
    evt_rst_n <= 1'b0;
    repeat (EVT_RESET_CYCLES)
      @(posedge clk_evt);
    @(negedge clk_evt);
    evt_rst_n <= 1'b1;
    @(posedge clk_evt);
    permit_down.reset(ilk_permit);
    state_now = STATE_IDLE;
  endtask

  // Set-up

  task automatic wait_running();
    wait_status(32'h0C, 32'h0C, "link up with the buffer running");
  endtask

  // An entry with mask 0 at the head of every list, so no shot fires
  task automatic clear_entries();
    for (int s = 0; s < SLICES; s++)
      write_reg(entry_address(s, 0), '0);
  endtask

  // ARM given, then the shot-window message and the start event; returns W0's cycle
  task automatic open_shot(input int shot, input byte unsigned code, output longint w0);
    rx_word_t    words[$];
    logic [31:0] ts_low;
    logic [31:0] ts_high;
    evr_stream::shot_message(words, 16'(shot), code);
    stream.send(words);
    wait_status(32'h23, 32'h21, "an announced armed shot");
    stream.push(evr_stream::event_word(code));
    stream.drain();
    wait_status(32'h03, 32'h02, "the open state");
    read_reg(ADDR_TS_START_LO, ts_low);
    read_reg(ADDR_TS_START_HI, ts_high);
    w0 = longint'({ts_high[15:0], ts_low}) + 2;
    permit_down.state_change(w0, STATE_OPEN);
    state_now = STATE_OPEN;
  endtask

  task automatic wait_closed(longint w0);
    logic [31:0] status;
    longint      start;
    while (pins.edge_count < w0 + WINDOW + DRAIN) begin
      if (w0 + WINDOW + DRAIN - pins.edge_count > 8)
        #((w0 + WINDOW + DRAIN - pins.edge_count - 4) * evt_period);
      else
        @(negedge clk_evt);
    end
    for (int i = 0; i < 20; i++) begin
      begin_access(start);
      finish_status_read(start, "at the end of the drain", -1, -1, status);
      if (status[1:0] == STATE_CLOSED) begin
        permit_down.state_change(start + read_offset, STATE_CLOSED);
        state_now = STATE_CLOSED;
        return;
      end
    end
    report_error("the shot does not close after the drain");
  endtask

  // Calibration

  // Permit bit i falls at edge start + base + i, so the number of low bits that PERMIT
  // returns gives the cycle that the read samples. Eight bits tell nine cases apart, so
  // the next try moves by seven edges.
  task automatic measure_read_offset();
    longint      start;
    logic [31:0] value;
    logic [7:0]  expected;
    int          base;
    int          low;
    base = 1;
    for (int trial = 0; trial < 40; trial++) begin
      begin_access(start);
      for (int i = 0; i < 8; i++)
        plan_permit(start + base + i, 8'hFF << (i + 1));
      taken_access(0, ADDR_PERMIT, '0, value);
      wait_permit_plan();
      drive_permit(8'hFF);
      low = 0;
      while (low < 8 && !value[low])
        low++;
      expected = 8'hFF << low;
      if (value != {24'd0, expected}) begin
        report_error($sformatf("PERMIT reads 0x%08h while the permits fall one by one", value));
        return;
      end
      if (low == 8) begin
        base += 7;
      end else if (low == 0) begin
        report_error($sformatf("PERMIT reads 0x%02h with the permits falling from edge %0d", value,
                               start + base));
        return;
      end else begin
        read_offset       = base + low - 1 + PERMIT_SYNC_DELAY;
        read_offset_known = 1;
        $display("a read samples cycle start + %0d", read_offset);
        return;
      end
    end
    report_error("PERMIT shows no fall of the permits");
  endtask

  task automatic check_permit_read(int falling, int late);
    longint      start;
    logic [31:0] value;
    logic [7:0]  expected;
    begin_access(start);
    plan_permit(start + read_offset - PERMIT_SYNC_DELAY, one_low(falling));
    plan_permit(start + read_offset - PERMIT_SYNC_DELAY + 1, one_low(falling) & one_low(late));
    taken_access(0, ADDR_PERMIT, '0, value);
    wait_permit_plan();
    expected = permit_down.permit_at(start + read_offset);
    check_value("PERMIT with a fall in the cycle it samples", value, {24'd0, expected});
    drive_permit(8'hFF);
  endtask

  // ARM with the permits high, then DISARM with them low for one cycle at 'offset' from
  // the DISARM's start cycle. Returns STATUS[7] after it.
  task automatic disarm_trial(input longint offset, output bit value);
    longint      start;
    logic [31:0] status;
    ctrl_write(1);
    begin_access(start);
    plan_permit_pulse(start + offset, one_low($urandom_range(7)));
    finish_ctrl_write(start, 0);
    wait_permit_plan();
    read_status_value($sformatf("after DISARM with a permit low at start + %0d", offset), status);
    if (status[1:0] != STATE_IDLE)
      report_error($sformatf("state %0d after DISARM", status[1:0]));
    value = status[STATUS_PERMIT_DOWN];
  endtask

  // The last armed cycle of a DISARM is found from the bit itself, as the latest cycle
  // where a one-cycle permit low still sets it. The ARM takes the same path, so its
  // first armed cycle lies as far from its own start.
  task automatic measure_state_offset();
    longint low_offset;
    longint high_offset;
    bit     value;
    low_offset  = PERMIT_SYNC_DELAY + 1;
    high_offset = read_offset + 24;
    disarm_trial(low_offset, value);
    if (!value) begin
      report_error("STATUS[7] stays 0 after a permit low while armed");
      return;
    end
    disarm_trial(high_offset, value);
    if (value) begin
      report_error({"STATUS[7] is 1 after an ARM with the permits high and a permit low ",
                    "only after DISARM"});
      return;
    end
    while (high_offset - low_offset > 1) begin
      longint middle;
      middle = (low_offset + high_offset) / 2;
      disarm_trial(middle, value);
      if (value)
        low_offset = middle;
      else
        high_offset = middle;
    end
    state_offset       = high_offset;
    state_offset_known = 1;
    $display("ARM and DISARM change the state from cycle start + %0d", state_offset);
    foreach (deferred_writes[i])
      apply_ctrl_write(deferred_writes[i]);
    foreach (deferred_reads[i])
      check_status_read(deferred_reads[i]);
    deferred_writes.delete();
    deferred_reads.delete();
  endtask

  // Cases

  task automatic idle_falls();
    read_status_with_fall("with a permit falling in idle", STATE_IDLE, -3,
                          one_low($urandom_range(7)), 0);
    read_status("with a permit low in idle", STATE_IDLE, 0);
    drive_permit(8'hFF);
    read_status("after the permits rose in idle", STATE_IDLE, 0);
  endtask

  // A permit low in the first armed cycle sets the bit although ARM clears it there
  task automatic arm_cases();
    int k;
    k = $urandom_range(7);
    ctrl_write(1);
    read_status("after ARM with the permits high", STATE_ARMED, 0);
    ctrl_write_with_pulse(0, -4, one_low(k));
    read_status("after DISARM, with a permit low while armed", STATE_IDLE, 1);

    ctrl_write_with_pulse(1, -1, one_low(k));
    read_status("after ARM, with a permit low in the cycle before the first armed cycle",
                STATE_ARMED, 0);
    ctrl_write_with_pulse(0, -4, one_low(k));
    read_status("after DISARM, with a permit low while armed", STATE_IDLE, 1);

    ctrl_write_with_pulse(1, 0, one_low(k));
    read_status("after ARM, with a permit low only in the first armed cycle", STATE_ARMED, 1);
    ctrl_write(0);
    read_status("after DISARM with the permits high", STATE_IDLE, 1);

    ctrl_write_with_pulse(1, 1, one_low(k));
    read_status("after ARM, with a permit low only in the second armed cycle", STATE_ARMED, 1);
    ctrl_write(0);
    ctrl_write(1);
    read_status("after ARM with the permits high", STATE_ARMED, 0);
    ctrl_write(0);
    read_status("after DISARM with the permits high", STATE_IDLE, 0);

    // ARM with a permit held low, from a clear bit and from a set one
    drive_permit(one_low(7 - k));
    read_status("in idle with a permit held low", STATE_IDLE, 0);
    ctrl_write(1);
    read_status("after ARM with a permit held low", STATE_ARMED, 1);
    ctrl_write(0);
    read_status("after DISARM with a permit held low", STATE_IDLE, 1);
    ctrl_write(1);
    read_status("after a second ARM with a permit held low", STATE_ARMED, 1);
    drive_permit(8'hFF);
    ctrl_write(0);
    read_status("after DISARM", STATE_IDLE, 1);
  endtask

  // The bit follows the cycle in which the synchronized permits first show the fall
  task automatic armed_set_timing();
    ctrl_write(1);
    read_status("after ARM with the permits high", STATE_ARMED, 0);
    read_status_with_fall("in the first cycle of a permit low while armed", STATE_ARMED, 0,
                          one_low($urandom_range(7)), 0);
    read_status("after a permit fell while armed", STATE_ARMED, 1);
    drive_permit(8'hFF);
    ctrl_write(0);
    read_status("after DISARM", STATE_IDLE, 1);
    ctrl_write(1);
    read_status("after ARM with the permits high", STATE_ARMED, 0);
    read_status_with_fall("in the second cycle of a permit low while armed", STATE_ARMED, -1,
                          one_low($urandom_range(7)), 1);
    drive_permit(8'hFF);
    ctrl_write(0);
    read_status("after DISARM", STATE_IDLE, 1);
  endtask

  // First shot with the permits high throughout, then a fall while closed
  task automatic clean_shot();
    longint w0;
    ctrl_write(1);
    read_status("after ARM with the permits high", STATE_ARMED, 0);
    open_shot(40 + $urandom_range(99), 8'h21, w0);
    read_status("in the open state with the permits high", STATE_OPEN, 0);
    wait_closed(w0);
    read_status("in the closed state after a shot with the permits high", STATE_CLOSED, 0);
    read_status_with_fall("with a permit falling while closed", STATE_CLOSED, -2, 8'h00, 0);
    read_status("with the permits low while closed", STATE_CLOSED, 0);
    drive_permit(8'hFF);
    read_status("after the permits rose while closed", STATE_CLOSED, 0);
  endtask

  // Second shot with a permit falling while open; the bit holds into closed
  task automatic open_fall_shot();
    longint w0;
    ctrl_write(1);
    read_status("after ARM from closed", STATE_ARMED, 0);
    open_shot(200 + $urandom_range(99), 8'h35, w0);
    read_status("in the open state with the permits high", STATE_OPEN, 0);
    read_status_with_fall("in the first cycle of a permit low while open", STATE_OPEN, 0,
                          one_low($urandom_range(7)), 0);
    read_status("after a permit fell while open", STATE_OPEN, 1);
    drive_permit(8'hFF);
    read_status("after the permit rose while open", STATE_OPEN, 1);
    wait_closed(w0);
    read_status("in the closed state after a permit fell while open", STATE_CLOSED, 1);
  endtask

  // evt_rst_n alone in an open shot with the bit set and a permit held low. A STATUS read
  // starts with it, and evt_rst_n ends 'reset_end' cycles after the cycle that the read
  // would sample in normal operation. The runs step reset_end across the whole access.
  int reset_reads_taken;
  int reset_reads_refused;

  task automatic reset_in_shot(int reset_end, int shot);
    longint      w0;
    longint      start;
    logic [31:0] value;
    bit          refused;
    bit          ok;
    int          k;
    k = $urandom_range(7);
    ctrl_write(1);
    read_status($sformatf("after ARM before the evt_rst_n at %0d", reset_end), STATE_ARMED, 0);
    open_shot(shot, 8'h44, w0);
    drive_permit(one_low(k));
    read_status("with a permit low while open", STATE_OPEN, 1);

    begin_access(start);
    fork
      evt_reset_at(start + read_offset + reset_end - EVT_RESET_CYCLES);
      plain_access(0, ADDR_STATUS, '0, value, refused);
    join
    $display("STATUS read with evt_rst_n ending %0d cycles from its sample cycle: %s", reset_end,
             refused ? "refused" : $sformatf("0x%08h", value));
    if (refused) begin
      reset_reads_refused++;
      if (value != 0)
        report_error($sformatf("refused STATUS read across evt_rst_n returns 0x%08h", value));
    end else begin
      reset_reads_taken++;
      if (value[31:8] != 0 || value[STATUS_PERMIT_DOWN] || value[1:0] != STATE_IDLE)
        report_error($sformatf("STATUS reads 0x%08h across evt_rst_n ending at %0d", value,
                               reset_end));
    end

    // Reads until one is taken, then the ordinary checks
    ok = !refused;
    for (int i = 0; i < 8 && !ok; i++) begin
      begin_access(start);
      plain_access(0, ADDR_STATUS, '0, value, refused);
      ok = !refused;
      if (refused && value != 0)
        report_error($sformatf("refused STATUS read after evt_rst_n returns 0x%08h", value));
    end
    if (!ok)
      report_error("no STATUS read is taken after evt_rst_n");
    if (value[31:8] != 0 || value[STATUS_PERMIT_DOWN] || value[1:0] != STATE_IDLE)
      report_error($sformatf("first STATUS taken after evt_rst_n reads 0x%08h", value));
    read_status("after evt_rst_n with a permit held low", STATE_IDLE, 0);
    read_reg(ADDR_ACCESS_ERR, value);
    check_value("ACCESS_ERR after evt_rst_n", value, 0);
    drive_permit(8'hFF);
    wait_running();
  endtask

  task automatic reset_cases(int seed);
    int reset_end;
    int first;
    first = EVT_RESET_CYCLES + 2 - int'(read_offset);
    for (reset_end = first + seed % 2; reset_end <= 4; reset_end += 2)
      reset_in_shot(reset_end, 400 + reset_end + 50);
    $display("reads across evt_rst_n: %0d taken, %0d refused", reset_reads_taken,
             reset_reads_refused);
    if (reset_reads_taken == 0 || reset_reads_refused == 0)
      report_error("the reads across evt_rst_n do not reach both outcomes");
  endtask

  // Main sequence

  initial begin
    #1;
    #(8_000_000.0);
    report_error("watchdog: still running after 8 ms");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    realtime     period_ns;
    int          seed;
    logic [31:0] value;

    error_count        = 0;
    status_checks      = 0;
    bit_ones_checked   = 0;
    read_offset        = 0;
    state_offset       = 0;
    read_offset_known  = 0;
    state_offset_known = 0;
    state_now          = STATE_IDLE;
    period_ns          = 9.09;
    seed               = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    evt_period  = period_ns;
    rx_period   = period_ns;
    ring_period = 5 * period_ns;
    evt_phase   = 3.0 + (seed % 5) * 0.5;
    permit_down = new(8'hFF);

    power_on();
    permit_down.reset(8'hFF);
    wait_running();
    clear_entries();

    measure_read_offset();
    if (read_offset_known) begin
      check_permit_read($urandom_range(3), 4 + $urandom_range(3));
      idle_falls();
      measure_state_offset();
    end
    if (state_offset_known) begin
      arm_cases();
      armed_set_timing();
      clean_shot();
      open_fall_shot();
      reset_cases(seed);
      read_reg(ADDR_ACCESS_ERR, value);
      check_value("ACCESS_ERR at the end", value, 0);
    end

    ring.wait_cycles(20);
    ring.expect_quiet("at the end");
    $display("status_permit seed %0d: %0d STATUS reads checked, %0d with the bit set, %0d errors",
             seed, status_checks, bit_ones_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
