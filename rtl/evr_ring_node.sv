// Register ring node.
// Frames for other nodes leave two cycles after they arrive, with the hop count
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
  // A frame is eight valid bytes in consecutive cycles. A gap ends it, so a
  // frame cut short never puts the next one out of step.
  node_state_t node_state;
  frame_mode_t mode;
  frame_mode_t mode_next;
  logic [2:0]  position;
  logic        in_byte;
  logic        frame_start;
  logic        take;

  assign in_byte     = ring_in_valid;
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
      if (ring_in_data[7]) begin
        mode_next = FRAME_PASS;
      end else begin
        mode_next = FRAME_OWN;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode     <= FRAME_DROP;
      position <= '0;
    end else begin
      mode <= mode_next;
      if (!ring_in_valid) begin
        position <= '0;
      end else begin
        position <= position + 3'd1;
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

  assign frame_done    = in_byte & (position == 3'd7) & (mode == FRAME_OWN);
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
  // Only the second byte of a frame tells a response from a request, so a
  // forwarded frame goes through two registers. The first byte waits in the
  // input stage, with and without the hop decrement, until the command byte
  // arrives: a response passes unchanged, a request for another node leaves
  // with its hop count less one, and our own request is not sent at all.
  logic [7:0] stage_data;
  logic [7:0] stage_data_less;
  logic       stage_valid;
  logic       stage_first;
  logic       stage_hop_zero;
  logic       response_next;
  logic [7:0] out_data;
  logic       out_valid;

  assign response_next = ring_in_valid & ring_in_data[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data      <= '0;
      stage_data_less <= '0;
      stage_valid     <= 1'b0;
      stage_first     <= 1'b0;
      stage_hop_zero  <= 1'b0;
    end else begin
      stage_data      <= ring_in_data;
      stage_data_less <= ring_in_data - 8'd1;
      stage_valid     <= in_byte & ((mode_next == FRAME_PASS) | (mode_next == FRAME_CHECK));
      stage_first     <= frame_start;
      stage_hop_zero  <= ring_in_data == 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else if (node_state == NODE_RESPOND) begin
      out_data  <= response_byte;
      out_valid <= 1'b1;
    end else if (stage_first && !stage_hop_zero && !response_next) begin
      out_data  <= stage_data_less;
      out_valid <= stage_valid;
    end else begin
      out_data  <= stage_data;
      out_valid <= stage_valid & ~(stage_first & stage_hop_zero & ~response_next);
    end
  end

  assign ring_out_data  = out_data;
  assign ring_out_valid = out_valid;

endmodule
