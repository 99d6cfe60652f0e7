// Trigger pin monitor: every pulse with its first cycle, width and code

module evr_pin_monitor
  import evr_model_pkg::*;
(
  input logic                  clk_evt,
  input logic                  evt_rst_n,
  input logic [CHANNELS-1:0]   trig_pulse,
  input logic [6*CHANNELS-1:0] trig_code
);

  // Cycle n is the cycle after the n-th clk_evt edge since evt_rst_n rose, and each
  // evt_rst_n starts a new epoch
  longint     edge_count;
  int         epoch;
  realtime    edge_time[4096];
  bit         enable;
  pin_pulse_t pulses[$];
  int         reset_cycles;

  bit         active[CHANNELS];
  longint     active_start[CHANNELS];
  int         active_code[CHANNELS];
  int         active_count;

  initial begin
    edge_count   = 0;
    epoch        = 0;
    enable       = 0;
    reset_cycles = 0;
    active_count = 0;
    foreach (active[c])
      active[c] = 0;
  end

  always @(posedge clk_evt or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      if (edge_count != 0)
        epoch++;
      edge_count = 0;
    end else begin
      edge_count++;
      edge_time[edge_count % 4096] = $realtime;
    end
  end

  function automatic realtime time_of_edge(longint index);
    return edge_time[index % 4096];
  endfunction

  function automatic int count_pulses(int first_channel, int last_channel, longint from_cycle,
                                      longint to_cycle);
    int count = 0;
    foreach (pulses[i])
      if (pulses[i].epoch == epoch && pulses[i].channel >= first_channel &&
          pulses[i].channel <= last_channel && pulses[i].start >= from_cycle &&
          pulses[i].start < to_cycle)
        count++;
    return count;
  endfunction

  // Sample in the middle of each cycle
  always @(negedge clk_evt) begin
    if (!evt_rst_n) begin
      reset_cycles++;
      if (enable && reset_cycles > 1 && (trig_pulse != '0 || trig_code != '0))
        report_error("trigger pins are not low during evt_rst_n");
      foreach (active[c])
        active[c] = 0;
      active_count = 0;
    end else if (enable && (active_count != 0 || trig_pulse !== '0 || trig_code !== '0)) begin
      reset_cycles = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        logic       pulse;
        logic [5:0] code;
        pulse = trig_pulse[c];
        code  = trig_code[6*c +: 6];
        if ($isunknown(pulse) || $isunknown(code))
          report_error($sformatf("channel %0d pins unknown in cycle %0d", c, edge_count));
        if (pulse === 1'b1) begin
          if (!active[c]) begin
            active[c]       = 1;
            active_count++;
            active_start[c] = edge_count;
            active_code[c]  = code;
          end else if (code != active_code[c]) begin
            report_error($sformatf("channel %0d code changes from %0d to %0d inside a pulse in cycle %0d",
                                   c, active_code[c], code, edge_count));
          end
        end else begin
          if (code != 0)
            report_error($sformatf("channel %0d code %0d between pulses in cycle %0d", c, code,
                                   edge_count));
          if (active[c]) begin
            pin_pulse_t seen;
            seen.channel = c;
            seen.start   = active_start[c];
            seen.width   = int'(edge_count - active_start[c]);
            seen.code    = active_code[c];
            seen.epoch   = epoch;
            pulses.push_back(seen);
            active[c] = 0;
            active_count--;
          end
        end
      end
    end else begin
      reset_cycles = 0;
    end
  end

endmodule
