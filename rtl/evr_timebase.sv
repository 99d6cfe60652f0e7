// Timebase and shot state on clk_evt.
// The 48-bit timestamp counts every cycle and is set by timestamp messages. The
// shot state moves idle, armed, open and closed on ARM, DISARM, the shot-window
// message and its start event, and the window count runs from W0 through the drain.
// Message payload words are collected as they arrive and used only on a good CRC.
module evr_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [3:0]  word_tag,
  input  logic [15:0] word_data,
  input  logic        arm,
  input  logic        disarm,
  input  logic        orderer_empty,
  input  logic        window_start_in,
  output logic [1:0]  state,
  output logic        announced,
  output logic [15:0] shot_number,
  output logic [7:0]  start_code,
  output logic [47:0] timestamp,
  output logic [47:0] ts_start,
  output logic        window_start,
  output logic        message_error,
  output logic        arm_accepted,
  output logic        disarm_refused,
  output logic [19:0] window_count
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_ARMED  = 2'd1;
  localparam logic [1:0] STATE_OPEN   = 2'd2;
  localparam logic [1:0] STATE_CLOSED = 2'd3;

  localparam logic [19:0] DRAIN_END = 20'd262464;

  // Word decode
  logic timestamp_word;
  logic window_word;
  logic timestamp_end;
  logic window_end;
  logic error_word;
  logic event_word;

  assign timestamp_word = word_valid & (word_tag == 4'd2);
  assign window_word    = word_valid & (word_tag == 4'd3);
  assign timestamp_end  = word_valid & (word_tag == 4'd4) & (word_data[7:0] == 8'h01);
  assign window_end     = word_valid & (word_tag == 4'd4) & (word_data[7:0] == 8'h02);
  assign error_word     = word_valid & (word_tag == 4'd5);
  assign event_word     = word_valid & (word_tag == 4'd1);

  // Payload collection
  // The word counts guard against a message whose payload was partly lost in an
  // elastic buffer restart. Its CRC word still says good, so we drop it here.
  logic [47:0] timestamp_payload_q;
  logic [31:0] window_payload_q;
  logic [1:0]  timestamp_words_q;
  logic [1:0]  window_words_q;
  logic        payload_clear;
  logic        timestamp_good;
  logic        window_good;

  assign payload_clear  = ~word_valid | (word_tag == 4'd4) | (word_tag == 4'd5);
  assign timestamp_good = timestamp_end & (timestamp_words_q == 2'd3);
  assign window_good    = window_end & (window_words_q == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_payload_q <= 48'd0;
      window_payload_q    <= 32'd0;
      timestamp_words_q   <= 2'd0;
      window_words_q      <= 2'd0;
    end else begin
      if (timestamp_word) begin
        timestamp_payload_q <= {timestamp_payload_q[31:0], word_data};
      end
      if (window_word) begin
        window_payload_q <= {window_payload_q[15:0], word_data};
      end
      if (payload_clear) begin
        timestamp_words_q <= 2'd0;
        window_words_q    <= 2'd0;
      end else begin
        if (timestamp_word & (timestamp_words_q != 2'd3)) begin
          timestamp_words_q <= timestamp_words_q + 2'd1;
        end
        if (window_word & (window_words_q != 2'd3)) begin
          window_words_q <= window_words_q + 2'd1;
        end
      end
    end
  end

  // Timestamp load
  // With the two window_start registers at the top, W0 comes four cycles after
  // the start event is at our input. The load is
  // delayed by three cycles so that the timestamp equals ts four cycles after the
  // CRC word, and an event n words later gives TS_START = ts + n. The pending copy
  // frees the payload register for a message that follows at once.
  logic [47:0] load_value_q;
  logic [2:0]  load_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_value_q <= 48'd0;
      load_delay_q <= 3'd0;
    end else begin
      load_delay_q <= {load_delay_q[1:0], timestamp_good};
      if (timestamp_good) begin
        load_value_q <= timestamp_payload_q;
      end
    end
  end

  // Timestamp counter
  // Four 12-bit segments. The carry into a segment is registered one cycle ahead,
  // when everything below it is one short of all ones. Every segment is then
  // exact in every cycle, and no adder is wider than 12 bits.
  logic [47:0] count_q;
  logic [3:1]  carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 48'd0;
      carry_q <= 3'd0;
    end else if (load_delay_q[2]) begin
      count_q    <= load_value_q;
      carry_q[1] <= &load_value_q[11:0];
      carry_q[2] <= &load_value_q[23:0];
      carry_q[3] <= &load_value_q[35:0];
    end else begin
      count_q[11:0]  <= count_q[11:0] + 12'd1;
      count_q[23:12] <= count_q[23:12] + {11'd0, carry_q[1]};
      count_q[35:24] <= count_q[35:24] + {11'd0, carry_q[2]};
      count_q[47:36] <= count_q[47:36] + {11'd0, carry_q[3]};
      carry_q[1]     <= (count_q[11:0] == 12'hFFE);
      carry_q[2]     <= (count_q[23:0] == 24'hFFFFFE);
      carry_q[3]     <= (count_q[35:0] == 36'hFFFFFFFFE);
    end
  end

  // Shot state
  logic [1:0]  state_q;
  logic        announced_q;
  logic [15:0] shot_number_q;
  logic [7:0]  start_code_q;
  logic        window_start_q;
  logic        message_error_q;
  logic        arm_accepted_q;
  logic        disarm_refused_q;
  logic        arm_ok;
  logic        disarm_ok;
  logic        start_event;
  logic        drained_q;
  logic        close_now;

  assign arm_ok      = arm & ((state_q == STATE_IDLE) | (state_q == STATE_CLOSED));
  assign disarm_ok   = disarm & (state_q == STATE_ARMED);
  assign start_event = event_word & (state_q == STATE_ARMED) & announced_q & (word_data[7:0] == start_code_q);
  assign close_now   = (state_q == STATE_OPEN) & drained_q & orderer_empty;

  // DISARM wins over a start event or a shot-window message in the same
  // cycle. One that finds the window already open is refused here, and the
  // register file answers it with the error bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= STATE_IDLE;
      announced_q      <= 1'b0;
      shot_number_q    <= 16'd0;
      start_code_q     <= 8'd0;
      window_start_q   <= 1'b0;
      message_error_q  <= 1'b0;
      arm_accepted_q   <= 1'b0;
      disarm_refused_q <= 1'b0;
    end else begin
      window_start_q   <= start_event & ~disarm_ok;
      message_error_q  <= error_word;
      arm_accepted_q   <= arm_ok;
      disarm_refused_q <= disarm & ~disarm_ok;

      if (arm_ok) begin
        state_q     <= STATE_ARMED;
        announced_q <= 1'b0;
      end else if (disarm_ok) begin
        state_q     <= STATE_IDLE;
        announced_q <= 1'b0;
      end else if (start_event) begin
        state_q <= STATE_OPEN;
      end else if (close_now) begin
        state_q <= STATE_CLOSED;
      end

      if (window_good & (state_q == STATE_ARMED) & ~disarm_ok) begin
        shot_number_q <= window_payload_q[31:16];
        start_code_q  <= window_payload_q[7:0];
        announced_q   <= 1'b1;
      end
    end
  end

  // Window count
  // Two 10-bit halves with a registered carry, as for the timestamp. The carry is
  // held while the count is stopped, which is safe because the count only starts
  // again from a clear.
  logic [9:0]  window_low_q;
  logic [9:0]  window_high_q;
  logic        window_carry_q;
  logic        counting_q;
  logic        first_cycle_q;
  logic [47:0] ts_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low_q   <= 10'd0;
      window_high_q  <= 10'd0;
      window_carry_q <= 1'b0;
      counting_q     <= 1'b0;
      drained_q      <= 1'b0;
      first_cycle_q  <= 1'b0;
      ts_start_q     <= 48'd0;
    end else begin
      first_cycle_q <= window_start_in;

      if (arm_ok | window_start_in) begin
        window_low_q   <= 10'd0;
        window_high_q  <= 10'd0;
        window_carry_q <= 1'b0;
        counting_q     <= window_start_in;
        drained_q      <= 1'b0;
      end else begin
        if (counting_q) begin
          window_low_q   <= window_low_q + 10'd1;
          window_high_q  <= window_high_q + {9'd0, window_carry_q};
          window_carry_q <= (window_low_q == 10'h3FE);
        end
        if ({window_high_q, window_low_q} == DRAIN_END) begin
          drained_q <= 1'b1;
        end
        if (close_now) begin
          counting_q <= 1'b0;
        end
      end

      if (first_cycle_q) begin
        ts_start_q <= count_q;
      end
    end
  end

  assign state          = state_q;
  assign announced      = announced_q;
  assign shot_number    = shot_number_q;
  assign start_code     = start_code_q;
  assign timestamp      = count_q;
  assign ts_start       = ts_start_q;
  assign window_start   = window_start_q;
  assign message_error  = message_error_q;
  assign arm_accepted   = arm_accepted_q;
  assign disarm_refused = disarm_refused_q;
  assign window_count   = {window_high_q, window_low_q};

endmodule
