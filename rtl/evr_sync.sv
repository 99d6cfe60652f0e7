// Two-flop synchronizer
module evr_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               HAS_RESET   = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  if (HAS_RESET) begin : gen_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_q <= RESET_VALUE;
        stage2_q <= RESET_VALUE;
      end else begin
        stage1_q <= d;
        stage2_q <= stage1_q;
      end
    end
  end else begin : gen_no_reset
    // Neither stage is reset here: the ring side acknowledge must survive a
    // ring reset, and the clock controllers' inputs are flushed by the clock.
    always_ff @(posedge clk) begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
