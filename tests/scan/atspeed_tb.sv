// One at-speed transition pattern through one fast domain of the final netlist

`timescale 1ns/1ps

module atspeed_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam realtime FAST_PERIOD = 9.09;
  localparam realtime SCAN_HALF = 25.0;
  localparam realtime SCAN_EN_BUDGET = 30.0;

  logic scan_clk = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_evt = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b1;
  logic [1:0] test_domain = 2'd0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // The fast clocks are asynchronous, so clk_evt runs a third of a period
  // behind clk_rx
  always #(FAST_PERIOD / 2) clk_rx = ~clk_rx;
  initial begin
    #(FAST_PERIOD / 3);
    forever #(FAST_PERIOD / 2) clk_evt = ~clk_evt;
  end
  always #20.0 clk_ring = ~clk_ring;

  // Test mode, resets inactive, functional inputs held
  balaton_evr dut (
    .clk_rx         (clk_rx),
    .rx_rst_n       (1'b1),
    .rx_data        (16'h3C5A),
    .rx_k           (2'b01),
    .clk_evt        (clk_evt),
    .evt_rst_n      (1'b1),
    .evt_pll_locked (1'b1),
    .clk_ring       (clk_ring),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'h96),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ilk_permit     (8'hA5),
    .trig_pulse     (),
    .trig_code      (),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (1'b1),
    .test_domain    (test_domain),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Controller outputs
  wire rx_clock = dut.\u_clkctl_rx.u_clock_or .X;
  wire evt_clock = dut.\u_clkctl_evt.u_clock_or .X;
  wire ring_clock = dut.\u_clkmux_ring.u_clock_or .X;

  // Clock edges in the capture window
  // Each rising edge also keeps its delay from the clock port, which is zero
  // without the layout's delays.
  bit capture_window = 1'b0;
  realtime rx_port_rise = 0.0;
  realtime evt_port_rise = 0.0;
  realtime rx_rises [$];
  realtime evt_rises [$];
  realtime rx_delays [$];
  realtime evt_delays [$];
  int ring_rises = 0;
  int rx_falls = 0;
  int evt_falls = 0;

  always @(posedge clk_rx) rx_port_rise = $realtime;
  always @(posedge clk_evt) evt_port_rise = $realtime;
  always @(posedge rx_clock) begin
    if (capture_window) begin
      rx_rises.push_back($realtime);
      rx_delays.push_back($realtime - rx_port_rise);
    end
  end
  always @(posedge evt_clock) begin
    if (capture_window) begin
      evt_rises.push_back($realtime);
      evt_delays.push_back($realtime - evt_port_rise);
    end
  end
  always @(posedge ring_clock) if (capture_window) ring_rises++;
  always @(negedge rx_clock) if (capture_window) rx_falls++;
  always @(negedge evt_clock) if (capture_window) evt_falls++;

  int domain;
  bit timed;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit captured [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH];
  logic unload [CHAINS][MAX_LENGTH];
  int longest;
  string expected_text [CHAINS];
  string problems [$];

  function automatic string bit_text(logic value);
    return (value === 1'b1) ? "1" : (value === 1'b0) ? "0" : (value === 1'bz) ? "z" : "x";
  endfunction

  initial begin
    string sdf_file;
    string unload_file;
    string expected_file;
    string results_file;
    string summary;
    realtime fall_time;
    bit [15:0] lfsr;
    int value;
    int captured_flops;
    int changed;
    int unknown;
    int wrong;

    // Domain, chains and files
    if (!$value$plusargs("domain=%d", domain) || !(domain inside {1, 2})) begin
      $fatal(1, "+domain must be 1 (clk_rx) or 2 (clk_evt)");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $fatal(1, "no usable length for chain %0d", chain);
      end
      inverted[chain] = $value$plusargs($sformatf("inverted%0d=%%d", chain), value) && value != 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
      captured[chain] = (domain == 1) ? (chain == 0) : (chain >= 2);
    end
    timed = $value$plusargs("sdf=%s", sdf_file);
    if (timed) begin
      $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
    end

    // Pattern of the domain
    // Each chain gets a pseudo-random fill, and a chain shorter than the
    // longest keeps the last bits shifted in.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 4099) ^ 16'(domain * 257);
      for (int bit_index = 0; bit_index < longest; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    // Shift in
    // The fast clocks run first, so that each controller clears its window.
    test_domain = 2'(domain);
    #200;
    for (int bit_index = 0; bit_index < longest; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][bit_index];
      end
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end

    // Launch and capture
    // scan_clk stays low from here until the first unload edge.
    #(SCAN_HALF);
    capture_window = 1'b1;
    fall_time = $realtime;
    scan_en = 1'b0;
    #(30 * FAST_PERIOD);
    scan_en = 1'b1;
    #(2 * SCAN_HALF);

    // Shift out
    // Position 0 is the flop next to scan_out. Each bit is read just before
    // the edge that replaces it.
    scan_in = '0;
    for (int bit_index = 0; bit_index < longest; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload[chain][bit_index] = scan_out[chain];
      end
      capture_window = 1'b0;
      scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      #(SCAN_HALF);
    end

    // Clock pulses
    // The launch comes 10 fast cycles after the first fast edge that sees
    // scan_en low. With zero delay that edge is within one cycle of the
    // fall, and with the layout's delays scan_en may take up to its shift
    // budget to get there.
    begin
      realtime rises [$];
      realtime delays [$];
      int falls;
      int other_rises;
      real latest;
      rises = (domain == 1) ? rx_rises : evt_rises;
      delays = (domain == 1) ? rx_delays : evt_delays;
      falls = (domain == 1) ? rx_falls : evt_falls;
      other_rises = (domain == 1) ? evt_rises.size() : rx_rises.size();
      latest = timed ? 11.0 + SCAN_EN_BUDGET / FAST_PERIOD : 11.0;
      if (rises.size() != 2 || falls != 2) begin
        problems.push_back($sformatf("%0d rising and %0d falling edges at the domain clock", rises.size(), falls));
        summary = "";
      end else begin
        realtime spacing;
        real launch_cycles;
        spacing = rises[1] - rises[0];
        launch_cycles = (rises[0] - fall_time) / FAST_PERIOD;
        summary = $sformatf("launch %.2f fast cycles after scan_en fell and %.3f ns after its clock port, capture %.3f ns later",
                            launch_cycles, delays[0], spacing);
        if (timed ? delays[0] < 0.05 : delays[0] != 0.0) begin
          problems.push_back($sformatf("launch %.3f ns after its clock port, so the delays are %s",
                                       delays[0], timed ? "missing" : "not zero"));
        end
        if (spacing < FAST_PERIOD - 0.01 || spacing > FAST_PERIOD + 0.01) begin
          problems.push_back($sformatf("launch and capture %.3f ns apart", spacing));
        end
        if (launch_cycles <= 10.0 || launch_cycles > latest) begin
          problems.push_back($sformatf("launch %.2f fast cycles after scan_en fell", launch_cycles));
        end
      end
      if (other_rises != 0 || ring_rises != 0) begin
        problems.push_back($sformatf("%0d pulses at the other fast domain and %0d at the ring domain", other_rises, ring_rises));
      end
    end

    // Unload against the pattern
    // A chain of another domain must shift the pattern through untouched. A
    // captured chain must differ from it somewhere, or the capture did nothing.
    captured_flops = 0;
    changed = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_changed;
      int chain_unknown;
      int chain_wrong;
      chain_changed = 0;
      chain_unknown = 0;
      chain_wrong = 0;
      for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
        logic loaded;
        bit known;
        loaded = pattern[chain][longest - length[chain] + bit_index] ^ inverted[chain];
        known = !$isunknown(unload[chain][bit_index]);
        chain_wrong += (unload[chain][bit_index] !== loaded);
        chain_changed += known && (unload[chain][bit_index] !== loaded);
        chain_unknown += !known;
      end
      if (captured[chain]) begin
        $display("chain %0d: %0d flops captured, %0d changed, %0d unknown", chain, length[chain], chain_changed, chain_unknown);
        captured_flops += length[chain];
        changed += chain_changed;
        unknown += chain_unknown;
        if (chain_changed == 0) begin
          problems.push_back($sformatf("the capture changed no flop of chain %0d", chain));
        end
      end else begin
        $display("chain %0d: %0d flops shifted through, %0d bits wrong", chain, length[chain], chain_wrong);
        if (chain_wrong != 0) begin
          problems.push_back($sformatf("chain %0d of another domain changed in %0d bits", chain, chain_wrong));
        end
      end
    end
    summary = $sformatf("%s%s%0d flops captured, %0d changed, %0d unknown", summary, (summary == "") ? "" : ", ",
                        captured_flops, changed, unknown);

    // Unload kept for the other run
    if ($value$plusargs("unload=%s", unload_file)) begin
      int file;
      file = $fopen(unload_file, "w");
      if (file == 0) begin
        $fatal(1, "cannot write %s", unload_file);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        string text;
        text = "";
        for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
          text = {text, bit_text(unload[chain][bit_index])};
        end
        $fdisplay(file, "%0d %s", chain, text);
      end
      $fclose(file);
    end

    // Unload against the reference run
    // Bits must match exactly, unknown ones included.
    if ($value$plusargs("expected=%s", expected_file)) begin
      int file;
      file = $fopen(expected_file, "r");
      if (file == 0) begin
        $fatal(1, "cannot read %s", expected_file);
      end
      wrong = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        string text;
        int chain_wrong;
        if ($fscanf(file, "%d %s", index, text) != 2 || index != chain || text.len() != length[chain]) begin
          $fatal(1, "%s does not hold chain %0d with %0d bits", expected_file, chain, length[chain]);
        end
        expected_text[chain] = text;
        chain_wrong = 0;
        for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
          chain_wrong += (bit_text(unload[chain][bit_index]) != text.substr(bit_index, bit_index));
        end
        if (chain_wrong != 0) begin
          $display("chain %0d: %0d bits differ from the reference run", chain, chain_wrong);
        end
        wrong += chain_wrong;
      end
      $fclose(file);
      summary = $sformatf("%s, %0d bits differ from the reference run", summary, wrong);
      if (wrong != 0) begin
        problems.push_back($sformatf("%0d bits differ from the reference run", wrong));
      end
    end

    // Results for the hand-off
    // Character k of each string is the bit of the flop k places from
    // scan_out: the k-th bit unloaded, and the k-th of the bits shifted in
    // that stay in the chain.
    if ($value$plusargs("results=%s", results_file)) begin
      int file;
      realtime rises [$];
      realtime delays [$];
      string clock_name;
      file = $fopen(results_file, "w");
      if (file == 0) begin
        $fatal(1, "cannot write %s", results_file);
      end
      rises = (domain == 1) ? rx_rises : evt_rises;
      delays = (domain == 1) ? rx_delays : evt_delays;
      clock_name = (domain == 1) ? "clk_rx" : "clk_evt";
      $fdisplay(file, "domain %0d %s", domain, clock_name);
      $fdisplay(file, "scan_en_fall %.3f ns", fall_time);
      foreach (rises[index]) begin
        $fdisplay(file, "pulse %0d %.3f ns, %.3f ns after scan_en fell, %.3f ns after the %s port edge", index + 1,
                  rises[index], rises[index] - fall_time, delays[index], clock_name);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        string shifted;
        string unloaded;
        shifted = "";
        unloaded = "";
        for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
          shifted = {shifted, pattern[chain][longest - length[chain] + bit_index] ? "1" : "0"};
          unloaded = {unloaded, bit_text(unload[chain][bit_index])};
        end
        $fdisplay(file, "chain %0d %s", chain, captured[chain] ? "captured" : "shifted_through");
        $fdisplay(file, "  shifted_in %s", shifted);
        $fdisplay(file, "  expected   %s", (expected_text[chain] == "") ? "-" : expected_text[chain]);
        $fdisplay(file, "  unloaded   %s", unloaded);
      end
      $fclose(file);
    end

    if (problems.size() != 0) begin
      summary = problems[0];
      for (int index = 1; index < problems.size(); index++) begin
        summary = {summary, ", ", problems[index]};
      end
      $display("ATSPEED FAIL domain %0d: %s", domain, summary);
      $fatal(1, "at-speed pattern failed");
    end
    $display("ATSPEED PASS domain %0d: %s", domain, summary);
    $finish;
  end

endmodule

// SRAM contents
// Words that no shift cycle wrote would read as unknown and hide the captured
// bits behind them, so every SRAM starts filled.
module atspeed_memory_fill;

  initial begin
    for (int word = 0; word < 512; word++) begin
      sky130_sram_2kbyte_1rw1r_32x512_8.mem[word] = 32'h9E3779B9 * (word + 1);
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 atspeed_memory_fill u_fill ();
