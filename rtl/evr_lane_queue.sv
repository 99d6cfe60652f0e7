// A record queue in 16 lanes of LANE_DEPTH entries, with entry i in lane i mod 16,
// so a compacted group of up to GROUP records lands in distinct lanes once it is
// rotated by the write pointer. Each record names a table row in its low four
// bits, and each lane fetches that row after the rotation, because that costs
// less than rotating the row. When a group does not fit, its first records are
// kept and the rest are counted in dropped.
module evr_lane_queue #(
  parameter int GROUP        = 12,
  parameter int WIDTH        = 10,
  parameter int TABLE_WIDTH  = 16,
  parameter int SHARED_WIDTH = 18,
  parameter int LANE_DEPTH   = 8
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [GROUP-1:0]                          in_valid,
  input  logic [GROUP*WIDTH-1:0]                    in_data,
  input  logic [GROUP*TABLE_WIDTH-1:0]              in_table,
  input  logic [SHARED_WIDTH-1:0]                   in_shared,
  input  logic                                      pop,
  output logic                                      nonempty,
  output logic [SHARED_WIDTH+TABLE_WIDTH+WIDTH-1:0] head,
  output logic [4:0]                                dropped
);

  localparam int LANES    = 16;
  localparam int ROW_BITS = $clog2(LANE_DEPTH);
  localparam int PTR_BITS = 4 + ROW_BITS;
  localparam int DEPTH    = LANES * LANE_DEPTH;
  localparam int ENTRY_WIDTH = SHARED_WIDTH + TABLE_WIDTH + WIDTH;

  function automatic logic [4:0] thermometer_count(input logic [GROUP-1:0] thermometer);
    logic [GROUP:0] extended;
    logic [4:0] count;
    extended = {1'b0, thermometer};
    count = '0;
    for (int k = 0; k < GROUP; k++) begin
      count = count | ({5{extended[k] & ~extended[k+1]}} & 5'(k + 1));
    end
    return count;
  endfunction

  logic [PTR_BITS:0]   free_q;
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;

  // Room and drops
  logic [GROUP-1:0] accept;
  logic [4:0]       offered;
  logic [4:0]       accepted;

  for (genvar k = 0; k < GROUP; k++) begin : g_room
    assign accept[k] = in_valid[k] & (free_q > (PTR_BITS+1)'(k));
  end

  assign offered  = thermometer_count(in_valid);
  assign accepted = thermometer_count(accept);
  assign dropped  = offered - accepted;

  // Rotate the group onto the lanes
  logic [WIDTH-1:0]       slot_data   [LANES];
  logic [TABLE_WIDTH-1:0] table_row   [LANES];
  logic [LANES-1:0]       slot_accept;
  logic [WIDTH-1:0]       lane_data   [LANES];
  logic [TABLE_WIDTH-1:0] lane_table  [LANES];
  logic [LANES-1:0]       lane_write;
  logic [ROW_BITS-1:0]    lane_row    [LANES];

  for (genvar p = 0; p < LANES; p++) begin : g_slot
    if (p < GROUP) begin : g_used
      assign slot_data[p]   = in_data[p*WIDTH +: WIDTH];
      assign table_row[p]   = in_table[p*TABLE_WIDTH +: TABLE_WIDTH];
      assign slot_accept[p] = accept[p];
    end else begin : g_spare
      assign slot_data[p]   = '0;
      assign table_row[p]   = '0;
      assign slot_accept[p] = 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] position;

    assign position         = 4'(lane) - write_ptr_q[3:0];
    assign lane_write[lane] = slot_accept[position];
    assign lane_data[lane]  = slot_data[position];
    assign lane_table[lane] = table_row[lane_data[lane][3:0]];
    assign lane_row[lane]   = ROW_BITS'((write_ptr_q + PTR_BITS'(position)) >> 4);
  end

  // Storage
  // Entries have no reset, because no entry is read before it is written.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_write[lane]) begin
        entry[{lane_row[lane], 4'(lane)}] <= {in_shared, lane_table[lane], lane_data[lane]};
      end
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q      <= (PTR_BITS+1)'(DEPTH);
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      free_q      <= free_q - (PTR_BITS+1)'(accepted) + (PTR_BITS+1)'(pop);
      write_ptr_q <= write_ptr_q + PTR_BITS'(accepted);
      read_ptr_q  <= read_ptr_q + PTR_BITS'(pop);
    end
  end

  assign nonempty = ~free_q[PTR_BITS];
  assign head     = entry[read_ptr_q];

endmodule
