// Reset synchronizer: asynchronous assert, two-flop release
module evr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test mode hands the pin straight to the domain so scan patterns control reset
  assign rst_n = test_mode ? rst_n_in : stage2_q;

endmodule
