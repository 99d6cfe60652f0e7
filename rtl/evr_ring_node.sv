// Register ring node.
// Frames for other nodes leave one cycle after they arrive, with the hop count
// less one, and responses pass unchanged. A frame for this node is handed to
// clk_evt over a four-phase request and acknowledge handshake, and the node
// then sends the response frame with the read data or the write data.
module evr_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        evt_alive
);

  typedef enum logic [1:0] {
    FRAME_DROP,
    FRAME_PASS,
    FRAME_CHECK,
    FRAME_OWN
  } frame_mode_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_REQUEST,
    NODE_RESPOND
  } node_state_t;

  // Crossings from clk_evt
  // The ack synchronizer has no reset, so that after a ring reset it still
  // shows an access that clk_evt is finishing.
  logic ack_sync;
  logic alive_sync;

  evr_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  evr_sync #(
    .WIDTH (1)
  ) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (evt_alive),
    .q     (alive_sync)
  );

  // Handshake settle
  // clk_evt can raise ack for an access it saw just before a ring reset some
  // time after the reset ends. We take frames only after ack has been low for
  // three cycles in a row, which is longer than any access on that side.
  logic [1:0] settle_count;
  logic       ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (ack_sync) begin
      settle_count <= '0;
    end else if (!ready) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign ready = &settle_count;

  // Framing
  // A frame is eight valid bytes. A gap does not restart the count, so a frame
  // with a gap stays one frame and is recognized as such. After reset we wait
  // for one idle cycle before counting, in case the reset ended inside a frame.
  node_state_t node_state;
  frame_mode_t mode;
  frame_mode_t mode_next;
  logic [2:0]  position;
  logic        aligned;
  logic        gap;
  logic        in_byte;
  logic        frame_start;
  logic        take;

  assign in_byte     = ring_in_valid & aligned;
  assign frame_start = in_byte & (position == 3'd0);
  assign take        = ready & (node_state == NODE_IDLE);

  always_comb begin
    mode_next = mode;
    if (frame_start) begin
      if (!take) begin
        mode_next = FRAME_DROP;
      end else if (ring_in_data != 8'd0) begin
        mode_next = FRAME_PASS;
      end else begin
        mode_next = FRAME_CHECK;
      end
    end else if (in_byte && mode == FRAME_CHECK) begin
      if (!ring_in_data[7]) begin
        mode_next = FRAME_OWN;
      end else if (gap) begin
        mode_next = FRAME_DROP;
      end else begin
        mode_next = FRAME_PASS;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode     <= FRAME_DROP;
      position <= '0;
      aligned  <= 1'b0;
      gap      <= 1'b0;
    end else begin
      mode <= mode_next;
      if (in_byte) begin
        position <= position + 3'd1;
      end
      if (!ring_in_valid) begin
        aligned <= 1'b1;
      end
      if (frame_start) begin
        gap <= 1'b0;
      end else if (!ring_in_valid && position != 3'd0) begin
        gap <= 1'b1;
      end
    end
  end

  // Held request registers
  // No reset here. They load only while req and the synchronized ack are both
  // low, so clk_evt never sees them change during an access.
  logic       capture;
  logic [7:0] command;

  assign capture = in_byte & ~req & ~ack_sync & ((mode == FRAME_CHECK) | (mode == FRAME_OWN));

  always_ff @(posedge clk) begin
    if (capture) begin
      case (position)
        3'd1: begin
          command   <= ring_in_data;
          req_write <= ring_in_data == 8'h01;
        end
        3'd2: req_addr[15:8]   <= ring_in_data;
        3'd3: req_addr[7:0]    <= ring_in_data;
        3'd4: req_wdata[31:24] <= ring_in_data;
        3'd5: req_wdata[23:16] <= ring_in_data;
        3'd6: req_wdata[15:8]  <= ring_in_data;
        3'd7: req_wdata[7:0]   <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Access and response
  logic        frame_done;
  logic        command_known;
  logic        error;
  logic [31:0] read_data;
  logic [2:0]  byte_count;

  assign frame_done    = in_byte & (position == 3'd7) & (mode == FRAME_OWN) & ~gap;
  assign command_known = (command == 8'h01) | (command == 8'h02);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_state <= NODE_IDLE;
      req        <= 1'b0;
      error      <= 1'b0;
      read_data  <= '0;
      byte_count <= '0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          byte_count <= '0;
          if (frame_done) begin
            if (alive_sync && command_known) begin
              req        <= 1'b1;
              node_state <= NODE_REQUEST;
            end else begin
              error      <= 1'b1;
              read_data  <= '0;
              node_state <= NODE_RESPOND;
            end
          end
        end
        NODE_REQUEST: begin
          if (!alive_sync) begin
            req        <= 1'b0;
            error      <= 1'b1;
            read_data  <= '0;
            node_state <= NODE_RESPOND;
          end else if (ack_sync) begin
            req        <= 1'b0;
            error      <= ack_error;
            read_data  <= ack_rdata;
            node_state <= NODE_RESPOND;
          end
        end
        NODE_RESPOND: begin
          byte_count <= byte_count + 3'd1;
          if (byte_count == 3'd7) begin
            node_state <= NODE_IDLE;
          end
        end
        default: node_state <= NODE_IDLE;
      endcase
    end
  end

  logic [31:0] response_data;
  logic [7:0]  response_byte;

  assign response_data = req_write ? req_wdata : read_data;

  always_comb begin
    case (byte_count)
      3'd0:    response_byte = 8'h00;
      3'd1:    response_byte = {1'b1, error, command[5:0]};
      3'd2:    response_byte = req_addr[15:8];
      3'd3:    response_byte = req_addr[7:0];
      3'd4:    response_byte = response_data[31:24];
      3'd5:    response_byte = response_data[23:16];
      3'd6:    response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  // Ring output
  // A frame with hop count 0 is a response or our own request, and only its
  // second byte tells which. Its first byte is sent as if forwarded, and
  // ring_out_valid is cleared in that cycle when the second byte shows a
  // request. This is the one path from ring_in to ring_out that is not
  // registered.
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
      out_check <= 1'b0;
    end else if (node_state == NODE_RESPOND) begin
      out_data  <= response_byte;
      out_valid <= 1'b1;
      out_check <= 1'b0;
    end else begin
      out_valid <= in_byte & ((mode_next == FRAME_PASS) | (mode_next == FRAME_CHECK));
      out_check <= frame_start & (mode_next == FRAME_CHECK);
      if (frame_start && mode_next == FRAME_PASS) begin
        out_data <= ring_in_data - 8'd1;
      end else begin
        out_data <= ring_in_data;
      end
    end
  end

  assign ring_out_data  = out_data;
  assign ring_out_valid = out_valid & ~(out_check & ~(ring_in_valid & ring_in_data[7]));

endmodule
