// Ring master: one frame in flight, responses collected from ring_out

module evr_ring_master
  import evr_model_pkg::*;
(
  input  logic       clk_ring,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  ring_frame_t received[$];
  ring_frame_t current;
  bit          monitor;
  longint      cycle_count;
  longint      first_sent_cycle;
  longint      last_sent_cycle;
  int          frames_sent;

  // Bytes waiting to be driven, one per cycle, with ring_in_valid in bit 8
  logic [8:0]  transmit[$];
  int          transmit_count;

  initial begin
    monitor          = 0;
    cycle_count      = 0;
    first_sent_cycle = 0;
    last_sent_cycle  = 0;
    frames_sent      = 0;
    transmit_count   = 0;
    current.length   = 0;
    ring_in_data     = '0;
    ring_in_valid    = 1'b0;
  end

  always @(posedge clk_ring)
    cycle_count++;

  // Receive side, sampled in the middle of the cycle
  always @(negedge clk_ring) begin
    if (!monitor) begin
      current.length = 0;
    end else if ($isunknown(ring_out_valid)) begin
      report_error("ring_out_valid is unknown");
    end else if (ring_out_valid) begin
      if (current.length == 0)
        current.first_cycle = cycle_count;
      current.bytes[current.length] = ring_out_data;
      current.length++;
      if (current.length == 8) begin
        received.push_back(current);
        current.length = 0;
      end
    end else if (current.length != 0) begin
      received.push_back(current);
      current.length = 0;
    end
  end

  // Frames that nobody asked for are errors
  function automatic void expect_quiet(string where);
    while (received.size() != 0) begin
      ring_frame_t frame;
      frame = received.pop_front();
      report_error($sformatf("unexpected ring frame%s %s", frame_text(frame), where));
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk_ring);
  endtask

  // Only this static process drives the ring inputs. Tasks called from class methods
  // queue their bytes here, because the simulator did not always order their own
  // writes to a port before the logic that reads it.
  always @(negedge clk_ring) begin
    logic [8:0] item;
    item = 9'h000;
    if (transmit.size() != 0)
      item = transmit.pop_front();
    ring_in_valid <= item[8];
    ring_in_data  <= item[7:0];
    if (item[8]) begin
      if (transmit_count == 0)
        first_sent_cycle = cycle_count;
      transmit_count++;
      if (transmit_count == 8) begin
        last_sent_cycle = cycle_count;
        frames_sent++;
        transmit_count = 0;
      end
    end
  end

  // gap_after inserts one idle cycle after that byte
  task automatic send_frame(byte unsigned bytes[8], int gap_after = -1);
    for (int i = 0; i < 8; i++) begin
      transmit.push_back({1'b1, bytes[i]});
      if (i == gap_after)
        transmit.push_back(9'h000);
    end
    transmit.push_back(9'h000);
    while (transmit.size() != 0)
      @(negedge clk_ring);
  endtask

  task automatic wait_frame(int timeout, output bit got, output ring_frame_t frame);
    got = 0;
    for (int i = 0; i < timeout && received.size() == 0; i++)
      @(negedge clk_ring);
    if (received.size() != 0) begin
      got   = 1;
      frame = received.pop_front();
    end
  endtask

  function automatic void request_bytes(bit write, logic [15:0] address, logic [31:0] data,
                                        output byte unsigned bytes[8]);
    bytes[0] = 8'h00;
    bytes[1] = write ? CMD_WRITE : CMD_READ;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
  endfunction

  // Sends one request and takes its response; responded is 0 after the timeout
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit refused, output bit responded,
                        input int timeout = 80);
    byte unsigned bytes[8];
    ring_frame_t  frame;
    bit           got;
    string        kind = write ? "write" : "read";
    expect_quiet($sformatf("before the access to 0x%04h", address));
    request_bytes(write, address, data, bytes);
    send_frame(bytes);
    wait_frame(timeout, got, frame);
    responded = got;
    refused   = 0;
    read_data = '0;
    if (!got)
      return;
    if (frame.length != 8) begin
      report_error($sformatf("response to 0x%04h has %0d bytes:%s", address, frame.length,
                             frame_text(frame)));
      return;
    end
    if (frame.bytes[0] != 8'h00 || (frame.bytes[1] & 8'hBF) != (bytes[1] | CMD_RESPONSE) ||
        frame.bytes[2] != bytes[2] || frame.bytes[3] != bytes[3])
      report_error($sformatf("response to %s 0x%04h is malformed:%s", kind, address,
                             frame_text(frame)));
    refused   = frame.bytes[1][6];
    read_data = {frame.bytes[4], frame.bytes[5], frame.bytes[6], frame.bytes[7]};
  endtask

endmodule
