// 32x512 two-port SRAM with a read data register on each port
module evr_sram (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_read_q;
  logic        p1_read_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE(0)
  ) u_macro (
    .clk0  (clk),
    .csb0  (~p0_en),
    .web0  (~p0_write),
    .wmask0(p0_wmask),
    .addr0 (p0_addr),
    .din0  (p0_wdata),
    .dout0 (p0_dout),
    .clk1  (clk),
    .csb1  (~p1_en),
    .addr1 (p1_addr),
    .dout1 (p1_dout)
  );

  // Read capture
  // The macro drives dout only after the falling edge of the cycle after the
  // request, and not at all for a write, so we capture at the end of that
  // cycle and only for reads. These flops carry no reset.
  always_ff @(posedge clk) begin
    p0_read_q <= p0_en & ~p0_write;
    p1_read_q <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= p0_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_read_q) begin
      p1_rdata <= p1_dout;
    end
  end

endmodule
