// Ring domain clock: clk_ring in functional mode, scan_clk in test mode
module evr_ring_clock_mux (
  input  logic       clk_ring,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] test_domain,
  output logic       clk_out
);

  logic ring_enable;
  logic scan_enable;
  logic ring_gated;
  logic scan_gated;

  assign ring_enable = ~test_mode;
  assign scan_enable = test_mode & (scan_en | (test_domain == 2'd0));

  evr_clock_gate u_ring_gate (
    .clk         (clk_ring),
    .enable      (ring_enable),
    .test_enable (1'b0),
    .gated_clk   (ring_gated)
  );

  evr_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  sky130_fd_sc_hd__or2_4 u_clock_or (
    .A (ring_gated),
    .B (scan_gated),
    .X (clk_out)
  );

endmodule
