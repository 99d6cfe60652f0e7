// Queue slice.
// We prefetch the entry list from port 1 of the slice SRAM into a three-entry
// queue, one read per cycle while armed or open, and fire the head entry in the
// cycle in which its offset equals the slice's own window count. Entries that
// do not rise, or that could no longer match, are dropped before the queue and
// pulse order_error. One cycle after the match every channel in the mask is
// fired or suppressed for its permit or for overlap with its previous pulse.
module evr_queue_slice #(
  // SLICE only tells the instances apart. The logic is the same in every slice.
  /* verilator lint_off UNUSEDPARAM */
  parameter int SLICE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        window_start_in,
  input  logic [7:0]  permit_decision,
  input  logic        acc_en,
  input  logic        acc_write,
  input  logic [8:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_channel,
  input  logic [21:0] cfg_wdata,
  output logic [21:0] cfg_rdata,
  output logic [7:0]  ch_fire,
  output logic [47:0] ch_code,
  output logic [39:0] ch_delay,
  output logic [63:0] ch_width,
  output logic [23:0] ch_class,
  output logic        rec_valid,
  output logic [5:0]  rec_vernier,
  output logic [7:0]  rec_fired,
  output logic [7:0]  rec_supp_permit,
  output logic [7:0]  rec_supp_overlap,
  output logic        order_error
);

  // Window count
  // Bit 18 set means the window is not open. The count starts there after
  // reset and stops there at the end of the window, so it never wraps into a
  // second match.
  logic [18:0] window_count;
  logic        window_open;
  logic        window_end;

  assign window_open = ~window_count[18];
  assign window_end  = window_open & (&window_count[17:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 19'h40000;
    end else if (window_start_in) begin
      window_count <= '0;
    end else if (window_open) begin
      window_count <= window_count + 19'd1;
    end
  end

  // Slice SRAM
  logic        reading;
  logic [8:0]  read_index;
  logic [31:0] fetch_word;
  logic        fetch_room;

  evr_sram u_sram (
    .clk     (clk),
    .p0_en   (acc_en),
    .p0_write(acc_write),
    .p0_wmask(4'hF),
    .p0_addr (acc_addr),
    .p0_wdata(acc_wdata),
    .p0_rdata(acc_rdata),
    .p1_en   (reading & (fetch_room | window_open)),
    .p1_addr (read_index),
    .p1_rdata(fetch_word)
  );

  // Queue state
  logic [31:0] queue_entry [3];
  logic [2:0]  queue_valid;
  logic        fetch_valid_1;
  logic        fetch_valid_2;
  logic        head_match;
  logic [2:0]  occupancy;

  assign head_match = window_open & queue_valid[0] & (queue_entry[0][17:0] == window_count[17:0]);

  // A read counts only if its word will find a place in the queue. Words in
  // flight are counted as if accepted, and the head leaving this cycle frees
  // its place, which is what lets the slice fire on consecutive cycles.
  assign occupancy  = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2])
                    + 3'(fetch_valid_1) + 3'(fetch_valid_2);
  assign fetch_room = occupancy < 3'd3;

  // Entry check
  logic [17:0] fetch_offset;
  logic        fetch_end;
  logic        fetch_rising;
  logic        fetch_late;
  logic        fetch_accept;
  logic        fetch_skip;
  logic        issue;
  logic        have_last;
  logic [17:0] last_offset;

  assign fetch_offset = fetch_word[17:0];
  assign fetch_end    = fetch_valid_2 & (fetch_word[31:24] == 8'd0);
  assign fetch_rising = ~have_last | (fetch_offset > last_offset);

  // An entry whose offset is not above the current count can no longer match,
  // because it reaches the head at the earliest in the next cycle.
  assign fetch_late   = window_open & (fetch_offset <= window_count[17:0]);

  assign fetch_accept = fetch_valid_2 & ~fetch_end & fetch_rising & ~fetch_late;
  assign fetch_skip   = fetch_valid_2 & ~fetch_end & ~(fetch_rising & ~fetch_late);
  assign issue        = reading & ~fetch_end & ~window_end & (fetch_room | head_match);

  // Prefetch control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_index    <= '0;
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
      have_last     <= 1'b0;
      last_offset   <= '0;
      order_error   <= 1'b0;
    end else if (arm) begin
      reading       <= 1'b1;
      read_index    <= '0;
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
      have_last     <= 1'b0;
      order_error   <= 1'b0;
    end else begin
      if (fetch_end || window_end || (issue && read_index == 9'd511)) begin
        reading <= 1'b0;
      end
      if (issue) begin
        read_index <= read_index + 9'd1;
      end
      fetch_valid_1 <= issue;
      fetch_valid_2 <= fetch_valid_1 & ~fetch_end & ~window_end;
      if (fetch_accept) begin
        have_last   <= 1'b1;
        last_offset <= fetch_offset;
      end
      order_error <= fetch_skip;
    end
  end

  // Queue shift and fill
  // Every free place takes the fetched word, and only the valid bit waits for
  // the entry check. This keeps the offset compares off the data mux selects.
  logic [31:0] shifted_entry [3];
  logic [2:0]  shifted_valid;
  logic [2:0]  load;
  logic [2:0]  fill;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (head_match && i < 2) begin
        shifted_entry[i] = queue_entry[i + 1];
        shifted_valid[i] = queue_valid[i + 1];
      end else begin
        shifted_entry[i] = queue_entry[i];
        shifted_valid[i] = queue_valid[i] & ~head_match;
      end
    end
    load = {3{fetch_valid_2}} & ~shifted_valid;
    fill[0] = fetch_accept & ~shifted_valid[0];
    fill[1] = fetch_accept & shifted_valid[0] & ~shifted_valid[1];
    fill[2] = fetch_accept & shifted_valid[1] & ~shifted_valid[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        queue_entry[i] <= '0;
      end
      queue_valid <= '0;
    end else if (arm) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        queue_entry[i] <= load[i] ? fetch_word : shifted_entry[i];
      end
      queue_valid <= shifted_valid | fill;
    end
  end

  // Fire register
  logic       fire;
  logic [5:0] fire_vernier;
  logic [7:0] fire_mask;
  logic [7:0] fire_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire         <= 1'b0;
      fire_vernier <= '0;
      fire_mask    <= '0;
    end else begin
      fire <= head_match;
      if (head_match) begin
        fire_vernier <= queue_entry[0][23:18];
        fire_mask    <= queue_entry[0][31:24];
      end
    end
  end

  // Channel configuration
  logic [21:0] channel_config [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        channel_config[k] <= '0;
      end
    end else if (cfg_write) begin
      channel_config[cfg_channel] <= cfg_wdata;
    end
  end

  assign cfg_rdata = channel_config[cfg_channel];

  // Decision
  for (genvar k = 0; k < 8; k++) begin : gen_decide
    logic [7:0] width;
    logic [3:0] coarse;
    logic [5:0] fine;
    logic [2:0] klass;
    logic       enable;
    logic       head_carry;
    logic [5:0] code;
    logic       carry;
    logic       candidate;
    logic       permitted;
    logic       spacing_ok;
    logic       fired;
    logic [8:0] spacing;
    logic [8:0] width_used;
    logic [8:0] spacing_load;

    assign width  = channel_config[k][7:0];
    assign coarse = channel_config[k][11:8];
    assign fine   = channel_config[k][17:12];
    assign klass  = channel_config[k][20:18];
    assign enable = channel_config[k][21];

    // The fine trim carry is taken from the head entry in the match cycle and
    // registered with the fire, to keep it out of the decision path. The sum
    // v + f reaches 64 exactly when v > 63 - f.
    assign head_carry = queue_entry[0][23:18] > ~fine;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fire_carry[k] <= 1'b0;
      end else begin
        fire_carry[k] <= head_carry;
      end
    end

    assign carry     = fire_carry[k];
    assign code      = fire_vernier + fine;
    assign candidate = fire & fire_mask[k] & enable;
    assign permitted = permit_decision[klass];

    // spacing is the number of cycles by which a pulse decided now, without the
    // carry, would start too soon after the previous accepted pulse and its
    // idle cycle. The carry delays a pulse by one cycle, so it fits at spacing 1.
    assign spacing_ok   = (spacing == 9'd0) | ((spacing == 9'd1) & carry);
    assign fired        = candidate & permitted & spacing_ok;
    assign width_used   = (width == 8'd0) ? 9'd1 : 9'(width);
    assign spacing_load = carry ? width_used + 9'd1 : width_used;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spacing <= '0;
      end else if (fired) begin
        spacing <= spacing_load;
      end else if (spacing != 9'd0) begin
        spacing <= spacing - 9'd1;
      end
    end

    // Decision register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_code[6*k+:6]     <= '0;
        ch_delay[5*k+:5]    <= '0;
        rec_fired[k]        <= 1'b0;
        rec_supp_permit[k]  <= 1'b0;
        rec_supp_overlap[k] <= 1'b0;
      end else begin
        ch_code[6*k+:6]     <= code;
        ch_delay[5*k+:5]    <= 5'(coarse) + 5'(carry);
        rec_fired[k]        <= fired;
        rec_supp_permit[k]  <= candidate & ~permitted;
        rec_supp_overlap[k] <= candidate & permitted & ~spacing_ok;
      end
    end

    assign ch_fire[k]       = rec_fired[k];
    assign ch_width[8*k+:8] = width;
    assign ch_class[3*k+:3] = klass;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      rec_vernier <= '0;
    end else begin
      rec_valid   <= fire;
      rec_vernier <= fire_vernier;
    end
  end

endmodule
