// Permit synchronizers, with a registered copy for the slice decisions
module evr_interlock_gate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] ilk_permit,
  output logic [7:0] permit_now,
  output logic [7:0] permit_decision
);

  evr_sync #(
    .WIDTH(8)
  ) u_permit_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ilk_permit),
    .q    (permit_now)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit_decision <= '0;
    end else begin
      permit_decision <= permit_now;
    end
  end

endmodule
