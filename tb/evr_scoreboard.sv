// Scoreboard: pins and log of a shot against the reference model

package evr_scoreboard_pkg;

  import evr_model_pkg::*;

  class evr_scoreboard;

    int latency_min;
    int latency_max;
    int channel_latency_min[CHANNELS];
    int channel_latency_max[CHANNELS];
    int compared_pulses;

    function new();
      clear_latency();
    endfunction

    function void clear_latency();
      latency_min     = 1 << 30;
      latency_max     = -1;
      compared_pulses = 0;
      foreach (channel_latency_min[c]) begin
        channel_latency_min[c] = 1 << 30;
        channel_latency_max[c] = -1;
      end
    endfunction

    // Every expected pulse with its first cycle in [from_count, to_count) of the window
    // that opened at edge w0_edge, against what the pins showed in that span. Both lists
    // are flat and sorted by channel, then start.
    function void compare_pulses(evr_shot_model model, ref pin_pulse_t observed[$],
                                 input longint w0_edge, input int epoch,
                                 input longint from_count = 0, input longint to_count = 1 << 30);
      pulse_t     expected[$];
      pin_pulse_t seen[$];
      int         reported;
      int         e;
      int         o;
      int         skip_channel;

      foreach (model.pulses[i])
        if (model.pulses[i].start >= from_count && model.pulses[i].start < to_count)
          expected.push_back(model.pulses[i]);
      foreach (observed[i])
        if (observed[i].epoch == epoch && observed[i].start - w0_edge >= from_count &&
            observed[i].start - w0_edge < to_count)
          seen.push_back(observed[i]);
      expected.sort() with ((longint'(item.channel) << 32) + item.start);
      seen.sort() with ((longint'(item.channel) << 32) + item.start);

      reported     = 0;
      e            = 0;
      o            = 0;
      skip_channel = -1;
      while (e < expected.size() || o < seen.size()) begin
        string problem;
        int    channel;
        problem = "";
        if (o >= seen.size() || (e < expected.size() && expected[e].channel < seen[o].channel)) begin
          channel = expected[e].channel;
          problem = $sformatf("expected pulse at %0d width %0d code %0d is missing",
                              expected[e].start, expected[e].width, expected[e].code);
          e++;
        end else if (e >= expected.size() || seen[o].channel < expected[e].channel) begin
          channel = seen[o].channel;
          problem = $sformatf("unexpected pulse at %0d width %0d code %0d",
                              seen[o].start - w0_edge, seen[o].width, seen[o].code);
          o++;
        end else begin
          int latency;
          channel = seen[o].channel;
          if (seen[o].start - w0_edge != expected[e].start || seen[o].width != expected[e].width ||
              seen[o].code != expected[e].code)
            problem = $sformatf("pulse at %0d width %0d code %0d, expected at %0d width %0d code %0d",
                                seen[o].start - w0_edge, seen[o].width, seen[o].code,
                                expected[e].start, expected[e].width, expected[e].code);
          else
            compared_pulses++;
          latency = int'(seen[o].start - w0_edge) - expected[e].match;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < channel_latency_min[channel])
            channel_latency_min[channel] = latency;
          if (latency > channel_latency_max[channel])
            channel_latency_max[channel] = latency;
          e++;
          o++;
        end

        // One report per channel, since a single missing pulse shifts all that follow
        if (problem != "" && channel != skip_channel) begin
          skip_channel = channel;
          if (reported < 12)
            report_error($sformatf("channel %0d: %s", channel, problem));
          else
            error_count++;
          reported++;
        end
      end
    endfunction

    function void compare_log(evr_shot_model model, logic [63:0] logged[$], int log_count,
                              logic [31:0] log_drop, logic [63:0] compare_mask = '1);
      int missing_fired;
      int missing_cut;
      check_value("LOG_COUNT", log_count, logged.size());
      model.check_log(logged, missing_fired, missing_cut, compare_mask);
      check_value("LOG_DROP fired", log_drop[15:0], missing_fired);
      check_value("LOG_DROP cut", log_drop[31:16], missing_cut);
    endfunction

    // Each expected pulse, which compare_pulses has matched to the pins, against the fired
    // records of the log: the record of its match cycle must mark its channel as fired.
    // Returns the number of pulses so logged.
    function int check_pulses_logged(evr_shot_model model, logic [63:0] logged[$]);
      logic [7:0] fired_bits[longint];
      int         found;
      int         missing;
      found   = 0;
      missing = 0;
      foreach (logged[i])
        if (!logged[i][63]) begin
          longint key;
          key = (longint'(logged[i][62:59]) << 20) + longint'(logged[i][58:41]);
          fired_bits[key] = (fired_bits.exists(key) ? fired_bits[key] : 8'h00) | logged[i][34:27];
        end
      foreach (model.pulses[i]) begin
        longint key;
        int     slice;
        int     bit_index;
        slice     = model.pulses[i].channel / 8;
        bit_index = model.pulses[i].channel % 8;
        key       = (longint'(slice) << 20) + longint'(model.pulses[i].match);
        if (fired_bits.exists(key) && fired_bits[key][bit_index]) begin
          found++;
        end else begin
          missing++;
          if (missing <= 8)
            report_error($sformatf("pulse of channel %0d at %0d (offset %0d) has no fired record in the log",
                                   model.pulses[i].channel, model.pulses[i].start, model.pulses[i].match));
        end
      end
      return found;
    endfunction

    // Records that the log must hold when nothing was dropped
    function void compare_counts(evr_shot_model model, int log_count, logic [31:0] log_drop,
                                 logic [31:0] order_err);
      int expected_count = model.total_records() > LOG_DEPTH ? LOG_DEPTH : model.total_records();
      if (log_drop == 0)
        check_value("LOG_COUNT", log_count, expected_count);
      check_value("LOG_COUNT plus LOG_DROP", log_count + log_drop[15:0] + log_drop[31:16],
                  model.total_records());
      check_value("ORDER_ERR count", order_err[15:0], model.order_errors);
      check_value("ORDER_ERR slices", order_err[16 +: SLICES], model.order_slices);
    endfunction

  endclass

endpackage
