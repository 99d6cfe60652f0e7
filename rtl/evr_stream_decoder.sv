// Stream decoder for the fiber words on clk_rx.
// Each word is registered, classified and run through the link and message
// framing logic, then the CRC stage checks message ends. Every word at the pins
// leaves as exactly one tagged word three cycles later, so the time from any word
// to its tag is fixed. Nothing is decoded while the link is down.
module evr_stream_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_k,
  output logic        link_up,
  output logic        word_valid,
  output logic [3:0]  word_tag,
  output logic [15:0] word_data
);

  localparam logic [2:0] TAG_NONE      = 3'd0;
  localparam logic [2:0] TAG_EVENT     = 3'd1;
  localparam logic [2:0] TAG_TIMESTAMP = 3'd2;
  localparam logic [2:0] TAG_WINDOW    = 3'd3;
  localparam logic [2:0] TAG_END       = 3'd4;
  localparam logic [2:0] TAG_ERROR     = 3'd5;

  // CRC-16/CCITT-FALSE, one byte, most significant bit first
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] data);
    return crc_byte(crc_byte(crc, data[15:8]), data[7:0]);
  endfunction

  // Every CRC starts with the type byte, and only two types are taken
  localparam logic [15:0] CRC_AFTER_TIMESTAMP = crc_byte(16'hFFFF, 8'h01);
  localparam logic [15:0] CRC_AFTER_WINDOW    = crc_byte(16'hFFFF, 8'h02);

  // Input register
  logic [15:0] rx_data_q;
  logic [1:0]  rx_k_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data_q <= 16'd0;
      rx_k_q    <= 2'd0;
    end else begin
      rx_data_q <= rx_data;
      rx_k_q    <= rx_k;
    end
  end

  // Word classes
  logic is_comma;
  logic is_start;
  logic is_data;
  logic type_known;

  assign is_comma   = rx_k_q[0] & (rx_data_q[7:0] == 8'hBC);
  assign is_start   = (rx_k_q == 2'b01) & (rx_data_q[7:0] == 8'h5C);
  assign is_data    = (rx_k_q == 2'b00);
  assign type_known = (rx_data_q[15:8] == 8'h01) | (rx_data_q[15:8] == 8'h02);

  // Link state
  logic [7:0] gap_q;
  logic [1:0] comma_count_q;
  logic       link_q;
  logic       gap_full;
  logic       link_next;

  assign gap_full = (gap_q == 8'hFF);

  always_comb begin
    link_next = link_q;
    if (is_comma & ~link_q & (comma_count_q == 2'd3)) begin
      link_next = 1'b1;
    end
    if (~is_comma & gap_full) begin
      link_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q         <= 8'd0;
      comma_count_q <= 2'd0;
      link_q        <= 1'b0;
    end else begin
      if (is_comma) begin
        gap_q <= 8'd0;
      end else if (!gap_full) begin
        gap_q <= gap_q + 8'd1;
      end
      if (~is_comma & gap_full) begin
        comma_count_q <= 2'd0;
      end else if (is_comma & ~link_q) begin
        comma_count_q <= comma_count_q + 2'd1;
      end
      link_q <= link_next;
    end
  end

  // Message framing
  logic       in_message_q;
  logic       window_type_q;
  logic [1:0] payload_count_q;
  logic       payload_done;

  logic       in_message_next;
  logic       window_type_next;
  logic [1:0] payload_count_next;
  logic [2:0] tag_next;
  logic       check_next;
  logic       init_next;
  logic       feed_next;

  assign payload_done = window_type_q ? (payload_count_q == 2'd2) : (payload_count_q == 2'd3);

  always_comb begin
    in_message_next    = in_message_q;
    window_type_next   = window_type_q;
    payload_count_next = payload_count_q;
    tag_next           = TAG_NONE;
    check_next         = 1'b0;
    init_next          = 1'b0;
    feed_next          = 1'b0;

    if (!link_next) begin
      in_message_next = 1'b0;
    end else if (is_comma) begin
      in_message_next = in_message_q;
    end else if (is_start) begin
      // A start inside a message aborts it, and an unknown type is refused at once
      if (in_message_q | ~type_known) begin
        tag_next = TAG_ERROR;
      end
      in_message_next    = type_known;
      window_type_next   = (rx_data_q[15:8] == 8'h02);
      payload_count_next = 2'd0;
      init_next          = type_known;
    end else if (!is_data) begin
      if (in_message_q) begin
        tag_next = TAG_ERROR;
      end
      in_message_next = 1'b0;
    end else if (!in_message_q) begin
      if (rx_data_q[7:0] != 8'h00) begin
        tag_next = TAG_EVENT;
      end
    end else if (!payload_done) begin
      tag_next           = window_type_q ? TAG_WINDOW : TAG_TIMESTAMP;
      feed_next          = 1'b1;
      payload_count_next = payload_count_q + 2'd1;
    end else begin
      check_next      = 1'b1;
      in_message_next = 1'b0;
    end
  end

  logic [2:0]  frame_tag_q;
  logic        frame_check_q;
  logic        frame_init_q;
  logic        frame_feed_q;
  logic [15:0] frame_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_message_q    <= 1'b0;
      window_type_q   <= 1'b0;
      payload_count_q <= 2'd0;
      frame_tag_q     <= TAG_NONE;
      frame_check_q   <= 1'b0;
      frame_init_q    <= 1'b0;
      frame_feed_q    <= 1'b0;
      frame_data_q    <= 16'd0;
    end else begin
      in_message_q    <= in_message_next;
      window_type_q   <= window_type_next;
      payload_count_q <= payload_count_next;
      frame_tag_q     <= tag_next;
      frame_check_q   <= check_next;
      frame_init_q    <= init_next;
      frame_feed_q    <= feed_next;
      frame_data_q    <= rx_data_q;
    end
  end

  // CRC and output
  // The CRC word can follow the last payload word directly. The register takes
  // two bytes in one step here and is compared in the next cycle. The link and
  // message type registers already hold the framed word's values in this stage.
  logic [15:0] crc_q;
  logic        crc_match;
  logic        out_valid_q;
  logic [2:0]  out_tag_q;
  logic [15:0] out_data_q;

  assign crc_match = (crc_q == frame_data_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q       <= 16'hFFFF;
      out_valid_q <= 1'b0;
    end else begin
      if (frame_init_q) begin
        crc_q <= window_type_q ? CRC_AFTER_WINDOW : CRC_AFTER_TIMESTAMP;
      end else if (frame_feed_q) begin
        crc_q <= crc_word(crc_q, frame_data_q);
      end
      out_valid_q <= link_q;
    end
  end

  // The output word has no reset. The elastic buffer stores it whenever the
  // valid flag is set, and a reset that cleared part of it just ahead of that
  // flag would store a word that was never sent.
  always_ff @(posedge clk) begin
    if (frame_check_q) begin
      out_tag_q  <= crc_match ? TAG_END : TAG_ERROR;
      out_data_q <= {14'd0, window_type_q, ~window_type_q};
    end else begin
      out_tag_q  <= frame_tag_q;
      out_data_q <= frame_data_q;
    end
  end

  assign link_up    = out_valid_q;
  assign word_valid = out_valid_q;
  assign word_tag   = {1'b0, out_tag_q};
  assign word_data  = out_data_q;

endmodule
