// Scan shift through every chain of the final netlist, in shift mode

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;
  localparam int MAX_LENGTH = 4096;

  logic scan_clk = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_evt = 1'b0;
  logic clk_ring = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #25.0 scan_clk = ~scan_clk;
  always #4.545 clk_rx = ~clk_rx;
  always #4.545 clk_evt = ~clk_evt;
  always #20.0 clk_ring = ~clk_ring;

  // Shift mode, resets inactive, functional inputs quiet
  balaton_evr dut (
    .clk_rx         (clk_rx),
    .rx_rst_n       (1'b1),
    .rx_data        (16'h0000),
    .rx_k           (2'b00),
    .clk_evt        (clk_evt),
    .evt_rst_n      (1'b1),
    .evt_pll_locked (1'b0),
    .clk_ring       (clk_ring),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ilk_permit     (8'h00),
    .trig_pulse     (),
    .trig_code      (),
    .scan_clk       (scan_clk),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .test_domain    (2'b00),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths and inversions as the layout has them (+length3=1801)
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN];
  int errors [CHAINS];
  int longest;

  initial begin
    bit [15:0] lfsr [CHAINS];
    bit failed;
    int value;

    // Each chain gets a pseudo-random pattern of its own
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $fatal(1, "no usable length for chain %0d", chain);
      end
      inverted[chain] = $value$plusargs($sformatf("inverted%0d=%%d", chain), value) && value != 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 4099);
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN; bit_index++) begin
        pattern[chain][bit_index] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      errors[chain] = 0;
    end

    // The fast clocks run first, so that each controller clears its pulse
    // window. Bit k then goes in before rising edge k, and after edge k
    // scan_out shows the bit that went in chain length edges earlier.
    #200;
    @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_index = 0; edge_index < longest + PATTERN; edge_index++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = edge_index + 1 - length[chain];
        if (sent >= 0 && sent < PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][sent] ^ inverted[chain])) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], PATTERN);
      failed |= errors[chain] != 0;
    end
    if (failed) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
