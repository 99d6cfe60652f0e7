// The orderer turns each cycle's fired records and cut pulses into 64-bit shot
// log records. Fired records are sorted on {vernier, slice} and queued in that
// order with their match cycle's window count, and cut pulses become one record
// per slice and cycle, queued in slice order. The writer takes one record per
// cycle, cut queue first, and writes it into both log SRAMs at the record count.
module evr_event_orderer #(
  parameter int SLICES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  arm,
  input  logic                  window_start_in,
  input  logic [10:0]           shot_low,
  input  logic [SLICES-1:0]     rec_valid,
  input  logic [6*SLICES-1:0]   rec_vernier,
  input  logic [8*SLICES-1:0]   rec_fired,
  input  logic [8*SLICES-1:0]   rec_supp_permit,
  input  logic [8*SLICES-1:0]   rec_supp_overlap,
  input  logic [8*SLICES-1:0]   cut,
  output logic                  log_en,
  output logic [8:0]            log_addr,
  output logic [63:0]           log_wdata,
  output logic [10:0]           log_count,
  output logic [15:0]           fired_drop,
  output logic [15:0]           cut_drop,
  output logic [31:0]           busy_cycles,
  output logic                  log_full,
  output logic                  empty
);

  function automatic int log2_up(input int value);
    int result;
    result = 0;
    for (int i = 0; i < 16; i++) begin
      if ((1 << result) < value) begin
        result = result + 1;
      end
    end
    return result;
  endfunction

  localparam int KEY_WIDTH     = 11;
  localparam int CODE_WIDTH    = 16;
  localparam int FIRED_WIDTH   = 10;
  localparam int PENDING_WIDTH = log2_up(SLICES + 2);

  function automatic logic [4:0] count_ones(input logic [SLICES-1:0] bits);
    logic [4:0] count;
    count = '0;
    for (int s = 0; s < SLICES; s++) begin
      count = count + 5'(bits[s]);
    end
    return count;
  endfunction

  function automatic logic [15:0] add_saturate(input logic [15:0] count, input logic [4:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(amount);
    return sum[16] ? '1 : sum[15:0];
  endfunction

  // Input registers
  logic [SLICES-1:0]   valid_q;
  logic [6*SLICES-1:0] vernier_q;
  logic [8*SLICES-1:0] fired_q;
  logic [8*SLICES-1:0] permit_q;
  logic [8*SLICES-1:0] overlap_q;
  logic [8*SLICES-1:0] cut_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      vernier_q <= '0;
      fired_q   <= '0;
      permit_q  <= '0;
      overlap_q <= '0;
      cut_q     <= '0;
    end else begin
      valid_q   <= rec_valid;
      vernier_q <= rec_vernier;
      fired_q   <= rec_fired;
      permit_q  <= rec_supp_permit;
      overlap_q <= rec_supp_overlap;
      cut_q     <= cut;
    end
  end

  // Window count
  // The count runs two cycles late, so in the cycle a cut group enters its
  // queue it holds the window count of the pulses' cycle P.
  logic        start_d1_q;
  logic        start_d2_q;
  logic        start_d3_q;
  logic [19:0] window_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_d1_q     <= 1'b0;
      start_d2_q     <= 1'b0;
      start_d3_q     <= 1'b0;
      window_count_q <= '1;
    end else begin
      start_d1_q <= window_start_in;
      start_d2_q <= start_d1_q;
      start_d3_q <= start_d2_q;
      if (start_d2_q) begin
        window_count_q <= '0;
      end else if (~&window_count_q) begin
        window_count_q <= window_count_q + 20'd1;
      end
    end
  end

  // Sort keys, invalid last, and channel codes
  // The three masks never share a channel, so each channel is kept as a
  // 2-bit code (01 fired, 10 permit, 11 overlap) to save a third of the queue.
  logic [SLICES*KEY_WIDTH-1:0]  sort_key;
  logic [SLICES*CODE_WIDTH-1:0] sort_code;

  for (genvar s = 0; s < SLICES; s++) begin : g_key
    assign sort_key[s*KEY_WIDTH +: KEY_WIDTH] = {~valid_q[s], vernier_q[6*s +: 6], 4'(s)};

    for (genvar c = 0; c < 8; c++) begin : g_code
      assign sort_code[s*CODE_WIDTH + 2*c]     = fired_q[8*s+c] | overlap_q[8*s+c];
      assign sort_code[s*CODE_WIDTH + 2*c + 1] = permit_q[8*s+c] | overlap_q[8*s+c];
    end
  end

  // Sort
  // The window start rides beside the keys, so the offset count restarts in
  // step with the groups and holds the window count of the leaving group's
  // match cycle.
  logic [SLICES*KEY_WIDTH-1:0]  sorted_key;
  logic [SLICES*CODE_WIDTH-1:0] sorted_code;
  logic                         sorted_start;
  logic                         sort_busy;

  evr_sort_network #(
    .WAYS        (SLICES),
    .KEY_WIDTH   (KEY_WIDTH),
    .INDEX_WIDTH (4),
    .SIDE_WIDTH  (SLICES*CODE_WIDTH + 1)
  ) u_sort (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_mark  (|valid_q),
    .in_key   (sort_key),
    .in_side  ({start_d3_q, sort_code}),
    .out_key  (sorted_key),
    .out_side ({sorted_start, sorted_code}),
    .busy     (sort_busy)
  );

  // Offset count
  logic [17:0] offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else if (sorted_start) begin
      offset_q <= '0;
    end else begin
      offset_q <= offset_q + 18'd1;
    end
  end

  // Fired group in sort order
  logic [SLICES-1:0]             fired_valid;
  logic [SLICES*FIRED_WIDTH-1:0] fired_data;

  for (genvar k = 0; k < SLICES; k++) begin : g_fired
    assign fired_valid[k] = ~sorted_key[k*KEY_WIDTH + 10];
    assign fired_data[k*FIRED_WIDTH +: FIRED_WIDTH] = sorted_key[k*KEY_WIDTH +: FIRED_WIDTH];
  end

  // Fired queue
  logic                                 pop_fired;
  logic                                 fired_ready;
  logic [18+CODE_WIDTH+FIRED_WIDTH-1:0] fired_head;
  logic [4:0]                           fired_queue_drop;

  evr_lane_queue #(
    .GROUP        (SLICES),
    .WIDTH        (FIRED_WIDTH),
    .TABLE_WIDTH  (CODE_WIDTH),
    .SHARED_WIDTH (18)
  ) u_fired_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fired_valid),
    .in_data   (fired_data),
    .in_table  (sorted_code),
    .in_shared (offset_q),
    .pop       (pop_fired),
    .nonempty  (fired_ready),
    .head      (fired_head),
    .dropped   (fired_queue_drop)
  );

  // Cut records per slice and their place in slice order
  // Slice s has at most s cut slices below it, so its rank keeps only the
  // bits that s needs.
  logic [SLICES-1:0]   cut_any;
  logic [8*SLICES-1:0] cut_mask_q;
  logic [SLICES-1:0]   cut_valid_q;
  logic [3:0]          cut_rank [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_cut_any
    assign cut_any[s] = |cut_q[8*s +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_mask_q  <= '0;
      cut_valid_q <= '0;
    end else begin
      cut_mask_q  <= cut_q;
      cut_valid_q <= cut_any;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_cut_rank
    if (s == 0) begin : g_first
      assign cut_rank[s] = '0;
    end else begin : g_counted
      localparam int BITS = log2_up(s + 1);

      logic [BITS-1:0] rank_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rank_q <= '0;
        end else begin
          rank_q <= BITS'(count_ones(cut_any & SLICES'((1 << s) - 1)));
        end
      end

      assign cut_rank[s] = 4'(rank_q);
    end
  end

  // Compact in slice order
  logic [SLICES-1:0]   compact_valid;
  logic [4*SLICES-1:0] compact_slice;

  always_comb begin
    compact_valid = '0;
    compact_slice = '0;
    for (int k = 0; k < SLICES; k++) begin
      for (int s = k; s < SLICES; s++) begin
        if (cut_valid_q[s] && cut_rank[s] == 4'(k)) begin
          compact_valid[k] = 1'b1;
          compact_slice[4*k +: 4] = compact_slice[4*k +: 4] | 4'(s);
        end
      end
    end
  end

  // Cut queue
  logic              pop_cut;
  logic              cut_ready;
  logic [19+8+4-1:0] cut_head;
  logic [4:0]        cut_queue_drop;

  evr_lane_queue #(
    .GROUP        (SLICES),
    .WIDTH        (4),
    .TABLE_WIDTH  (8),
    .SHARED_WIDTH (19),
    .LANE_DEPTH   (8)
  ) u_cut_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (compact_valid),
    .in_data   (compact_slice),
    .in_table  (cut_mask_q),
    .in_shared (window_count_q[18:0]),
    .pop       (pop_cut),
    .nonempty  (cut_ready),
    .head      (cut_head),
    .dropped   (cut_queue_drop)
  );

  // Record formats
  logic [17:0] fired_offset;
  logic [15:0] fired_code;
  logic [5:0]  fired_vernier;
  logic [3:0]  fired_slice;
  logic [7:0]  fired_mask;
  logic [7:0]  permit_mask;
  logic [7:0]  overlap_mask;
  logic [18:0] cut_count;
  logic [7:0]  cut_mask;
  logic [3:0]  cut_slice;
  logic [63:0] fired_record;
  logic [63:0] cut_record;

  assign {fired_offset, fired_code, fired_vernier, fired_slice} = fired_head;
  assign {cut_count, cut_mask, cut_slice} = cut_head;

  for (genvar c = 0; c < 8; c++) begin : g_decode
    assign fired_mask[c]   = fired_code[2*c] & ~fired_code[2*c+1];
    assign permit_mask[c]  = ~fired_code[2*c] & fired_code[2*c+1];
    assign overlap_mask[c] = fired_code[2*c] & fired_code[2*c+1];
  end

  assign fired_record = {1'b0, fired_slice, fired_offset, fired_vernier, fired_mask, permit_mask, overlap_mask, shot_low};
  assign cut_record   = {1'b1, cut_slice, cut_count, cut_mask, 21'd0, shot_low};

  // Log writer
  logic [9:0]  log_count_q;
  logic        log_en_q;
  logic [8:0]  log_addr_q;
  logic [63:0] log_wdata_q;
  logic        log_write;

  assign pop_cut   = cut_ready;
  assign pop_fired = fired_ready & ~cut_ready;
  assign log_write = (cut_ready | fired_ready) & ~log_count_q[9];

  // Only the enable is reset, as in front of the slice SRAMs, so that a
  // reset never writes a record at another address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_en_q <= 1'b0;
    end else begin
      log_en_q <= log_write;
    end
  end

  always_ff @(posedge clk) begin
    if (log_write) begin
      log_addr_q  <= log_count_q[8:0];
      log_wdata_q <= pop_cut ? cut_record : fired_record;
    end
  end

  // Counters
  // Drops are summed a cycle late, because a queue and the full log can
  // drop records of one kind in the same cycle.
  logic [PENDING_WIDTH-1:0] fired_pending_q;
  logic [PENDING_WIDTH-1:0] cut_pending_q;
  logic [15:0]              fired_drop_q;
  logic [15:0]              cut_drop_q;
  logic [31:0]              busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count_q     <= '0;
      busy_q          <= '0;
      fired_pending_q <= '0;
      cut_pending_q   <= '0;
      fired_drop_q    <= '0;
      cut_drop_q      <= '0;
    end else begin
      fired_pending_q <= PENDING_WIDTH'(fired_queue_drop + 5'(pop_fired & log_count_q[9]));
      cut_pending_q   <= PENDING_WIDTH'(cut_queue_drop + 5'(pop_cut & log_count_q[9]));
      if (arm) begin
        log_count_q  <= '0;
        busy_q       <= '0;
        fired_drop_q <= '0;
        cut_drop_q   <= '0;
      end else begin
        if (log_write) begin
          log_count_q <= log_count_q + 10'd1;
        end
        if (log_write && ~&busy_q) begin
          busy_q <= busy_q + 32'd1;
        end
        fired_drop_q <= add_saturate(fired_drop_q, 5'(fired_pending_q));
        cut_drop_q   <= add_saturate(cut_drop_q, 5'(cut_pending_q));
      end
    end
  end

  // Empty
  // The ports count too, so empty stays low in the cycle after a record is
  // taken in.
  logic empty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= ~(|rec_valid) & ~(|cut) & ~(|valid_q) & ~(|cut_any) & ~(|cut_valid_q)
               & ~sort_busy & ~fired_ready & ~cut_ready;
    end
  end

  assign log_en      = log_en_q;
  assign log_addr    = log_addr_q;
  assign log_wdata   = log_wdata_q;
  assign log_count   = {1'b0, log_count_q};
  assign log_full    = log_count_q[9];
  assign fired_drop  = fired_drop_q;
  assign cut_drop    = cut_drop_q;
  assign busy_cycles = busy_q;
  assign empty       = empty_q;

endmodule
