// At-speed clock controller for one fast domain.
// In functional mode the fast clock passes through its gate, and in shift mode
// scan_clk passes through the other gate. In capture mode the fast gate opens for
// exactly two pulses, eight fast cycles after the synchronized fall of scan_en,
// and only in the domain that test_domain selects.
module evr_clock_ctrl #(
  parameter int DOMAIN = 1
) (
  input  logic       fast_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] test_domain,
  output logic       clk_out
);

  localparam logic [1:0] DOMAIN_CODE = 2'(DOMAIN);

  logic       test_mode_sync;
  logic       scan_en_sync;
  logic [8:0] delay_q;
  logic       pulse_window_q;
  logic       selected;
  logic       fast_enable;
  logic       scan_enable;
  logic       fast_gated;
  logic       scan_gated;

  // test_mode into the fast domain
  // The fast clock keeps running while test_mode changes, so the gate takes
  // test_mode from a register on its own clock. The enable then changes just
  // after a rising edge, never inside the gate latch's window.
  evr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0),
    .HAS_RESET   (0)
  ) u_test_mode_sync (
    .clk   (fast_clk),
    .rst_n (1'b1),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  // scan_en into the fast domain
  evr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0),
    .HAS_RESET   (0)
  ) u_scan_en_sync (
    .clk   (fast_clk),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // Pulse window
  // These flops have no reset and are not scanned. The delay is a chain that
  // fills with ones after the fall, so any power-up value, unknown ones in
  // simulation included, is flushed within nine cycles and never opens a window
  // of its own. The window is high in the ninth and tenth cycles after the fall.
  assign selected = test_mode_sync & (test_domain == DOMAIN_CODE);

  always_ff @(posedge fast_clk) begin
    if (scan_en_sync) begin
      delay_q        <= 9'd0;
      pulse_window_q <= 1'b0;
    end else begin
      delay_q        <= {delay_q[7:0], 1'b1};
      pulse_window_q <= selected & delay_q[6] & ~delay_q[8];
    end
  end

  // Gates and clock OR
  // Both terms of the fast enable change just after a rising edge, while the
  // gate latch is closed, so the gate passes whole high phases only. The scan
  // gate takes test_mode directly, since scan_clk is held low around a change.
  assign fast_enable = ~test_mode_sync | pulse_window_q;
  assign scan_enable = test_mode & scan_en;

  evr_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  evr_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  sky130_fd_sc_hd__or2_4 u_clock_or (
    .A (fast_gated),
    .B (scan_gated),
    .X (clk_out)
  );

endmodule
