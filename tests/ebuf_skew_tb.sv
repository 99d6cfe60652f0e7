// rx_rst_n at an elastic buffer write edge, reaching the write side's registers at different times

`timescale 1ns / 1ps

module ebuf_skew_tb;

  // Clocks
  realtime rx_period;
  realtime rx_high;
  realtime evt_period;
  realtime evt_high;
  realtime evt_phase;

  logic clk_rx;
  logic clk_evt;
  bit   rx_before_edge;

  // Decoder and buffer as the top connects them
  logic        rx_rst_n;
  logic        evt_rst_n;
  logic        rx_reset_n;
  logic        evt_reset_n;
  logic [15:0] rx_data;
  logic [1:0]  rx_k;
  logic        link_up;
  logic        word_valid;
  logic [3:0]  word_tag;
  logic [15:0] word_data;
  logic        pll_locked;
  logic [3:0]  depth;
  logic        rd_valid;
  logic [3:0]  rd_tag;
  logic [15:0] rd_data;
  logic        running;
  logic        restart;
  logic [4:0]  fill;
  logic        link_up_sync;

  evr_reset_sync u_rstsync_rx (
    .clk       (clk_rx),
    .rst_n_in  (rx_rst_n),
    .test_mode (1'b0),
    .rst_n     (rx_reset_n)
  );

  evr_reset_sync u_rstsync_evt (
    .clk       (clk_evt),
    .rst_n_in  (evt_rst_n),
    .test_mode (1'b0),
    .rst_n     (evt_reset_n)
  );

  evr_stream_decoder u_decoder (
    .clk        (clk_rx),
    .rst_n      (rx_reset_n),
    .rx_data    (rx_data),
    .rx_k       (rx_k),
    .link_up    (link_up),
    .word_valid (word_valid),
    .word_tag   (word_tag),
    .word_data  (word_data)
  );

  evr_elastic_buffer u_ebuf (
    .wr_clk       (clk_rx),
    .wr_rst_n     (rx_reset_n),
    .wr_valid     (word_valid),
    .wr_tag       (word_tag),
    .wr_data      (word_data),
    .wr_link_up   (link_up),
    .rd_clk       (clk_evt),
    .rd_rst_n     (evt_reset_n),
    .pll_locked   (pll_locked),
    .depth        (depth),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_data      (rd_data),
    .running      (running),
    .restart      (restart),
    .fill         (fill),
    .link_up_sync (link_up_sync)
  );

  // clk_rx toggles rx_before_edge 0.1 ns ahead of every rising edge. Both halves of
  // each clock are whole picoseconds, so the edges keep their exact times.
  initial begin
    clk_rx = 1'b0;
    #1;
    forever begin
      rx_before_edge = ~rx_before_edge;
      #0.1;
      clk_rx = 1'b1;
      #(rx_high);
      clk_rx = 1'b0;
      #(rx_period - rx_high - 0.1);
    end
  end

  initial begin
    clk_evt = 1'b0;
    #1;
    #(evt_phase - 1.0);
    forever begin
      clk_evt = 1'b1;
      #(evt_high);
      clk_evt = 1'b0;
      #(evt_period - evt_high);
    end
  end

  initial begin
    rx_rst_n   = 1'b0;
    evt_rst_n  = 1'b0;
    pll_locked = 1'b1;
    depth      = 4'd8;
  end

  // Errors
  int error_count;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR %.3f ns: %s", $realtime, message);
    if (error_count == 61)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  // Stream
  // Commas bring the link up, then every word is a data word that carries its own
  // number. The decoder passes each one on as one word, tagged as an event when its
  // low byte is not 0. sent holds what the decoder must give for every word driven.
  localparam logic [19:0] COMMA_WORD = {4'd0, 16'h00BC};

  int          stream_commas;
  logic [15:0] word_number;
  bit          recording;
  logic [19:0] sent[$];

  initial begin
    stream_commas = 1 << 30;
    word_number   = 16'd1;
    recording     = 0;
    rx_k          = 2'b01;
    rx_data       = 16'h00BC;
  end

  always @(negedge clk_rx) begin
    logic [19:0] expected;
    if (stream_commas > 0) begin
      rx_k     = 2'b01;
      rx_data  = 16'h00BC;
      expected = COMMA_WORD;
      stream_commas--;
    end else begin
      rx_k     = 2'b00;
      rx_data  = word_number;
      expected = {word_number[7:0] != 8'd0 ? 4'd1 : 4'd0, word_number};
      word_number++;
    end
    if (recording)
      sent.push_back(expected);
  end

  // Read side
  // Each word read is kept with the number of clk_evt edges since rx_rst_n fell
  // (0 before it)
  logic [19:0] delivered[$];
  int          delivered_edge[$];
  bit          reset_seen;
  int          edges_since_reset;

  always @(posedge clk_evt)
    if (reset_seen)
      edges_since_reset++;

  always @(negedge clk_evt) begin
    if (recording) begin
      if ($isunknown(rd_valid)) begin
        report_error("rd_valid is unknown");
      end else if (rd_valid) begin
        delivered.push_back({rd_tag, rd_data});
        delivered_edge.push_back(reset_seen ? edges_since_reset : 0);
      end
    end
  end

  // Registers of the write side
  localparam int REG_COUNT   = 0;
  localparam int REG_GRAY    = 1;
  localparam int REG_TAG     = 2;
  localparam int REG_DATA    = 3;
  localparam int REG_RUNNING = 4;
  localparam int REG_VALID   = 5;
  localparam int REGS        = 6;

  localparam int REG_WIDTH[REGS] = '{5, 5, 3, 16, 1, 1};

  // The valid flag and the running flag take the reset after the write edge
  localparam bit REG_LATE[REGS] = '{0, 0, 0, 0, 1, 1};

  // The probe holds each register's input at the probe value across the clock edge,
  // so that a register without reset is not taken for one with a synchronous reset.
  // The count and pointer hold with wr_valid low. out_valid_q's input stays as the
  // reset leaves it.
  localparam bit REG_INPUT_HELD[REGS] = '{1, 1, 1, 1, 1, 0};

  typedef enum int {
    RESET_ASYNC,
    RESET_SYNC,
    RESET_NONE
  } reset_kind_e;

  reset_kind_e reset_kind[REGS];
  logic [63:0] reset_value[REGS];
  bit          probe_failed;
  logic [63:0] held[REGS];
  logic [63:0] input_held[REGS];

  function automatic logic [63:0] width_mask(int index);
    return (64'd1 << REG_WIDTH[index]) - 64'd1;
  endfunction

  function automatic string register_name(int index);
    case (index)
      REG_COUNT:   return "u_ebuf.wr_count_q";
      REG_GRAY:    return "u_ebuf.wr_gray_q";
      REG_TAG:     return "u_decoder.out_tag_q";
      REG_DATA:    return "u_decoder.out_data_q";
      REG_RUNNING: return "u_ebuf.wr_running_q";
      default:     return "u_decoder.out_valid_q";
    endcase
  endfunction

  function automatic logic [63:0] register_value(int index);
    case (index)
      REG_COUNT:   return 64'(u_ebuf.wr_count_q);
      REG_GRAY:    return 64'(u_ebuf.wr_gray_q);
      REG_TAG:     return 64'(u_decoder.out_tag_q);
      REG_DATA:    return 64'(u_decoder.out_data_q);
      REG_RUNNING: return 64'(u_ebuf.wr_running_q);
      default:     return 64'(u_decoder.out_valid_q);
    endcase
  endfunction

  // Sets the register as its own clock edge would. A forced and released register
  // keeps the forced value in one simulator and takes its driver's again in another.
  task automatic deposit_register(int index, logic [63:0] value);
    case (index)
      REG_COUNT:   u_ebuf.wr_count_q = value[4:0];
      REG_GRAY:    u_ebuf.wr_gray_q = value[4:0];
      REG_TAG:     u_decoder.out_tag_q = value[2:0];
      REG_DATA:    u_decoder.out_data_q = value[15:0];
      REG_RUNNING: u_ebuf.wr_running_q = value[0];
      default:     u_decoder.out_valid_q = value[0];
    endcase
  endtask

  task automatic hold_register(int index, logic [63:0] value);
    held[index] = value;
    case (index)
      REG_COUNT:   force u_ebuf.wr_count_q = held[REG_COUNT][4:0];
      REG_GRAY:    force u_ebuf.wr_gray_q = held[REG_GRAY][4:0];
      REG_TAG:     force u_decoder.out_tag_q = held[REG_TAG][2:0];
      REG_DATA:    force u_decoder.out_data_q = held[REG_DATA][15:0];
      REG_RUNNING: force u_ebuf.wr_running_q = held[REG_RUNNING][0];
      default:     force u_decoder.out_valid_q = held[REG_VALID][0];
    endcase
  endtask

  task automatic free_register(int index);
    case (index)
      REG_COUNT:   release u_ebuf.wr_count_q;
      REG_GRAY:    release u_ebuf.wr_gray_q;
      REG_TAG:     release u_decoder.out_tag_q;
      REG_DATA:    release u_decoder.out_data_q;
      REG_RUNNING: release u_ebuf.wr_running_q;
      default:     release u_decoder.out_valid_q;
    endcase
  endtask

  task automatic hold_input(int index, logic [63:0] value);
    input_held[index] = value;
    case (index)
      REG_COUNT:   force word_valid = 1'b0;
      REG_TAG: begin
        force u_decoder.frame_check_q = 1'b0;
        force u_decoder.frame_tag_q = input_held[REG_TAG][2:0];
      end
      REG_DATA:    force u_decoder.frame_data_q = input_held[REG_DATA][15:0];
      REG_RUNNING: force word_valid = input_held[REG_RUNNING][0];
      default: ;
    endcase
  endtask

  task automatic free_input(int index);
    case (index)
      REG_COUNT:   release word_valid;
      REG_TAG: begin
        release u_decoder.frame_check_q;
        release u_decoder.frame_tag_q;
      end
      REG_DATA:    release u_decoder.frame_data_q;
      REG_RUNNING: release word_valid;
      default: ;
    endcase
  endtask

  // Probe
  // Each register is set to a value other than its reset value, rx_rst_n falls in the
  // middle of a cycle and one clock edge follows with rx_rst_n low. A register that
  // changes before the edge has an asynchronous reset, one that changes at the edge a
  // synchronous one. Two complementary values cover a reset value of either polarity.
  localparam int RX_RESET_CYCLES = 16;

  logic [63:0] after_assert[REGS][2];
  logic [63:0] after_edge[REGS][2];

  function automatic logic [63:0] probe_value(int index, bit invert);
    logic [63:0] value;
    value = invert ? ~64'h5555_5555_5555_5555 : 64'h5555_5555_5555_5555;
    return value & width_mask(index);
  endfunction

  task automatic probe_round(bit late, bit invert);
    @(negedge clk_rx);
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
    rx_rst_n = 1'b0;
    #0.1;
    for (int r = 0; r < REGS; r++)
      if (REG_LATE[r] == late)
        after_assert[r][invert] = register_value(r);
    @(posedge clk_rx);
    #0.1;
    for (int r = 0; r < REGS; r++)
      if (REG_LATE[r] == late) begin
        after_edge[r][invert] = register_value(r);
        free_input(r);
      end
    repeat (RX_RESET_CYCLES - 1)
      @(posedge clk_rx);
    @(negedge clk_rx);
    rx_rst_n = 1'b1;
    repeat (4)
      @(posedge clk_rx);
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
          report_error($sformatf("%s is only partly reset by rx_rst_n (0x%0h, 0x%0h)",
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

  // Reset with skew
  // Called 0.1 ns before write edge E. A register of the early set with an
  // asynchronous reset holds its reset value from E - 0.1 ns, one with a synchronous
  // reset loads it at E, and one without reset is left alone. rx_rst_n then falls at
  // E + 0.1 ns, which is where the valid and running flags see it, since the reset
  // synchronizer asserts at once. The forces end after the next edge, where the
  // register holds its reset value of its own.
  bit [REGS-1:0] skew_forced;

  // The storage as it stood before the write edge, and the word due at it
  logic [19:0] storage_before [16];
  logic [19:0] edge_word;
  int          edge_position;

  task automatic skewed_rx_reset(bit [REGS-1:0] early);
    foreach (storage_before[i])
      storage_before[i] = u_ebuf.storage_q[i];
    edge_word     = {word_tag, word_data};
    edge_position = int'(u_ebuf.wr_count_q[3:0]);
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
    rx_rst_n          = 1'b0;
    reset_seen        = 1;
    edges_since_reset = 0;
    @(posedge clk_rx);
    #0.1;
    for (int r = 0; r < REGS; r++)
      if (skew_forced[r])
        free_register(r);
    repeat (RX_RESET_CYCLES - 1)
      @(posedge clk_rx);
    @(negedge clk_rx);
    rx_rst_n = 1'b1;
  endtask

  // Write edge watch: an edge at which wr_valid is high and the count is at the position
  bit            watch;
  int            watch_position;
  bit [REGS-1:0] watch_early;
  bit            watch_hit;
  bit            watch_done;

  initial begin
    watch      = 0;
    watch_hit  = 0;
    watch_done = 0;
    forever begin
      @(rx_before_edge);
      if (watch && word_valid === 1'b1 && u_ebuf.wr_count_q[3:0] === 4'(watch_position)) begin
        watch     = 0;
        watch_hit = 1;
        skewed_rx_reset(watch_early);
        watch_done = 1;
      end
    end
  end

  // Trials

  function automatic string word_text(logic [19:0] word);
    if (word == COMMA_WORD)
      return "comma";
    return $sformatf("%0d/%0d", word[15:0], word[19:16]);
  endfunction

  function automatic string early_text(bit [REGS-1:0] early);
    string text;
    text = "";
    for (int r = 0; r < REGS; r++)
      if (early[r])
        text = {text, text == "" ? "" : ", ", register_name(r)};
    return text == "" ? "no register early" : {text, " early"};
  endfunction

  // The words read, which must be words sent, in order and each once
  function automatic bit check_delivered(string where);
    int first;
    int start;
    int found;
    first = -1;
    foreach (delivered[i])
      if (first < 0 && delivered[i] != COMMA_WORD)
        first = i;
    if (first < 0) begin
      report_error($sformatf("%s: the read side gives no numbered word", where));
      return 1;
    end
    found = -1;
    foreach (sent[j])
      if (found < 0 && sent[j] == delivered[first])
        found = j;
    start = found - first;
    if (found < 0 || start < 0) begin
      report_error($sformatf("%s: word %s read, never sent", where, word_text(delivered[first])));
      return 1;
    end
    foreach (delivered[i]) begin
      if (start + i >= sent.size() || delivered[i] != sent[start + i]) begin
        string text;
        text = "";
        for (int k = (i > 2 ? i - 2 : 0); k < delivered.size() && k < i + 3; k++)
          text = {text, " ", word_text(delivered[k])};
        report_error($sformatf("%s: words read ...%s, where %s was sent", where, text,
                               start + i < sent.size() ? word_text(sent[start + i]) : "nothing"));
        return 1;
      end
    end
    return 0;
  endfunction

  // Both sides start from reset with fill D, the link comes up, and once the read side
  // runs rx_rst_n meets the first write at the position
  task automatic trial(int depth_value, int position, bit [REGS-1:0] early, output bit wrong);
    string where;
    where = $sformatf("D = %0d, position %0d, %s", depth_value, position, early_text(early));
    wrong = 0;

    rx_rst_n      = 1'b0;
    evt_rst_n     = 1'b0;
    recording     = 0;
    reset_seen    = 0;
    stream_commas = 1 << 30;
    depth         = 4'(depth_value);
    repeat (4)
      @(posedge clk_evt);
    @(negedge clk_evt);
    evt_rst_n = 1'b1;
    repeat (4)
      @(posedge clk_rx);
    sent.delete();
    delivered.delete();
    delivered_edge.delete();
    recording     = 1;
    stream_commas = 6;
    @(negedge clk_rx);
    rx_rst_n = 1'b1;

    for (int i = 0; i < 200 && running !== 1'b1; i++)
      @(posedge clk_evt);
    if (running !== 1'b1) begin
      report_error($sformatf("%s: the read side does not start", where));
      wrong = 1;
      return;
    end
    repeat ($urandom_range(2, 12))
      @(posedge clk_rx);

    watch_position = position;
    watch_early    = early;
    watch_hit      = 0;
    watch_done     = 0;
    watch          = 1;
    for (int i = 0; i < 64 && !watch_hit; i++)
      @(posedge clk_rx);
    if (!watch_hit) begin
      watch = 0;
      report_error($sformatf("%s: no write at the position", where));
      wrong = 1;
      return;
    end
    wait (watch_done);
    repeat (8)
      @(posedge clk_evt);
    recording = 0;

    wrong = check_delivered(where);

    // Every stored word is as before, but for the word due at the edge, which
    // is written whole at its own position or not at all
    foreach (storage_before[i])
      if (u_ebuf.storage_q[i] !== storage_before[i] &&
          !(i == edge_position && u_ebuf.storage_q[i] === edge_word)) begin
        report_error($sformatf("%s: storage word %0d holds %s, was %s, the word due at position %0d was %s",
                               where, i, word_text(u_ebuf.storage_q[i]), word_text(storage_before[i]),
                               edge_position, word_text(edge_word)));
        wrong = 1;
      end
    foreach (delivered[i])
      if (delivered_edge[i] > 3) begin
        report_error($sformatf("%s: word %s read at clk_evt edge %0d after rx_rst_n", where,
                               word_text(delivered[i]), delivered_edge[i]));
        wrong = 1;
        break;
      end
    if (running !== 1'b0) begin
      report_error($sformatf("%s: the read side still runs with the write side reset", where));
      wrong = 1;
    end
  endtask

  // Early sets: all four, the write count and pointer together, each
  // alone, the output word alone, and none
  localparam int SETS = 6;
  localparam bit [3:0] EARLY_SETS[SETS] = '{4'b1111, 4'b0011, 4'b0001, 4'b0010, 4'b1100, 4'b0000};
  localparam int DEPTHS[3] = '{4, 8, 11};

  // Main sequence

  initial begin
    #1;
    #(2_000_000.0);
    report_error("watchdog: still running after 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    realtime period_ns;
    int      seed;
    int      offset_ps;
    int      trials;
    int      trials_wrong;

    error_count    = 0;
    rx_before_edge = 0;
    reset_seen     = 0;
    trials         = 0;
    trials_wrong   = 0;
    period_ns      = 9.09;
    seed           = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // clk_rx a few picoseconds off clk_evt, the phase of clk_evt random
    offset_ps  = (seed % 2 == 0 ? -1 : 1) * (1 + seed % 3);
    evt_period = $floor(period_ns * 1000.0 + 0.5) / 1000.0;
    evt_high   = $floor(evt_period * 500.0) / 1000.0;
    rx_period  = evt_period + offset_ps / 1000.0;
    rx_high    = $floor(rx_period * 500.0) / 1000.0;
    evt_phase  = 1.2 + $urandom_range(0, int'(evt_period * 1000.0) - 1) / 1000.0;
    $display("clk_rx %.3f ns, clk_evt %.3f ns, first clk_evt edge at %.3f ns", rx_period,
             evt_period, evt_phase);

    repeat (8)
      @(posedge clk_rx);
    @(negedge clk_rx);
    rx_rst_n = 1'b1;
    repeat (4)
      @(posedge clk_rx);
    probe_resets();

    if (!probe_failed) begin
      foreach (DEPTHS[d])
        for (int set = 0; set < SETS; set++) begin
          bit [REGS-1:0] early;
          string         positions;
          int            wrong_count;
          early       = REGS'(EARLY_SETS[set]);
          positions   = "";
          wrong_count = 0;
          for (int position = 0; position < 16; position++) begin
            bit wrong;
            trial(DEPTHS[d], position, early, wrong);
            trials++;
            if (wrong) begin
              wrong_count++;
              positions = {positions, $sformatf(" %0d", position)};
            end
          end
          trials_wrong += wrong_count;
          $display("D = %0d, %s: %0d of 16 positions wrong%s", DEPTHS[d], early_text(early),
                   wrong_count, positions);
        end
    end

    $display("ebuf_skew seed %0d: %0d of %0d trials wrong, %0d errors", seed, trials_wrong, trials,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
