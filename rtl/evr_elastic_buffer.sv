// Elastic buffer from clk_rx to clk_evt, run at a fixed fill D.
// The write side stores every decoded word while the link is up and publishes a
// Gray write pointer. The read side flushes to the synchronized pointer, waits
// for a fill of D and then reads one word per cycle. It restarts the same way when
// the fill leaves D-1..D+1, when the PLL loses lock or when the write side stops.
module evr_elastic_buffer (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [3:0]  wr_tag,
  input  logic [15:0] wr_data,
  input  logic        wr_link_up,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        pll_locked,
  input  logic [3:0]  depth,
  output logic        rd_valid,
  output logic [3:0]  rd_tag,
  output logic [15:0] rd_data,
  output logic        running,
  output logic        restart,
  output logic [4:0]  fill,
  output logic        link_up_sync
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Write side
  // The storage has no reset. It is only read after a flush has passed D new
  // writes, and keeping it stable through a clk_rx reset means the few reads
  // made before the read side sees that reset return whole words. The write
  // count and pointer clear at a clk_rx edge, not at once, so that a reset
  // that reaches them just ahead of the valid flag never moves a write to
  // another word.
  logic [19:0] storage_q [16];
  logic [4:0]  wr_count_q;
  logic [4:0]  wr_gray_q;
  logic        wr_running_q;

  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      storage_q[wr_count_q[3:0]] <= {wr_tag, wr_data};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_count_q <= 5'd0;
      wr_gray_q  <= 5'd0;
    end else if (wr_valid) begin
      wr_count_q <= wr_count_q + 5'd1;
      wr_gray_q  <= to_gray(wr_count_q + 5'd1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_running_q <= 1'b0;
    end else begin
      wr_running_q <= wr_valid;
    end
  end

  // Crossings into clk_evt
  logic [4:0] wr_gray_seen;
  logic       wr_running_seen;
  logic       link_seen;
  logic       locked_seen;

  evr_sync #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_seen)
  );

  evr_sync u_running_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_running_q),
    .q     (wr_running_seen)
  );

  evr_sync u_link_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_link_up),
    .q     (link_seen)
  );

  evr_sync u_locked_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (pll_locked),
    .q     (locked_seen)
  );

  // Read control
  // The start compares the synchronized Gray pointer with the pointer values for a
  // fill of D and D+1, so reading begins in the cycle the fill is seen and not one
  // cycle later. The second value covers a write pointer that moves by two in one
  // clk_evt cycle. The range check uses the fill registered one cycle earlier,
  // which only delays a restart, and bounds worked out during the flush.
  logic [4:0] wr_count_seen;
  logic [4:0] rd_count_q;
  logic [3:0] depth_q;
  logic [4:0] depth_low_q;
  logic [4:0] depth_high_q;
  logic [4:0] target_low_q;
  logic [4:0] target_high_q;
  logic [4:0] fill_q;
  logic       flush_q;
  logic       filling_q;
  logic       running_q;
  logic       restart_q;
  logic       enable;
  logic       start_read;
  logic       too_low;
  logic       too_high;
  logic       read_now;
  logic       begin_flush;

  assign wr_count_seen = from_gray(wr_gray_seen);
  assign enable        = wr_running_seen & link_seen & locked_seen;
  assign start_read    = (wr_gray_seen == target_low_q) | (wr_gray_seen == target_high_q);
  assign too_low       = fill_q < depth_low_q;
  assign too_high      = fill_q > depth_high_q;
  assign read_now      = enable & ((running_q & ~too_low & ~too_high) | (filling_q & start_read));

  // Flush from stopped, from an overfill while filling, or from a fill out of range
  assign begin_flush = enable & ~flush_q & ((~filling_q & ~running_q) |
                                            (filling_q & ~start_read & too_high) |
                                            (running_q & (too_low | too_high)));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_count_q    <= 5'd0;
      depth_q       <= 4'd0;
      depth_low_q   <= 5'd0;
      depth_high_q  <= 5'd0;
      target_low_q  <= 5'd0;
      target_high_q <= 5'd0;
      fill_q        <= 5'd0;
      flush_q       <= 1'b0;
      filling_q     <= 1'b0;
      running_q     <= 1'b0;
      restart_q     <= 1'b0;
    end else begin
      fill_q    <= wr_count_seen - rd_count_q;
      restart_q <= 1'b0;

      if (!enable) begin
        flush_q   <= 1'b0;
        filling_q <= 1'b0;
        running_q <= 1'b0;
        restart_q <= running_q;
      end else if (begin_flush) begin
        flush_q    <= 1'b1;
        filling_q  <= 1'b0;
        running_q  <= 1'b0;
        restart_q  <= running_q;
        rd_count_q <= wr_count_seen;
        depth_q    <= depth;
      end else if (flush_q) begin
        flush_q       <= 1'b0;
        filling_q     <= 1'b1;
        depth_low_q   <= {1'b0, depth_q} - 5'd1;
        depth_high_q  <= {1'b0, depth_q} + 5'd1;
        target_low_q  <= to_gray(rd_count_q + {1'b0, depth_q});
        target_high_q <= to_gray(rd_count_q + {1'b0, depth_q} + 5'd1);
      end else if (filling_q & start_read) begin
        filling_q  <= 1'b0;
        running_q  <= 1'b1;
        rd_count_q <= rd_count_q + 5'd1;
      end else if (running_q) begin
        rd_count_q <= rd_count_q + 5'd1;
      end
    end
  end

  // Read data
  logic        rd_valid_q;
  logic [19:0] rd_word_q;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid_q <= 1'b0;
      rd_word_q  <= 20'd0;
    end else begin
      rd_valid_q <= read_now;
      if (read_now) begin
        rd_word_q <= storage_q[rd_count_q[3:0]];
      end
    end
  end

  assign rd_valid     = rd_valid_q;
  assign rd_tag       = rd_word_q[19:16];
  assign rd_data      = rd_word_q[15:0];
  assign running      = running_q;
  assign restart      = restart_q;
  assign fill         = fill_q;
  assign link_up_sync = link_seen;

endmodule
