// We sort WAYS keys ascending with Batcher's odd-even merge network, laid out
// for the next power of two, with a register after every second level. Lanes
// above WAYS would only hold maximum keys, which never move, so their
// compare-exchanges are left out. The low INDEX_WIDTH bits of each key must be
// its input lane, and side data travels unsorted beside the keys.
module evr_sort_network #(
  parameter int WAYS        = 12,
  parameter int KEY_WIDTH   = 11,
  parameter int INDEX_WIDTH = 4,
  parameter int SIDE_WIDTH  = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_mark,
  input  logic [WAYS*KEY_WIDTH-1:0] in_key,
  input  logic [SIDE_WIDTH-1:0]     in_side,
  output logic [WAYS*KEY_WIDTH-1:0] out_key,
  output logic [SIDE_WIDTH-1:0]     out_side,
  output logic                      busy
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

  localparam int ORDER  = log2_up(WAYS);
  localparam int LEVELS = ORDER * (ORDER + 1) / 2;
  localparam int STAGES = (LEVELS + 1) / 2;

  // Merge span p and compare distance k of each level
  function automatic int level_span(input int level);
    int count;
    int result;
    count = 0;
    result = 1;
    for (int pe = 0; pe < ORDER; pe++) begin
      for (int ke = pe; ke >= 0; ke--) begin
        if (count == level) begin
          result = 1 << pe;
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

  function automatic int level_distance(input int level);
    int count;
    int result;
    count = 0;
    result = 1;
    for (int pe = 0; pe < ORDER; pe++) begin
      for (int ke = pe; ke >= 0; ke--) begin
        if (count == level) begin
          result = 1 << ke;
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

  function automatic bit is_lower(input int level, input int lane);
    int span;
    int distance;
    int first;
    span = level_span(level);
    distance = level_distance(level);
    first = distance % span;
    if (lane < first || lane + distance >= WAYS) begin
      return 1'b0;
    end
    return ((lane - first) % (2 * distance) < distance) && (lane / (2 * span) == (lane + distance) / (2 * span));
  endfunction

  // Lowest or highest input lane that can reach a lane after a level
  function automatic int reach(input int last, input int lane, input bit highest);
    int low [WAYS];
    int high [WAYS];
    int distance;
    int merged_low;
    int merged_high;
    int result;
    for (int x = 0; x < WAYS; x++) begin
      low[x] = x;
      high[x] = x;
    end
    for (int level = 0; level <= last; level++) begin
      distance = level_distance(level);
      for (int x = 0; x < WAYS; x++) begin
        if (is_lower(level, x)) begin
          merged_low = (low[x] < low[x+distance]) ? low[x] : low[x+distance];
          merged_high = (high[x] > high[x+distance]) ? high[x] : high[x+distance];
          low[x] = merged_low;
          low[x+distance] = merged_low;
          high[x] = merged_high;
          high[x+distance] = merged_high;
        end
      end
    end
    result = 0;
    for (int x = 0; x < WAYS; x++) begin
      if (x == lane) begin
        result = highest ? high[x] : low[x];
      end
    end
    return result;
  endfunction

  logic [KEY_WIDTH-1:0]  stage_key  [STAGES][WAYS];
  logic [SIDE_WIDTH-1:0] stage_side [STAGES];
  logic [STAGES-1:0]     stage_mark;

  // Compare-exchange levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = level_distance(level);

    logic [KEY_WIDTH-1:0] lane_in  [WAYS];
    logic [KEY_WIDTH-1:0] lane_out [WAYS];
    logic                 swap     [WAYS];

    for (genvar x = 0; x < WAYS; x++) begin : g_lane
      if (level == 0) begin : g_first
        assign lane_in[x] = in_key[x*KEY_WIDTH +: KEY_WIDTH];
      end else if (level % 2 == 0) begin : g_registered
        assign lane_in[x] = stage_key[level/2-1][x];
      end else begin : g_chained
        assign lane_in[x] = g_level[level-1].lane_out[x];
      end

      if (is_lower(level, x)) begin : g_low
        assign swap[x]     = lane_in[x+DISTANCE] < lane_in[x];
        assign lane_out[x] = swap[x] ? lane_in[x+DISTANCE] : lane_in[x];
      end else if (x >= DISTANCE && is_lower(level, x - DISTANCE)) begin : g_high
        assign lane_out[x] = swap[x-DISTANCE] ? lane_in[x-DISTANCE] : lane_in[x];
      end else begin : g_pass
        assign lane_out[x] = lane_in[x];
      end
    end
  end

  // Stage registers
  // Empty lanes reset to the largest key, so nothing reads as a record. An
  // index bit that only one input lane can set at a stage is wired, not stored.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int LAST = (2 * s + 1 < LEVELS) ? 2 * s + 1 : LEVELS - 1;

    for (genvar x = 0; x < WAYS; x++) begin : g_lane
      localparam int LOW  = reach(LAST, x, 1'b0);
      localparam int HIGH = reach(LAST, x, 1'b1);

      logic [KEY_WIDTH-1:INDEX_WIDTH] upper_q;
      logic [INDEX_WIDTH-1:0]         index;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          upper_q <= '1;
        end else begin
          upper_q <= g_level[LAST].lane_out[x][KEY_WIDTH-1:INDEX_WIDTH];
        end
      end

      for (genvar b = 0; b < INDEX_WIDTH; b++) begin : g_index
        if ((LOW >> b) == (HIGH >> b)) begin : g_wired
          assign index[b] = 1'((LOW >> b) & 1);
        end else begin : g_stored
          logic index_q;

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              index_q <= 1'b1;
            end else begin
              index_q <= g_level[LAST].lane_out[x][b];
            end
          end

          assign index[b] = index_q;
        end
      end

      assign stage_key[s][x] = {upper_q, index};
    end
  end

  // Side data and marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mark <= '0;
      for (int s = 0; s < STAGES; s++) begin
        stage_side[s] <= '0;
      end
    end else begin
      stage_mark <= {stage_mark[STAGES-2:0], in_mark};
      stage_side[0] <= in_side;
      for (int s = 1; s < STAGES; s++) begin
        stage_side[s] <= stage_side[s-1];
      end
    end
  end

  for (genvar x = 0; x < WAYS; x++) begin : g_out
    assign out_key[x*KEY_WIDTH +: KEY_WIDTH] = stage_key[STAGES-1][x];
  end

  assign out_side = stage_side[STAGES-1];
  assign busy     = |stage_mark;

endmodule
