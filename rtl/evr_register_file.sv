// Register file and readback.
// Each rising request from the ring node runs one access through a fixed
// sequence: copy the held address and data, decode, check the access rules
// against the shot state and issue, then wait for the read data and raise ack
// with the data held behind it. The status counters and the read path from the
// slice and log SRAMs are here as well.
module evr_register_file #(
  parameter int SLICES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req,
  input  logic                 req_write,
  input  logic [15:0]          req_addr,
  input  logic [31:0]          req_wdata,
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,
  output logic                 evt_alive,

  output logic                 arm,
  output logic                 disarm,
  input  logic [1:0]           state,
  input  logic                 announced,
  input  logic [15:0]          shot_number,
  input  logic [7:0]           start_code,
  input  logic [47:0]          ts_start,
  input  logic                 message_error,
  input  logic                 arm_accepted,
  input  logic                 disarm_refused,

  output logic [SLICES-1:0]    acc_en,
  output logic                 acc_write,
  output logic [8:0]           acc_addr,
  output logic [31:0]          acc_wdata,
  input  logic [32*SLICES-1:0] acc_rdata,
  output logic [SLICES-1:0]    cfg_write,
  output logic [2:0]           cfg_channel,
  output logic [21:0]          cfg_wdata,
  input  logic [22*SLICES-1:0] cfg_rdata,

  output logic                 log_rd_en,
  output logic [8:0]           log_rd_addr,
  input  logic [63:0]          log_rd_data,

  input  logic [10:0]          log_count,
  input  logic [15:0]          fired_drop,
  input  logic [15:0]          cut_drop,
  input  logic [31:0]          busy_cycles,
  input  logic                 log_full,
  input  logic                 orderer_empty,
  input  logic [SLICES-1:0]    order_error,
  input  logic                 eb_running,
  input  logic                 eb_restart,
  input  logic [4:0]           eb_fill,
  input  logic                 link_up_sync,
  input  logic [7:0]           permit_now,
  output logic [3:0]           eb_depth
);

  localparam logic [3:0] REG_CTRL        = 4'h1;
  localparam logic [3:0] REG_EB_CFG      = 4'h8;
  localparam logic [3:0] REG_UNUSED      = 4'hF;

  localparam logic [1:0] STATE_ARMED     = 2'd1;
  localparam logic [1:0] STATE_OPEN      = 2'd2;
  localparam logic [1:0] STATE_CLOSED    = 2'd3;

  localparam int         COUNT_BITS      = $clog2(SLICES + 1);

  // Read data is taken in step 7. The slice SRAM read is issued in step 1,
  // crosses the top's acc register in step 2, is sampled by the SRAM at the
  // end of step 3 and is in our per-slice register in step 6.
  localparam logic [2:0] ACK_STEP        = 3'd7;

  // Request synchronizer
  logic req_sync;

  evr_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Handshake
  // A request is taken only after req has been seen low since reset, so a
  // request left high across our own reset is never executed.
  logic       seen_low;
  logic       active;
  logic       start;
  logic [2:0] step;
  logic       finish;

  assign start  = req_sync & seen_low & ~ack & ~active;
  assign finish = active & (step == ACK_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_alive <= 1'b0;
      seen_low  <= 1'b0;
      active    <= 1'b0;
      step      <= '0;
      ack       <= 1'b0;
    end else begin
      evt_alive <= 1'b1;
      if (!req_sync) begin
        seen_low <= 1'b1;
      end
      if (start) begin
        active <= 1'b1;
        step   <= '0;
      end else if (active) begin
        step <= step + 3'd1;
        if (finish) begin
          active <= 1'b0;
        end
      end
      if (finish) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Access copy
  // req_write, req_addr and req_wdata have been stable for at least two cycles
  // when req_sync rises, and the ring side holds them until ack returns.
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (start) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Decode, step 0
  logic [6:0]  entry_block;
  logic [3:0]  entry_slice;
  logic [3:0]  chan_slice;
  logic        is_csr;
  logic        is_chan;
  logic        is_entry;
  logic        is_log;
  logic        csr_writable;
  logic        depth_valid;
  logic        static_refuse;

  assign entry_block  = access_addr[15:9];
  assign entry_slice  = 4'(entry_block - 7'd8);
  assign chan_slice   = access_addr[6:3];

  assign is_csr       = (access_addr[15:4] == 12'h000) & (access_addr[3:0] != REG_UNUSED);
  assign is_chan      = (access_addr[15:8] == 8'h01) & (access_addr[7:0] < 8'(8 * SLICES));
  assign is_entry     = (entry_block >= 7'd8) & (entry_block < 7'(8 + SLICES));
  assign is_log       = access_addr[15:10] == 6'b010000;

  assign csr_writable = (access_addr[3:0] == REG_CTRL) | (access_addr[3:0] == REG_EB_CFG);
  assign depth_valid  = (access_wdata[3:0] >= 4'd4) & (access_wdata[3:0] <= 4'd11);

  assign static_refuse = ~(is_csr | is_chan | is_entry | is_log)
                       | (access_write & is_csr & ~csr_writable)
                       | (access_write & is_log)
                       | (access_write & is_csr & (access_addr[3:0] == REG_EB_CFG) & ~depth_valid);

  logic              kind_csr;
  logic              kind_chan;
  logic              kind_entry;
  logic              kind_log;
  logic              ctrl_write;
  logic              depth_write;
  logic              decode_refuse;
  logic [3:0]        csr_index;
  logic [SLICES-1:0] slice_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_csr      <= 1'b0;
      kind_chan     <= 1'b0;
      kind_entry    <= 1'b0;
      kind_log      <= 1'b0;
      ctrl_write    <= 1'b0;
      depth_write   <= 1'b0;
      decode_refuse <= 1'b0;
      csr_index     <= '0;
      slice_select  <= '0;
    end else if (active && step == 3'd0) begin
      kind_csr      <= is_csr;
      kind_chan     <= is_chan;
      kind_entry    <= is_entry;
      kind_log      <= is_log;
      ctrl_write    <= access_write & is_csr & (access_addr[3:0] == REG_CTRL);
      depth_write   <= access_write & is_csr & (access_addr[3:0] == REG_EB_CFG);
      decode_refuse <= static_refuse;
      csr_index     <= access_addr[3:0];
      for (int s = 0; s < SLICES; s++) begin
        slice_select[s] <= (is_chan & (chan_slice == 4'(s))) | (is_entry & (entry_slice == 4'(s)));
      end
    end
  end

  // Access rules, step 1
  // The shot state is checked in the cycle that issues the access. A CHAN
  // write then reaches its slice in the next cycle, before the first decision
  // of a window that opens meanwhile can read it. A start event can open the
  // window before our DISARM reaches the timebase, so the timebase decides
  // DISARM again and reports a refusal in step 3.
  logic issue;
  logic entry_busy;
  logic ctrl_refuse;
  logic refuse;
  logic grant;

  assign issue       = active & (step == 3'd1);
  assign entry_busy  = (state == STATE_ARMED) | (state == STATE_OPEN);
  assign ctrl_refuse = (access_wdata[0] & entry_busy) | (access_wdata[1] & (state != STATE_ARMED));

  assign refuse = decode_refuse
                | (kind_entry & entry_busy)
                | (kind_log & (state != STATE_CLOSED))
                | (kind_chan & access_write & (state == STATE_OPEN))
                | (ctrl_write & ctrl_refuse);

  assign grant = issue & ~refuse;

  // Issue
  // Address and data go out for a refused access too. Only the enables and
  // strobes wait for the rule check, which keeps the state off the wide
  // register enables.
  logic refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_en      <= '0;
      acc_write   <= 1'b0;
      acc_addr    <= '0;
      acc_wdata   <= '0;
      cfg_write   <= '0;
      cfg_channel <= '0;
      cfg_wdata   <= '0;
      log_rd_en   <= 1'b0;
      log_rd_addr <= '0;
      arm         <= 1'b0;
      disarm      <= 1'b0;
      eb_depth    <= 4'd8;
      refused     <= 1'b0;
    end else begin
      acc_en    <= (grant & kind_entry) ? slice_select : '0;
      cfg_write <= (grant & kind_chan & access_write) ? slice_select : '0;
      log_rd_en <= grant & kind_log;
      arm       <= grant & ctrl_write & access_wdata[0];
      disarm    <= grant & ctrl_write & access_wdata[1];
      if (issue && kind_entry) begin
        acc_write <= access_write;
        acc_addr  <= access_addr[8:0];
        acc_wdata <= access_wdata;
      end
      if (issue && kind_chan) begin
        cfg_channel <= access_addr[2:0];
        cfg_wdata   <= access_wdata[21:0];
      end
      if (issue && kind_log) begin
        log_rd_addr <= access_addr[9:1];
      end
      if (grant && depth_write) begin
        eb_depth <= access_wdata[3:0];
      end
      if (issue) begin
        refused <= refuse;
      end else if (disarm_refused) begin
        refused <= 1'b1;
      end
    end
  end

  // Event counters
  // Index 0 message errors, 1 comma losses, 2 elastic buffer restarts,
  // 3 refused accesses. All saturate and clear only on reset.
  logic        message_error_q;
  logic        eb_restart_q;
  logic        link_up_q;
  logic        comma_loss_q;
  logic        access_refused_q;
  logic [3:0]  count_event;
  logic [15:0] event_count [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_error_q  <= 1'b0;
      eb_restart_q     <= 1'b0;
      link_up_q        <= 1'b0;
      comma_loss_q     <= 1'b0;
      access_refused_q <= 1'b0;
    end else begin
      message_error_q  <= message_error;
      eb_restart_q     <= eb_restart;
      link_up_q        <= link_up_sync;
      comma_loss_q     <= link_up_q & ~link_up_sync;
      access_refused_q <= (issue & refuse) | disarm_refused;
    end
  end

  assign count_event = {access_refused_q, eb_restart_q, comma_loss_q, message_error_q};

  for (genvar k = 0; k < 4; k++) begin : gen_event_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_count[k] <= '0;
      end else if (count_event[k] && !(&event_count[k])) begin
        event_count[k] <= event_count[k] + 16'd1;
      end
    end
  end

  // Order errors
  // Several slices can skip an entry in one cycle, so we add the number of
  // pulses. arm_accepted is delayed as far as each stage, and pulses in the
  // cycle of arm_accepted itself still belong to the previous shot.
  logic [SLICES-1:0]     order_error_q;
  logic [SLICES-1:0]     order_flags;
  logic [COUNT_BITS-1:0] order_pulses;
  logic [COUNT_BITS-1:0] order_added;
  logic [16:0]           order_sum;
  logic [15:0]           order_count;
  logic                  arm_accepted_q;
  logic                  arm_accepted_q2;

  always_comb begin
    order_pulses = '0;
    for (int s = 0; s < SLICES; s++) begin
      order_pulses = order_pulses + COUNT_BITS'(order_error_q[s]);
    end
  end

  assign order_sum = {1'b0, order_count} + 17'(order_added);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_error_q   <= '0;
      order_flags     <= '0;
      order_added     <= '0;
      order_count     <= '0;
      arm_accepted_q  <= 1'b0;
      arm_accepted_q2 <= 1'b0;
    end else begin
      order_error_q   <= order_error;
      arm_accepted_q  <= arm_accepted;
      arm_accepted_q2 <= arm_accepted_q;
      order_added     <= order_pulses;
      if (arm_accepted_q) begin
        order_flags <= '0;
      end else begin
        order_flags <= order_flags | order_error_q;
      end
      if (arm_accepted_q2) begin
        order_count <= '0;
      end else if (order_sum[16]) begin
        order_count <= 16'hFFFF;
      end else begin
        order_count <= order_sum[15:0];
      end
    end
  end

  // Permit down in shot
  // Set after any armed or open cycle with a permit low. The accepted ARM
  // clears it in the first armed cycle, where the shot counters clear, and a
  // permit low in that cycle sets it again.
  logic permit_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit_down <= 1'b0;
    end else if (entry_busy && !(&permit_now)) begin
      permit_down <= 1'b1;
    end else if (arm_accepted) begin
      permit_down <= 1'b0;
    end
  end

  // Status registers
  logic [31:0] csr_word [16];

  always_comb begin
    csr_word[0]  = {16'hBA1A, 8'(SLICES), 8'h01};
    csr_word[1]  = '0;
    csr_word[2]  = {24'd0, permit_down, orderer_empty, announced, log_full, eb_running, link_up_sync, state};
    csr_word[3]  = {8'd0, start_code, shot_number};
    csr_word[4]  = {21'd0, log_count};
    csr_word[5]  = {cut_drop, fired_drop};
    csr_word[6]  = busy_cycles;
    csr_word[7]  = {16'(order_flags), order_count};
    csr_word[8]  = {28'd0, eb_depth};
    csr_word[9]  = {11'd0, eb_fill, event_count[2]};
    csr_word[10] = {event_count[1], event_count[0]};
    csr_word[11] = ts_start[31:0];
    csr_word[12] = {16'd0, ts_start[47:32]};
    csr_word[13] = {24'd0, permit_now};
    csr_word[14] = {16'd0, event_count[3]};
    csr_word[15] = '0;
  end

  // Read path
  // Every source is registered where it enters, then one registered mux per
  // kind, then the final choice into ack_rdata. The SRAM read registers hold
  // their data until the next read, and cfg_rdata follows cfg_channel, so the
  // extra cycles cost nothing but latency.
  logic [31:0] slice_data [SLICES];
  logic [31:0] slice_pick;
  logic [31:0] slice_read;
  logic [31:0] log_read;
  logic [31:0] csr_read;

  always_comb begin
    slice_pick = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_pick = slice_pick | (slice_data[s] & {32{slice_select[s]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_data[s] <= '0;
      end
      slice_read <= '0;
      log_read   <= '0;
      csr_read   <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (kind_chan) begin
          slice_data[s] <= {10'd0, cfg_rdata[22*s+:22]};
        end else begin
          slice_data[s] <= acc_rdata[32*s+:32];
        end
      end
      slice_read <= slice_pick;
      log_read   <= access_addr[0] ? log_rd_data[63:32] : log_rd_data[31:0];
      csr_read   <= csr_word[csr_index];
    end
  end

  // The layout times slice_select to slice_read over two cycles. The select
  // is written in step 0, so it must hold through the two cycles before the
  // acknowledge takes slice_read.
  slice_select_held: assert property (@(posedge clk) disable iff (!rst_n)
    finish |-> $past(slice_select, 1) == $past(slice_select, 2));

  // Acknowledge data
  // Held from ack rising until the next access ends, which the ring side
  // needs while it sees ack high. No reset, because the ring side can still
  // see the old ack for two of its cycles after our reset and takes the data
  // then.
  always_ff @(posedge clk) begin
    if (finish) begin
      ack_error <= refused;
      if (refused || access_write) begin
        ack_rdata <= '0;
      end else if (kind_csr) begin
        ack_rdata <= csr_read;
      end else if (kind_log) begin
        ack_rdata <= log_read;
      end else begin
        ack_rdata <= slice_read;
      end
    end
  end

endmodule
