// No control output may be unknown after the resets, in four states, and a
// STATUS read over the ring returns no unknown bit

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHANNELS = 72;
  localparam realtime RESET_LENGTH = 4 * 40.0;
  localparam realtime WATCH = 4000.0;

  logic clk_rx = 1'b0;
  logic clk_evt = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic evt_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  wire [CHANNELS-1:0]   trig_pulse;
  wire [6*CHANNELS-1:0] trig_code;
  wire [7:0]            ring_out_data;
  wire                  ring_out_valid;
  logic [7:0]           ring_in_data = 8'h00;
  logic                 ring_in_valid = 1'b0;
  wire [15:0]           scan_out;

  always #4.545 clk_rx = ~clk_rx;
  always #4.545 clk_evt = ~clk_evt;
  always #20.0 clk_ring = ~clk_ring;

  // Functional mode, inputs quiet, permits up
  balaton_evr dut (
    .clk_rx         (clk_rx),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (16'h0000),
    .rx_k           (2'b00),
    .clk_evt        (clk_evt),
    .evt_rst_n      (evt_rst_n),
    .evt_pll_locked (1'b1),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ilk_permit     (8'hFF),
    .trig_pulse     (trig_pulse),
    .trig_code      (trig_code),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .test_domain    (2'b00),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  logic [7:0] request [8] = '{8'h00, 8'h02, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
  logic [7:0] response [8];
  int         received;

  initial begin
    int unknown;

    // All resets together from an unknown start, for the longest of their
    // minimum lengths (4 clk_ring cycles), unless +no_reset
    if (!$test$plusargs("no_reset")) begin
      rx_rst_n = 1'b0;
      evt_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    #(RESET_LENGTH);
    rx_rst_n = 1'b1;
    evt_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    unknown = 0;
    repeat (int'(WATCH / 9.09)) begin
      @(negedge clk_evt);
      if ($isunknown({trig_pulse, ring_out_valid, ring_out_data})) begin
        if (unknown == 0) begin
          $display("at %0.1f ns: trig_pulse %b ring_out_valid %b ring_out_data %b",
                   $realtime, trig_pulse, ring_out_valid, ring_out_data);
        end
        unknown++;
      end
    end
    if (unknown != 0) begin
      $fatal(1, "XCHECK FAIL: control outputs unknown in %0d cycles after the resets", unknown);
    end

    // STATUS read: hop count 0, read, address 0x0002, four data bytes
    foreach (request[i]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = request[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    received = 0;
    repeat (100) begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1 && received < 8) begin
        response[received] = ring_out_data;
        received++;
      end
    end
    if (received != 8) begin
      $fatal(1, "XCHECK FAIL: the STATUS read got %0d response bytes", received);
    end
    if ($isunknown({response[0], response[1], response[2], response[3],
                    response[4], response[5], response[6], response[7]})) begin
      $fatal(1, "XCHECK FAIL: the STATUS response has unknown bits: %h", {response[4], response[5], response[6], response[7]});
    end
    if (response[1] != 8'h82) begin
      $fatal(1, "XCHECK FAIL: the STATUS read was answered with command %h", response[1]);
    end
    $display("XCHECK PASS: control outputs known for %0.0f ns after the resets, STATUS reads %h with no unknown bit",
             WATCH, {response[4], response[5], response[6], response[7]});
    $finish;
  end

endmodule
