// Trigger channel output stage.
// The slice's decision is registered here in the channel band. A pulse with
// delay 0 goes straight to the output register, and a later one sets a start
// marker in a shift register while its code waits in an eight-entry FIFO.
// Accepted pulses start at least two cycles apart, so at most eight wait at a
// time and they leave in order. The output register checks the class permit
// once more as it loads a pulse's first cycle.
module evr_trigger_channel (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fire,
  input  logic [5:0] code,
  input  logic [4:0] delay,
  input  logic [7:0] width,
  input  logic [2:0] klass,
  input  logic [7:0] permit_now,
  output logic       trig_pulse,
  output logic [5:0] trig_code,
  output logic       cut
);

  // Input register
  logic       fire_in;
  logic [5:0] code_in;
  logic [4:0] delay_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_in  <= 1'b0;
      code_in  <= '0;
      delay_in <= '0;
    end else begin
      fire_in  <= fire;
      code_in  <= code;
      delay_in <= delay;
    end
  end

  logic immediate;
  logic delayed;

  assign immediate = fire_in & (delay_in == 5'd0);
  assign delayed   = fire_in & (delay_in != 5'd0);

  // Start markers
  // Bit i reaches bit 0 after i shifts, so a pulse with delay d is marked at
  // bit d-1 and loads the output register d cycles after an undelayed one.
  logic [15:0] start_marker;
  logic [3:0]  marker_index;

  assign marker_index = 4'(delay_in - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_marker <= '0;
    end else begin
      start_marker <= {1'b0, start_marker[15:1]} | ({15'd0, delayed} << marker_index);
    end
  end

  // Code FIFO
  logic [5:0] code_store [8];
  logic [2:0] store_write;
  logic [2:0] store_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        code_store[i] <= '0;
      end
      store_write <= '0;
      store_read  <= '0;
    end else begin
      if (delayed) begin
        code_store[store_write] <= code_in;
        store_write <= store_write + 3'd1;
      end
      if (start_marker[0]) begin
        store_read <= store_read + 3'd1;
      end
    end
  end

  // Output register
  logic       start;
  logic [5:0] start_code;
  logic       permitted;
  logic [7:0] remaining;

  assign start      = immediate | start_marker[0];
  assign start_code = start_marker[0] ? code_store[store_read] : code_in;
  assign permitted  = permit_now[klass];

  // remaining holds the cycles left including the current one, and width 0
  // ends the pulse after one cycle like width 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_pulse <= 1'b0;
      trig_code  <= '0;
      remaining  <= '0;
      cut        <= 1'b0;
    end else begin
      cut <= start & ~permitted;
      if (start && permitted) begin
        trig_pulse <= 1'b1;
        trig_code  <= start_code;
        remaining  <= width;
      end else if (trig_pulse && remaining[7:1] != 7'd0) begin
        remaining <= remaining - 8'd1;
      end else begin
        trig_pulse <= 1'b0;
        trig_code  <= '0;
      end
    end
  end

endmodule
