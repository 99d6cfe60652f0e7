// evt_rst_n at an SRAM write edge, reaching the registers in front of the SRAMs at different times

`timescale 1ns / 1ps

module reset_skew_tb;

  import evr_model_pkg::*;

  // Clocks
  realtime evt_period;
  realtime evt_high;
  realtime rx_period;
  realtime ring_period;
  realtime evt_phase;

  logic clk_rx;
  logic clk_evt;
  logic clk_ring;
  logic scan_clk;
  bit   evt_before_edge;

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

  // clk_evt toggles evt_before_edge 0.1 ns ahead of every rising edge. Both halves are
  // whole picoseconds, so the edge lands exactly 0.1 ns after it. Each generator waits a
  // fixed time first, so that it reads the periods set at time 0.
  initial begin
    clk_evt = 1'b0;
    #1;
    #(evt_phase - 1.0);
    forever begin
      evt_before_edge = ~evt_before_edge;
      #0.1;
      clk_evt = 1'b1;
      #(evt_high);
      clk_evt = 1'b0;
      #(evt_period - evt_high - 0.1);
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

  // Registers in front of the SRAMs
  localparam int REG_ACC_EN    = 0;
  localparam int REG_ACC_WRITE = 1;
  localparam int REG_ACC_ADDR  = 2;
  localparam int REG_ACC_WDATA = 3;
  localparam int REG_LOG_EN    = 4;
  localparam int REG_LOG_ADDR  = 5;
  localparam int REG_LOG_WDATA = 6;
  localparam int REGS          = 7;

  localparam int REG_WIDTH[REGS] = '{SLICES, 1, 9, 32, 1, 9, 64};

  // The enables take the reset after the write edge, all others before it
  localparam bit REG_LATE[REGS] = '{1, 0, 0, 0, 1, 0, 0};

  // The probe holds the register's input at the probe value across the clock edge
  // where it can, so that a register without reset is not taken for one with a
  // synchronous reset. log_en_q's input stays as the reset leaves it.
  localparam bit REG_INPUT_HELD[REGS] = '{1, 1, 1, 1, 0, 1, 1};

  typedef enum int {
    RESET_ASYNC,
    RESET_SYNC,
    RESET_NONE
  } reset_kind_e;

  reset_kind_e reset_kind[REGS];
  logic [63:0] reset_value[REGS];
  bit          probe_failed;

  // Value that a forced register or probe input holds
  logic [63:0] held[REGS];
  logic [63:0] input_held[REGS];

  function automatic logic [63:0] width_mask(int index);
    return REG_WIDTH[index] == 64 ? '1 : (64'd1 << REG_WIDTH[index]) - 64'd1;
  endfunction

  function automatic string register_name(int index);
    case (index)
      REG_ACC_EN:    return "acc_en";
      REG_ACC_WRITE: return "acc_write";
      REG_ACC_ADDR:  return "acc_addr";
      REG_ACC_WDATA: return "acc_wdata";
      REG_LOG_EN:    return "u_orderer.log_en_q";
      REG_LOG_ADDR:  return "u_orderer.log_addr_q";
      default:       return "u_orderer.log_wdata_q";
    endcase
  endfunction

  function automatic logic [63:0] register_value(int index);
    case (index)
      REG_ACC_EN:    return 64'(dut.acc_en);
      REG_ACC_WRITE: return 64'(dut.acc_write);
      REG_ACC_ADDR:  return 64'(dut.acc_addr);
      REG_ACC_WDATA: return 64'(dut.acc_wdata);
      REG_LOG_EN:    return 64'(dut.u_orderer.log_en_q);
      REG_LOG_ADDR:  return 64'(dut.u_orderer.log_addr_q);
      default:       return 64'(dut.u_orderer.log_wdata_q);
    endcase
  endfunction

  // Sets the register as its own clock edge would. A forced and released register
  // keeps the forced value in one simulator and takes its driver's again in another.
  task automatic deposit_register(int index, logic [63:0] value);
    case (index)
      REG_ACC_EN:    dut.acc_en = value[SLICES-1:0];
      REG_ACC_WRITE: dut.acc_write = value[0];
      REG_ACC_ADDR:  dut.acc_addr = value[8:0];
      REG_ACC_WDATA: dut.acc_wdata = value[31:0];
      REG_LOG_EN:    dut.u_orderer.log_en_q = value[0];
      REG_LOG_ADDR:  dut.u_orderer.log_addr_q = value[8:0];
      default:       dut.u_orderer.log_wdata_q = value;
    endcase
  endtask

  task automatic hold_register(int index, logic [63:0] value);
    held[index] = value;
    case (index)
      REG_ACC_EN:    force dut.acc_en = held[REG_ACC_EN][SLICES-1:0];
      REG_ACC_WRITE: force dut.acc_write = held[REG_ACC_WRITE][0];
      REG_ACC_ADDR:  force dut.acc_addr = held[REG_ACC_ADDR][8:0];
      REG_ACC_WDATA: force dut.acc_wdata = held[REG_ACC_WDATA][31:0];
      REG_LOG_EN:    force dut.u_orderer.log_en_q = held[REG_LOG_EN][0];
      REG_LOG_ADDR:  force dut.u_orderer.log_addr_q = held[REG_LOG_ADDR][8:0];
      default:       force dut.u_orderer.log_wdata_q = held[REG_LOG_WDATA];
    endcase
  endtask

  task automatic free_register(int index);
    case (index)
      REG_ACC_EN:    release dut.acc_en;
      REG_ACC_WRITE: release dut.acc_write;
      REG_ACC_ADDR:  release dut.acc_addr;
      REG_ACC_WDATA: release dut.acc_wdata;
      REG_LOG_EN:    release dut.u_orderer.log_en_q;
      REG_LOG_ADDR:  release dut.u_orderer.log_addr_q;
      default:       release dut.u_orderer.log_wdata_q;
    endcase
  endtask

  task automatic hold_input(int index, logic [63:0] value);
    input_held[index] = value;
    case (index)
      REG_ACC_EN:    force dut.regfile_acc_en = input_held[REG_ACC_EN][SLICES-1:0];
      REG_ACC_WRITE: force dut.regfile_acc_write = input_held[REG_ACC_WRITE][0];
      REG_ACC_ADDR:  force dut.regfile_acc_addr = input_held[REG_ACC_ADDR][8:0];
      REG_ACC_WDATA: force dut.regfile_acc_wdata = input_held[REG_ACC_WDATA][31:0];
      default: ;
    endcase
  endtask

  task automatic free_input(int index);
    case (index)
      REG_ACC_EN:    release dut.regfile_acc_en;
      REG_ACC_WRITE: release dut.regfile_acc_write;
      REG_ACC_ADDR:  release dut.regfile_acc_addr;
      REG_ACC_WDATA: release dut.regfile_acc_wdata;
      default: ;
    endcase
  endtask

  // SRAM contents, read from the kit model's array; slot 0 before the reset, 1 after
  logic [31:0] slice_words[2][SLICES][ENTRIES];
  logic [31:0] log_words[2][2][LOG_DEPTH];
  int          copy_slot;
  bit          copy_request;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_copy
    always @(copy_request)
      for (int i = 0; i < ENTRIES; i++)
        slice_words[copy_slot][s][i] = dut.gen_slice[s].u_slice.u_sram.u_macro.mem[i];
  end

  always @(copy_request)
    for (int i = 0; i < LOG_DEPTH; i++) begin
      log_words[copy_slot][0][i] = dut.u_log_lo.u_macro.mem[i];
      log_words[copy_slot][1][i] = dut.u_log_hi.u_macro.mem[i];
    end

  // The copies run in the same time step; callers that read them wait 1 ps
  task automatic copy_memories(int slot);
    copy_slot    = slot;
    copy_request = ~copy_request;
  endtask

  // Reset with skew
  // Called 0.1 ns before write edge E. A register of the early set with an
  // asynchronous reset holds its reset value from E - 0.1 ns, one with a synchronous
  // reset loads it at E, and one without reset is left alone. evt_rst_n then falls at
  // E + 0.1 ns, which is where the enables see it, since the reset synchronizer
  // asserts at once. The forces end after the next edge, where the register holds its
  // reset value of its own.
  localparam int EVT_RESET_CYCLES = 16;

  bit [REGS-1:0] skew_forced;

  task automatic skewed_evt_reset(bit [REGS-1:0] early);
    skew_forced = '0;
    for (int r = 0; r < REGS; r++)
      if (early[r] && !REG_LATE[r] && reset_kind[r] == RESET_ASYNC) begin
        hold_register(r, reset_value[r]);
        skew_forced[r] = 1;
      end
    #0.11;
    for (int r = 0; r < REGS; r++)
      if (early[r] && !REG_LATE[r] && reset_kind[r] == RESET_SYNC) begin
        hold_register(r, reset_value[r]);
        skew_forced[r] = 1;
      end
    #0.09;
    evt_rst_n = 1'b0;
    @(posedge clk_evt);
    #0.1;
    for (int r = 0; r < REGS; r++)
      if (skew_forced[r])
        free_register(r);
    repeat (EVT_RESET_CYCLES - 1)
      @(posedge clk_evt);
    @(negedge clk_evt);
    evt_rst_n = 1'b1;
  endtask

  // Write edge watch
  // Slice SRAM: the edge at which acc_en of the slice and acc_write are high.
  // Log SRAMs: the edge at which log_en_q is high with log_addr_q at the chosen record.
  bit            entry_watch;
  int            entry_watch_slice;
  bit            log_watch;
  int            log_watch_record;
  bit [REGS-1:0] watch_early;
  bit            watch_hit;
  bit            watch_done;
  logic [8:0]    hit_address;
  logic [63:0]   hit_data;

  initial begin
    entry_watch = 0;
    log_watch   = 0;
    watch_hit   = 0;
    watch_done  = 0;
    forever begin
      @(evt_before_edge);
      if (entry_watch && dut.acc_en[entry_watch_slice] === 1'b1 && dut.acc_write === 1'b1) begin
        entry_watch = 0;
        watch_hit   = 1;
        hit_address = dut.acc_addr;
        hit_data    = 64'(dut.acc_wdata);
        copy_memories(0);
        skewed_evt_reset(watch_early);
        watch_done = 1;
      end else if (log_watch && dut.u_orderer.log_en_q === 1'b1 &&
                   dut.u_orderer.log_addr_q === 9'(log_watch_record)) begin
        log_watch   = 0;
        watch_hit   = 1;
        hit_address = dut.u_orderer.log_addr_q;
        hit_data    = dut.u_orderer.log_wdata_q;
        copy_memories(0);
        skewed_evt_reset(watch_early);
        watch_done = 1;
      end
    end
  end

  task automatic wait_watch(string what);
    for (int i = 0; i < 4000 && !watch_hit; i++)
      @(posedge clk_evt);
    if (!watch_hit) begin
      entry_watch = 0;
      log_watch   = 0;
      report_error($sformatf("no write edge seen for %s", what));
      return;
    end
    wait (watch_done);
  endtask

  // Ring accesses

  task automatic write_taken(logic [15:0] address, logic [31:0] data);
    logic [31:0] response;
    bit          refused;
    bit          responded;
    ring.wait_cycles(2);
    ring.access(1, address, data, response, refused, responded);
    if (!responded || refused)
      report_error($sformatf("write 0x%04h was %s", address, responded ? "refused" : "not answered"));
  endtask

  task automatic read_taken(input logic [15:0] address, output logic [31:0] data);
    bit refused;
    bit responded;
    ring.wait_cycles(2);
    ring.access(0, address, '0, data, refused, responded);
    if (!responded || refused)
      report_error($sformatf("read 0x%04h was %s", address, responded ? "refused" : "not answered"));
  endtask

  // The node refuses accesses until it sees clk_evt alive after evt_rst_n
  task automatic read_after_reset(input logic [15:0] address, output logic [31:0] data);
    bit refused;
    bit responded;
    for (int i = 0; i < 10; i++) begin
      ring.wait_cycles(4);
      ring.access(0, address, '0, data, refused, responded);
      if (responded && !refused)
        return;
      if (refused && data != 0)
        report_error($sformatf("refused read of 0x%04h returns 0x%08h", address, data));
    end
    report_error($sformatf("read 0x%04h is not taken after evt_rst_n", address));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_taken(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    report_error($sformatf("STATUS 0x%08h never showed %s", status, what));
  endtask

  task automatic wait_running();
    wait_status(32'h0C, 32'h0C, "link up with the buffer running");
  endtask

  task automatic power_on();
    fork
      begin
        repeat (20)
          @(posedge clk_evt);
        @(negedge clk_evt);
        evt_rst_n = 1'b1;
      end
      begin
        repeat (8)
          @(posedge clk_rx);
        @(negedge clk_rx);
        rx_rst_n = 1'b1;
      end
      begin
        repeat (6)
          @(posedge clk_ring);
        @(negedge clk_ring);
        ring_rst_n = 1'b1;
      end
    join
    ring.monitor = 1;
    pins.enable  = 1;
    repeat (10)
      @(posedge clk_ring);
  endtask

  // Probe
  // Each register is set to a value other than its reset value, evt_rst_n falls in the
  // middle of a cycle and one clock edge follows with evt_rst_n low. A register that
  // changes before the edge has an asynchronous reset, one that changes at the edge a
  // synchronous one. Two complementary values cover a reset value of either polarity.
  logic [63:0] after_assert[REGS][2];
  logic [63:0] after_edge[REGS][2];

  function automatic logic [63:0] probe_value(int index, bit invert);
    logic [63:0] value;
    value = invert ? ~64'h5555_5555_5555_5555 : 64'h5555_5555_5555_5555;
    return value & width_mask(index);
  endfunction

  task automatic probe_round(bit late, bit invert);
    @(negedge clk_evt);
    for (int r = 0; r < REGS; r++)
      if (REG_LATE[r] == late) begin
        deposit_register(r, probe_value(r, invert));
        hold_input(r, probe_value(r, invert));
      end
    #0.1;
    for (int r = 0; r < REGS; r++)
      if (REG_LATE[r] == late && register_value(r) !== probe_value(r, invert)) begin
        report_error($sformatf("probe cannot set %s", register_name(r)));
        probe_failed = 1;
      end
    evt_rst_n = 1'b0;
    #0.1;
    for (int r = 0; r < REGS; r++)
      if (REG_LATE[r] == late)
        after_assert[r][invert] = register_value(r);
    @(posedge clk_evt);
    #0.1;
    for (int r = 0; r < REGS; r++)
      if (REG_LATE[r] == late) begin
        after_edge[r][invert] = register_value(r);
        free_input(r);
      end
    repeat (EVT_RESET_CYCLES - 1)
      @(posedge clk_evt);
    @(negedge clk_evt);
    evt_rst_n = 1'b1;
    repeat (8)
      @(posedge clk_evt);
  endtask

  task automatic probe_resets();
    logic [63:0] value_0;
    logic [63:0] value_1;
    string       text;
    probe_failed = 0;
    for (int late = 0; late < 2; late++)
      for (int invert = 0; invert < 2; invert++)
        probe_round(1'(late), 1'(invert));
    for (int r = 0; r < REGS; r++) begin
      value_0 = probe_value(r, 0);
      value_1 = probe_value(r, 1);
      if (after_assert[r][0] !== value_0 || after_assert[r][1] !== value_1) begin
        reset_kind[r]  = RESET_ASYNC;
        reset_value[r] = after_assert[r][0];
        if (after_assert[r][1] !== after_assert[r][0]) begin
          report_error($sformatf("%s is only partly reset by evt_rst_n (0x%0h, 0x%0h)",
                                 register_name(r), after_assert[r][0], after_assert[r][1]));
          probe_failed = 1;
        end
        text = $sformatf("asynchronous reset to 0x%0h", reset_value[r]);
      end else if (after_edge[r][0] !== value_0 || after_edge[r][1] !== value_1) begin
        reset_kind[r]  = RESET_SYNC;
        reset_value[r] = after_edge[r][0];
        if (after_edge[r][1] !== after_edge[r][0]) begin
          report_error($sformatf("%s is only partly reset at the clock edge (0x%0h, 0x%0h)",
                                 register_name(r), after_edge[r][0], after_edge[r][1]));
          probe_failed = 1;
        end
        if (REG_INPUT_HELD[r])
          text = $sformatf("synchronous reset to 0x%0h", reset_value[r]);
        else
          text = $sformatf("0x%0h after the clock edge (synchronous reset, or no reset with its input at that value)",
                           reset_value[r]);
      end else begin
        reset_kind[r]  = RESET_NONE;
        reset_value[r] = 'x;
        text = "no reset";
      end
      if (REG_LATE[r])
        $display("probe: %s has %s, reached 0.1 ns after the write edge", register_name(r), text);
      else
        $display("probe: %s has %s, reached 0.1 ns before the write edge", register_name(r), text);
    end
  endtask

  // Slice SRAMs

  bit [REGS-1:0] entry_early_sets[8];
  int            entry_trials;
  int            entry_trials_failed;
  int            entry_writes_refused;

  function automatic bit [REGS-1:0] entry_early(int set);
    bit [REGS-1:0] early;
    early                = '0;
    early[REG_ACC_WRITE] = set[0];
    early[REG_ACC_ADDR]  = set[1];
    early[REG_ACC_WDATA] = set[2];
    return early;
  endfunction

  function automatic string early_text(bit [REGS-1:0] early);
    string text;
    text = "";
    for (int r = 0; r < REGS; r++)
      if (early[r])
        text = {text, text == "" ? "" : ", ", register_name(r)};
    return text == "" ? "no register early" : {text, " early"};
  endfunction

  function automatic logic [31:0] mark_word(int slice, int index);
    if (index == 0)
      return 32'h0000_AAAA ^ (32'(slice) << 24);
    return 32'h0000_7777 ^ (32'(slice) << 24) ^ (32'(index) << 16);
  endfunction

  // Every word of every slice SRAM as copied before the reset, except the target,
  // which holds its old or its new word
  function automatic int compare_slices(string where, int slice, int index, logic [31:0] old_word,
                                        logic [31:0] new_word, bit must_be_new);
    int changed;
    changed = 0;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < ENTRIES; i++) begin
        logic [31:0] word_before;
        logic [31:0] word_after;
        word_before = slice_words[0][s][i];
        word_after  = slice_words[1][s][i];
        if (s == slice && i == index) begin
          if (word_after !== new_word && (must_be_new || word_after !== old_word)) begin
            report_error($sformatf("%s: SRAM of slice %0d word %0d holds 0x%08h, old 0x%08h, new 0x%08h",
                                   where, s, i, word_after, old_word, new_word));
            changed++;
          end
        end else if (word_after !== word_before) begin
          report_error($sformatf("%s: SRAM of slice %0d word %0d changed from 0x%08h to 0x%08h",
                                 where, s, i, word_before, word_after));
          changed++;
        end
      end
    return changed;
  endfunction

  task automatic check_entry(string where, int slice, int index, logic [31:0] expected,
                             inout int failed);
    logic [31:0] value;
    read_taken(entry_address(slice, index), value);
    if (value != expected) begin
      report_error($sformatf("%s: ENTRY[%0d][%0d] reads 0x%08h, last written 0x%08h", where, slice,
                             index, value, expected));
      failed++;
    end
  endtask

  // The words at 0 and 0x1FF of the slice, the old word, and a write to 0x1FF (or 0)
  // just word_before, then the new word with evt_rst_n at its write edge
  task automatic entry_trial(int slice, int index, logic [31:0] old_word, logic [31:0] new_word,
                             bit [REGS-1:0] early);
    logic [15:0] address;
    logic [31:0] response;
    logic [31:0] value;
    bit          refused;
    bit          responded;
    int          failed;
    int          last_index;
    string       where;

    address    = entry_address(slice, index);
    last_index = index == 'h1FF ? 0 : 'h1FF;
    where      = $sformatf("ENTRY[%0d][%0d] write with %s", slice, index, early_text(early));
    failed     = 0;
    entry_trials++;

    if (index != 0)
      write_taken(entry_address(slice, 0), mark_word(slice, 0));
    write_taken(address, old_word);
    write_taken(entry_address(slice, last_index), mark_word(slice, last_index));

    watch_early       = early;
    entry_watch_slice = slice;
    watch_hit         = 0;
    watch_done        = 0;
    entry_watch       = 1;
    ring.wait_cycles(2);
    fork
      ring.access(1, address, new_word, response, refused, responded, 200);
      wait_watch(where);
    join
    if (!watch_hit) begin
      entry_trials_failed++;
      return;
    end
    if (hit_address != 9'(index) || hit_data[31:0] != new_word)
      report_error($sformatf("%s: the watched edge writes 0x%08h at %0d", where, hit_data[31:0],
                             hit_address));
    if (!responded) begin
      report_error($sformatf("%s: no response", where));
      failed++;
    end
    if (refused)
      entry_writes_refused++;

    // Read back first, then repeat a refused write as software does
    read_after_reset(address, value);
    if (value != new_word && (!refused || value != old_word)) begin
      report_error($sformatf("%s: ENTRY reads 0x%08h after a %s write (old 0x%08h, new 0x%08h)",
                             where, value, refused ? "refused" : "taken", old_word, new_word));
      failed++;
    end
    if (index != 0 && last_index != 0)
      check_entry(where, slice, 0, mark_word(slice, 0), failed);
    check_entry(where, slice, last_index, mark_word(slice, last_index), failed);
    copy_memories(1);
    #0.001;
    failed += compare_slices(where, slice, index, old_word, new_word, !refused);

    if (refused) begin
      write_taken(address, new_word);
      check_entry({where, ", repeated"}, slice, index, new_word, failed);
      copy_memories(1);
      #0.001;
      failed += compare_slices({where, ", repeated"}, slice, index, old_word, new_word, 1);
    end
    if (failed != 0)
      entry_trials_failed++;
    $display("%s: %s, %s", where, refused ? "answered with the error bit" : "answered good",
             failed != 0 ? "FAILED" : "passed");
  endtask

  // Slice, index, old and new word; the first is ENTRY[0][5] over ENTRY[0][0]
  task automatic entry_trials_all();
    int          slices[5]    = '{0, 0, 4, 8, 2};
    int          indices[5]   = '{5, 'h0A3, 'h1FF, 'h100, 0};
    logic [31:0] old_words[5] = '{32'h0000_5555, 32'h1234_5678, 32'hFFFF_0000, 32'hA5A5_A5A5,
                                  32'h1111_1111};
    logic [31:0] new_words[5] = '{32'h0000_BBBB, 32'hEDCB_A987, 32'h0000_FFFF, 32'h5A5A_5A5A,
                                  32'hFFFF_FFFF};
    for (int t = 0; t < 5; t++)
      for (int set = 7; set >= 0; set--)
        entry_trial(slices[t], indices[t], old_words[t], new_words[t], entry_early(set));
  endtask

  // Log SRAMs

  int log_trials;
  int log_trials_failed;

  localparam int  LOG_ENTRIES      = 40;
  localparam int  LOG_FIRST_OFFSET = 48;
  localparam byte LOG_CODE         = 8'h3D;

  // Slice 0 fires one entry per cycle, with channels that are disabled, so each gives
  // a fired record and no pulse. Every other list is empty.
  task automatic load_log_entries();
    for (int i = 0; i < LOG_ENTRIES; i++)
      write_taken(entry_address(0, i),
                  pack_entry(make_entry(LOG_FIRST_OFFSET + i, (7 * i) % 64, 8'h01 << (i % 8))));
    write_taken(entry_address(0, LOG_ENTRIES), '0);
    for (int s = 1; s < SLICES; s++)
      write_taken(entry_address(s, 0), '0);
  endtask

  function automatic int compare_logs(string where, int address, logic [63:0] new_record);
    int changed;
    changed = 0;
    for (int i = 0; i < LOG_DEPTH; i++) begin
      logic [63:0] word_before;
      logic [63:0] word_after;
      word_before = {log_words[0][1][i], log_words[0][0][i]};
      word_after  = {log_words[1][1][i], log_words[1][0][i]};
      if (i == address) begin
        if (word_after !== word_before && word_after !== new_record) begin
          report_error($sformatf("%s: log word %0d holds 0x%016h, old 0x%016h, new 0x%016h", where,
                                 i, word_after, word_before, new_record));
          changed++;
        end
      end else if (word_after !== word_before) begin
        report_error($sformatf("%s: log word %0d changed from 0x%016h to 0x%016h", where, i, word_before,
                               word_after));
        changed++;
      end
    end
    return changed;
  endfunction

  task automatic log_trial(int record, bit [REGS-1:0] early, int shot);
    rx_word_t    words[$];
    logic [31:0] status;
    logic [63:0] previous;
    int          failed;
    string       where;

    where  = $sformatf("log record %0d with %s", record, early_text(early));
    failed = 0;
    log_trials++;

    write_taken(ADDR_CTRL, 32'h1);
    evr_stream::shot_message(words, 16'(shot), LOG_CODE);
    stream.send(words);
    wait_status(32'h23, 32'h21, "an announced armed shot");

    watch_early      = early;
    log_watch_record = record;
    watch_hit        = 0;
    watch_done       = 0;
    log_watch        = 1;
    stream.push(evr_stream::event_word(LOG_CODE));
    stream.drain();
    wait_watch(where);
    if (!watch_hit) begin
      log_trials_failed++;
      return;
    end

    // The records before it belong to this shot, so the case is what it is meant to be
    previous = {log_words[0][1][record - 1], log_words[0][0][record - 1]};
    if (previous[63] !== 1'b0 || previous[10:0] !== 11'(shot) ||
        hit_data[10:0] !== 11'(shot) || hit_address != 9'(record))
      report_error($sformatf("%s: record 0x%016h at %0d is written after 0x%016h", where, hit_data,
                             hit_address, previous));

    read_after_reset(ADDR_STATUS, status);
    if (int'(status[1:0]) != STATE_IDLE)
      report_error($sformatf("%s: state %0d after evt_rst_n", where, status[1:0]));
    copy_memories(1);
    #0.001;
    failed = compare_logs(where, record, hit_data);
    if (failed != 0)
      log_trials_failed++;
    $display("%s: %s", where, failed != 0 ? "FAILED" : "passed");
    wait_running();
  endtask

  // A first shot runs to its last record with no register early, so that every
  // address checked later holds a record of an earlier shot and not the SRAM's start
  task automatic log_trials_all();
    int records[3] = '{3, 17, 30};
    int shot;
    shot = 100;
    load_log_entries();
    log_trial(LOG_ENTRIES - 1, '0, shot);
    shot++;
    foreach (records[i])
      for (int set = 3; set >= 0; set--) begin
        bit [REGS-1:0] early;
        early               = '0;
        early[REG_LOG_ADDR]  = set[0];
        early[REG_LOG_WDATA] = set[1];
        log_trial(records[i], early, shot);
        shot++;
      end
  endtask

  // Main sequence

  initial begin
    #1;
    #(6_000_000.0);
    report_error("watchdog: still running after 6 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    realtime period_ns;
    int      seed;
    int      offset_ps;

    error_count          = 0;
    entry_trials         = 0;
    entry_trials_failed  = 0;
    entry_writes_refused = 0;
    log_trials           = 0;
    log_trials_failed    = 0;
    evt_before_edge      = 0;
    copy_request         = 0;
    period_ns            = 9.09;
    seed                 = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // clk_rx a few picoseconds off clk_evt, the phase of clk_evt random
    offset_ps   = (seed % 2 == 0 ? -1 : 1) * (1 + seed % 3);
    evt_period  = $floor(period_ns * 1000.0 + 0.5) / 1000.0;
    evt_high    = $floor(evt_period * 500.0) / 1000.0;
    rx_period   = evt_period + offset_ps / 1000.0;
    ring_period = 40.0;
    evt_phase   = 1.2 + $urandom_range(0, int'(evt_period * 1000.0) - 1) / 1000.0;
    $display("clk_evt %.3f ns, first edge at %.3f ns, clk_rx %.3f ns", evt_period, evt_phase + 0.1,
             rx_period);

    power_on();
    wait_running();
    probe_resets();

    if (!probe_failed) begin
      entry_trials_all();
      log_trials_all();
    end

    ring.wait_cycles(20);
    ring.expect_quiet("at the end");
    $display("reset_skew seed %0d: %0d of %0d ENTRY trials failed (%0d writes answered with the error bit), %0d of %0d log trials failed, %0d errors",
             seed, entry_trials_failed, entry_trials, entry_writes_refused, log_trials_failed,
             log_trials, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
