// Reference model of BALATON-EVR, used by the testbench scoreboard

package evr_model_pkg;

  localparam int SLICES      = 9;
  localparam int CHANNELS    = 8 * SLICES;
  localparam int ENTRIES     = 512;
  localparam int WINDOW      = 1 << 18;
  localparam int DRAIN       = 320;
  localparam int LOG_DEPTH   = 512;
  localparam int QUEUE_DEPTH = 128;
  localparam int PIN_LATENCY = 4;

  // Register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_SHOT        = 16'h0003;
  localparam logic [15:0] ADDR_LOG_COUNT   = 16'h0004;
  localparam logic [15:0] ADDR_LOG_DROP    = 16'h0005;
  localparam logic [15:0] ADDR_LOG_BUSY    = 16'h0006;
  localparam logic [15:0] ADDR_ORDER_ERR   = 16'h0007;
  localparam logic [15:0] ADDR_EB_CFG      = 16'h0008;
  localparam logic [15:0] ADDR_EB_STATUS   = 16'h0009;
  localparam logic [15:0] ADDR_LINK_STATUS = 16'h000A;
  localparam logic [15:0] ADDR_TS_START_LO = 16'h000B;
  localparam logic [15:0] ADDR_TS_START_HI = 16'h000C;
  localparam logic [15:0] ADDR_PERMIT      = 16'h000D;
  localparam logic [15:0] ADDR_ACCESS_ERR  = 16'h000E;
  localparam logic [15:0] ADDR_CHAN        = 16'h0100;
  localparam logic [15:0] ADDR_ENTRY       = 16'h1000;
  localparam logic [15:0] ADDR_LOG         = 16'h4000;

  localparam logic [31:0] ID_VALUE = {16'hBA1A, 8'(SLICES), 8'h01};

  localparam logic [7:0] CMD_WRITE    = 8'h01;
  localparam logic [7:0] CMD_READ     = 8'h02;
  localparam logic [7:0] CMD_RESPONSE = 8'h80;
  localparam logic [7:0] CMD_ERROR    = 8'h40;

  typedef enum int {
    STATE_IDLE   = 0,
    STATE_ARMED  = 1,
    STATE_OPEN   = 2,
    STATE_CLOSED = 3
  } shot_state_e;

  function automatic logic [15:0] chan_address(int channel);
    return ADDR_CHAN + 16'(channel);
  endfunction

  function automatic logic [15:0] entry_address(int slice, int index);
    return ADDR_ENTRY + 16'(slice * 'h200 + index);
  endfunction

  function automatic logic [15:0] log_address(int index, bit high);
    return ADDR_LOG + 16'(2 * index + int'(high));
  endfunction

  // Error reporting shared by every part of the bench
  int error_count;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t: %s", $time, message);
    if (error_count == 41)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic void check_value(string what, longint actual, longint expected);
    if (actual != expected)
      report_error($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  // Fiber stream words and messages

  typedef struct packed {
    logic [1:0]  k;
    logic [15:0] data;
  } rx_word_t;

  localparam byte unsigned TYPE_TIMESTAMP = 8'h01;
  localparam byte unsigned TYPE_SHOT      = 8'h02;

  function automatic logic [15:0] crc16(byte unsigned bytes[$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[i]) begin
      crc ^= {bytes[i], 8'h00};
      repeat (8)
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  class evr_stream;

    static function rx_word_t comma();
      return '{k: 2'b01, data: 16'h00BC};
    endfunction

    static function rx_word_t idle(byte unsigned bus = 0);
      return '{k: 2'b00, data: {bus, 8'h00}};
    endfunction

    static function rx_word_t event_word(byte unsigned code, byte unsigned bus = 0);
      return '{k: 2'b00, data: {bus, code}};
    endfunction

    // K28.7 in the low byte: neither a comma nor a message start
    static function rx_word_t other_k();
      return '{k: 2'b01, data: 16'h00FC};
    endfunction

    static function rx_word_t start_word(byte unsigned type_code);
      return '{k: 2'b01, data: {type_code, 8'h5C}};
    endfunction

    static function logic [15:0] message_crc(byte unsigned type_code, logic [15:0] payload[$]);
      byte unsigned bytes[$];
      bytes.push_back(type_code);
      foreach (payload[i]) begin
        bytes.push_back(payload[i][15:8]);
        bytes.push_back(payload[i][7:0]);
      end
      return crc16(bytes);
    endfunction

    // Start word, payload and CRC word; a bad CRC flips its lowest bit
    static function void message(ref rx_word_t words[$], input byte unsigned type_code,
                                 input logic [15:0] payload[$], input bit bad_crc = 0);
      logic [15:0] crc = message_crc(type_code, payload);
      words.push_back(start_word(type_code));
      foreach (payload[i])
        words.push_back('{k: 2'b00, data: payload[i]});
      words.push_back('{k: 2'b00, data: crc ^ 16'(bad_crc)});
    endfunction

    static function void timestamp_message(ref rx_word_t words[$], input logic [47:0] ts,
                                           input bit bad_crc = 0);
      logic [15:0] payload[$];
      payload.push_back(ts[47:32]);
      payload.push_back(ts[31:16]);
      payload.push_back(ts[15:0]);
      message(words, TYPE_TIMESTAMP, payload, bad_crc);
    endfunction

    static function void shot_message(ref rx_word_t words[$], input logic [15:0] shot,
                                      input byte unsigned code, input bit bad_crc = 0);
      logic [15:0] payload[$];
      payload.push_back(shot);
      payload.push_back({8'h00, code});
      message(words, TYPE_SHOT, payload, bad_crc);
    endfunction

  endclass

  // Ring frames as the master sees them on ring_out

  typedef struct {
    byte unsigned bytes[8];
    int           length;
    longint       first_cycle;
  } ring_frame_t;

  function automatic string frame_text(ring_frame_t frame);
    string text = "";
    for (int i = 0; i < frame.length; i++)
      text = {text, $sformatf(" %02h", frame.bytes[i])};
    return text;
  endfunction

  // Channel configuration and queue entries

  typedef struct {
    int width;
    int coarse;
    int fine;
    int cls;
    bit enable;
  } channel_config_t;

  function automatic logic [31:0] pack_channel(channel_config_t cfg);
    return {10'd0, cfg.enable, 3'(cfg.cls), 6'(cfg.fine), 4'(cfg.coarse), 8'(cfg.width)};
  endfunction

  function automatic channel_config_t make_channel(int width, int coarse, int fine, int cls,
                                                   bit enable = 1);
    channel_config_t cfg;
    cfg.width  = width;
    cfg.coarse = coarse;
    cfg.fine   = fine;
    cfg.cls    = cls;
    cfg.enable = enable;
    return cfg;
  endfunction

  typedef struct {
    int         offset;
    int         vernier;
    logic [7:0] mask;
  } entry_t;

  function automatic logic [31:0] pack_entry(entry_t entry);
    return {entry.mask, 6'(entry.vernier), 18'(entry.offset)};
  endfunction

  function automatic entry_t make_entry(int offset, int vernier, logic [7:0] mask);
    entry_t entry;
    entry.offset  = offset;
    entry.vernier = vernier;
    entry.mask    = mask;
    return entry;
  endfunction

  // Pulses and log records

  // start is the window count of the first high cycle
  typedef struct {
    int channel;
    int start;
    int width;
    int code;
    int match;
  } pulse_t;

  // A pulse as the pins showed it; start counts clk_evt edges since evt_rst_n rose
  typedef struct {
    int     channel;
    longint start;
    int     width;
    int     code;
    int     epoch;
  } pin_pulse_t;

  function automatic logic [63:0] fired_record(int slice, int offset, int vernier, logic [7:0] fired,
                                               logic [7:0] permit, logic [7:0] overlap, int shot);
    return {1'b0, 4'(slice), 18'(offset), 6'(vernier), fired, permit, overlap, 11'(shot)};
  endfunction

  function automatic logic [63:0] cut_record(int slice, int count, logic [7:0] cut, int shot);
    return {1'b1, 4'(slice), 19'(count), cut, 21'd0, 11'(shot)};
  endfunction

  function automatic string record_text(logic [63:0] record);
    if (record[63])
      return $sformatf("cut slice %0d P %0d channels %b shot %0d",
                       record[62:59], record[58:40], record[39:32], record[10:0]);
    return $sformatf("fired slice %0d offset %0d vernier %0d fired %b permit %b overlap %b shot %0d",
                     record[62:59], record[58:41], record[40:35], record[34:27], record[26:19],
                     record[18:11], record[10:0]);
  endfunction

  // Permits as the decision and the output check see them

  typedef struct {
    int         cycle;
    logic [7:0] value;
  } permit_change_t;

  class evr_permit_model;

    logic [7:0]     initial_value;
    permit_change_t changes[$];

    function new(logic [7:0] value = 8'hFF);
      initial_value = value;
    endfunction

    // The pins change inside window cycle 'cycle'. The output check sees it from
    // the pulse starting at cycle + 3 and the decision from the match cycle cycle + 2.
    function void add(int cycle, logic [7:0] value);
      permit_change_t change;
      change.cycle = cycle;
      change.value = value;
      changes.push_back(change);
    endfunction

    function logic [7:0] value_after(int cycle, int delay);
      logic [7:0] value = initial_value;
      foreach (changes[i])
        if (cycle >= changes[i].cycle + delay)
          value = changes[i].value;
      return value;
    endfunction

    function bit at_decision(int cls, int match);
      logic [7:0] value = value_after(match, 2);
      return value[cls];
    endfunction

    function bit at_output(int cls, int start);
      logic [7:0] value = value_after(start, 3);
      return value[cls];
    endfunction

  endclass

  // One shot: entries, channels and permits in, pins and log out

  typedef struct {
    int         match;
    int         slice;
    int         vernier;
    logic [7:0] mask;
  } match_t;

  class evr_shot_model;

    channel_config_t channel[CHANNELS];
    entry_t          entry[SLICES][ENTRIES];
    int              entry_count[SLICES];
    evr_permit_model permit;
    int              shot_number;

    pulse_t          pulses[$];
    logic [63:0]     fired[$];
    int              fired_match[$];
    logic [63:0]     cuts[$];
    int              cut_start[$];
    int              order_errors;
    logic [SLICES-1:0] order_slices;
    int              last_pin_cycle;

    function new();
      permit = new();
      foreach (channel[c])
        channel[c] = make_channel(0, 0, 0, 0, 0);
      foreach (entry_count[s])
        entry_count[s] = 0;
    endfunction

    // Entries of one slice in list order
    function void add(int slice, entry_t item);
      if (entry_count[slice] < ENTRIES) begin
        entry[slice][entry_count[slice]] = item;
        entry_count[slice]++;
      end
    endfunction

    function void predict();
      match_t hits[$];
      bit     have_previous[CHANNELS];
      int     previous_start[CHANNELS];
      int     previous_width[CHANNELS];
      logic [7:0] cut_mask[int];

      pulses.delete();
      fired.delete();
      fired_match.delete();
      cuts.delete();
      cut_start.delete();
      order_errors   = 0;
      order_slices   = '0;
      last_pin_cycle = -1;

      // Walk each list to its end. An entry whose offset does not rise is skipped, and
      // each skip costs a cycle, so an entry that reaches the head after its offset
      // has passed is skipped as well.
      for (int s = 0; s < SLICES; s++) begin
        int previous_offset;
        int head_cycle;
        previous_offset = -1;
        head_cycle      = -WINDOW;
        for (int i = 0; i < entry_count[s]; i++) begin
          entry_t item;
          match_t m;
          item = entry[s][i];
          if (item.mask == 0)
            break;
          if (item.offset <= previous_offset || item.offset < head_cycle) begin
            order_errors++;
            order_slices[s] = 1'b1;
            head_cycle++;
            continue;
          end
          previous_offset = item.offset;
          head_cycle      = item.offset + 1;
          m.match   = item.offset;
          m.slice   = s;
          m.vernier = item.vernier;
          m.mask    = item.mask;
          hits.push_back(m);
        end
      end
      hits.sort() with (item.match * 64 * SLICES + item.vernier * SLICES + item.slice);

      foreach (have_previous[c])
        have_previous[c] = 0;

      // Decision at M+1 and the output check at P
      foreach (hits[i]) begin
        match_t     m;
        logic [7:0] fired_mask;
        logic [7:0] permit_mask;
        logic [7:0] overlap_mask;
        m            = hits[i];
        fired_mask   = '0;
        permit_mask  = '0;
        overlap_mask = '0;
        for (int k = 0; k < 8; k++) begin
          int              c;
          channel_config_t cfg;
          int              sum;
          int              start;
          int              width;
          c   = 8 * m.slice + k;
          cfg = channel[c];
          if (!m.mask[k] || !cfg.enable)
            continue;
          if (!permit.at_decision(cfg.cls, m.match)) begin
            permit_mask[k] = 1'b1;
            continue;
          end
          sum   = m.vernier + cfg.fine;
          start = m.match + PIN_LATENCY + cfg.coarse + (sum >= 64 ? 1 : 0);
          width = cfg.width == 0 ? 1 : cfg.width;
          if (have_previous[c] && start < previous_start[c] + previous_width[c] + 1) begin
            overlap_mask[k] = 1'b1;
            continue;
          end
          fired_mask[k]     = 1'b1;
          have_previous[c]  = 1;
          previous_start[c] = start;
          previous_width[c] = width;
          if (start > last_pin_cycle)
            last_pin_cycle = start;
          if (!permit.at_output(cfg.cls, start)) begin
            int key;
            key = start * SLICES + m.slice;
            if (!cut_mask.exists(key))
              cut_mask[key] = '0;
            cut_mask[key][k] = 1'b1;
          end else begin
            pulse_t pulse;
            pulse.channel = c;
            pulse.start   = start;
            pulse.width   = width;
            pulse.code    = sum % 64;
            pulse.match   = m.match;
            pulses.push_back(pulse);
            if (start + width - 1 > last_pin_cycle)
              last_pin_cycle = start + width - 1;
          end
        end
        fired.push_back(fired_record(m.slice, m.match, m.vernier, fired_mask, permit_mask,
                                     overlap_mask, shot_number));
        fired_match.push_back(m.match);
      end

      // Cut records by P, then slice (the order of one cycle's slices is free)
      foreach (cut_mask[key]) begin
        cuts.push_back(cut_record(key % SLICES, key / SLICES, cut_mask[key], shot_number));
        cut_start.push_back(key / SLICES);
      end
    endfunction

    // Largest backlog of a writer that takes one record per cycle
    function int backlog();
      int arrivals[int];
      int level = 0;
      int worst = 0;
      int first = 0;
      int last  = -1;
      foreach (fired_match[i]) begin
        int cycle;
        cycle = fired_match[i] + 2;
        arrivals[cycle] = arrivals.exists(cycle) ? arrivals[cycle] + 1 : 1;
      end
      foreach (cut_start[i]) begin
        int cycle;
        cycle = cut_start[i];
        arrivals[cycle] = arrivals.exists(cycle) ? arrivals[cycle] + 1 : 1;
      end
      if (arrivals.first(first))
        void'(arrivals.last(last));
      for (int cycle = first; cycle <= last; cycle++) begin
        if (arrivals.exists(cycle))
          level += arrivals[cycle];
        if (level > worst)
          worst = level;
        if (level > 0)
          level--;
      end
      return worst;
    endfunction

    // Largest backlog of the cut queue alone for cut records with P in [first, last]. The
    // writer serves that queue first, so fired records do not add to it. The queue is taken
    // as unbounded and a record as queued in its cycle P.
    function int cut_backlog(int first = 0, int last = WINDOW + DRAIN);
      int arrivals[int];
      int level = 0;
      int worst = 0;
      int start = 0;
      int stop  = -1;
      foreach (cut_start[i])
        if (cut_start[i] >= first && cut_start[i] <= last)
          arrivals[cut_start[i]] = arrivals.exists(cut_start[i]) ? arrivals[cut_start[i]] + 1 : 1;
      if (arrivals.first(start))
        void'(arrivals.last(stop));
      for (int cycle = start; cycle <= stop; cycle++) begin
        if (arrivals.exists(cycle))
          level += arrivals[cycle];
        if (level > worst)
          worst = level;
        if (level > 0)
          level--;
      end
      return worst;
    endfunction

    function int total_records();
      return fired.size() + cuts.size();
    endfunction

    // A log holds each kind in order. Records that a full queue or a full log refused are
    // missing, and within one cycle only the last ones in sort order may be missing.
    // Returns the number of fired and cut records that the log lacks.
    // compare_mask leaves out bits that were not read back
    function void check_log(input logic [63:0] logged[$], output int missing_fired,
                            output int missing_cut, input logic [63:0] compare_mask = '1);
      logic [63:0] logged_fired[$];
      logic [63:0] logged_cut[$];
      int          position = 0;
      int          gap_match = -1;
      bit          strict = (total_records() <= LOG_DEPTH) && (backlog() <= QUEUE_DEPTH - 16);
      int          seen[int];

      foreach (logged[i]) begin
        if (logged[i][63])
          logged_cut.push_back(logged[i]);
        else
          logged_fired.push_back(logged[i]);
      end

      // Fired records: a subsequence, cut only at the tail of a cycle
      foreach (fired[i]) begin
        if (position < logged_fired.size() &&
            (logged_fired[position] & compare_mask) == (fired[i] & compare_mask)) begin
          if (gap_match == fired_match[i])
            report_error($sformatf("log holds %s after a record of the same cycle was dropped",
                                   record_text(fired[i])));
          position++;
        end else begin
          gap_match = fired_match[i];
        end
      end
      if (position != logged_fired.size()) begin
        report_error($sformatf("log fired record %0d (%s) is not the next expected one",
                               position, record_text(logged_fired[position])));
        for (int i = 0; i < fired.size() && i < 8; i++)
          if (i >= position - 2)
            $display("  expected fired %0d: %s", i, record_text(fired[i]));
      end
      missing_fired = fired.size() - logged_fired.size();

      // Cut records: each once, with P never falling
      foreach (cuts[i])
        seen[cuts[i][58:40] * SLICES + cuts[i][62:59]] = i;
      foreach (logged_cut[i]) begin
        int key;
        key = logged_cut[i][58:40] * SLICES + logged_cut[i][62:59];
        if (!seen.exists(key) || (cuts[seen[key]] & compare_mask) != (logged_cut[i] & compare_mask))
          report_error($sformatf("log holds unexpected %s", record_text(logged_cut[i])));
        else
          seen.delete(key);
        if (i > 0 && logged_cut[i][58:40] < logged_cut[i-1][58:40])
          report_error($sformatf("cut record %s logged after a later cycle", record_text(logged_cut[i])));
      end
      missing_cut = cuts.size() - logged_cut.size();

      if (strict && (missing_fired != 0 || missing_cut != 0))
        report_error($sformatf("log lacks %0d fired and %0d cut records, and nothing should be dropped",
                               missing_fired, missing_cut));
    endfunction

  endclass

  // Register access rules

  typedef enum int {
    REGION_ID,
    REGION_CTRL,
    REGION_READ_ONLY,
    REGION_EB_CFG,
    REGION_CHAN,
    REGION_ENTRY,
    REGION_LOG,
    REGION_UNMAPPED
  } region_e;

  class evr_register_model;

    shot_state_e state;
    logic [31:0] chan[CHANNELS];
    logic [31:0] entry[SLICES][ENTRIES];
    bit          entry_known[SLICES][ENTRIES];
    logic [3:0]  eb_fill;
    int          refused;

    function new();
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < ENTRIES; i++)
          entry_known[s][i] = 0;
      reset();
    endfunction

    // evt_rst_n: everything but the SRAM contents
    function void reset();
      state   = STATE_IDLE;
      eb_fill = 4'd8;
      refused = 0;
      foreach (chan[c])
        chan[c] = '0;
    endfunction

    static function region_e region(logic [15:0] address);
      if (address == ADDR_ID)
        return REGION_ID;
      if (address == ADDR_CTRL)
        return REGION_CTRL;
      if (address == ADDR_EB_CFG)
        return REGION_EB_CFG;
      if (address >= ADDR_STATUS && address <= ADDR_ACCESS_ERR)
        return REGION_READ_ONLY;
      if (address >= ADDR_CHAN && address < ADDR_CHAN + CHANNELS)
        return REGION_CHAN;
      if (address >= ADDR_ENTRY && address < ADDR_ENTRY + SLICES * 'h200)
        return REGION_ENTRY;
      if (address >= ADDR_LOG && address < ADDR_LOG + 2 * LOG_DEPTH)
        return REGION_LOG;
      return REGION_UNMAPPED;
    endfunction

    function bit refuses(bit write, logic [15:0] address, logic [31:0] data);
      case (region(address))
        REGION_ID, REGION_READ_ONLY:
          return write;
        REGION_CTRL:
          if (!write)
            return 0;
          else if (data[0] && data[1])
            return 1;
          else if (data[0])
            return state == STATE_ARMED || state == STATE_OPEN;
          else if (data[1])
            return state != STATE_ARMED;
          else
            return 0;
        REGION_EB_CFG:
          return write && (data[3:0] < 4 || data[3:0] > 11);
        REGION_CHAN:
          return write && state == STATE_OPEN;
        REGION_ENTRY:
          return state == STATE_ARMED || state == STATE_OPEN;
        REGION_LOG:
          return write || state != STATE_CLOSED;
        default:
          return 1;
      endcase
    endfunction

    // Read data that the model can predict; known is 0 for live status
    function logic [31:0] read_value(logic [15:0] address, output bit known);
      int offset;
      known = 1;
      case (region(address))
        REGION_ID:
          return ID_VALUE;
        REGION_CTRL:
          return '0;
        REGION_EB_CFG:
          return {28'd0, eb_fill};
        REGION_CHAN:
          return chan[address - ADDR_CHAN];
        REGION_ENTRY: begin
          offset = address - ADDR_ENTRY;
          known  = entry_known[offset / 'h200][offset % 'h200];
          return entry[offset / 'h200][offset % 'h200];
        end
        default: begin
          known = 0;
          return '0;
        end
      endcase
    endfunction

    function void apply_write(logic [15:0] address, logic [31:0] data);
      int offset;
      case (region(address))
        REGION_CTRL:
          if (data[0])
            state = STATE_ARMED;
          else if (data[1])
            state = STATE_IDLE;
        REGION_EB_CFG:
          eb_fill = data[3:0];
        REGION_CHAN:
          chan[address - ADDR_CHAN] = {10'd0, data[21:0]};
        REGION_ENTRY: begin
          offset = address - ADDR_ENTRY;
          entry[offset / 'h200][offset % 'h200]       = data;
          entry_known[offset / 'h200][offset % 'h200] = 1;
        end
        default: ;
      endcase
    endfunction

  endclass

  // STATUS[7]: a permit was down during the shot

  localparam int STATUS_PERMIT_DOWN = 7;

  // A pin change that meets the setup time of clk_evt edge e is in the synchronized
  // permits, the value that PERMIT reads, from the cycle after edge e + 1. The output
  // check samples it there at edge e + 2.
  localparam int PERMIT_SYNC_DELAY = 1;

  // One clk_evt cycle of the bit. A set in the first armed cycle wins over the clear by ARM.
  function automatic bit permit_down_next(bit value, shot_state_e state, logic [7:0] permit,
                                          bit arm_first_cycle);
    if ((state == STATE_ARMED || state == STATE_OPEN) && permit != 8'hFF)
      return 1'b1;
    if (arm_first_cycle)
      return 1'b0;
    return value;
  endfunction

  typedef struct {
    longint      cycle;
    shot_state_e state;
  } state_point_t;

  typedef struct {
    longint     cycle;
    logic [7:0] value;
  } permit_point_t;

  // The bit in each cycle, from the permit pin changes and the shot state changes. Cycle n
  // is the cycle after the n-th clk_evt edge since evt_rst_n rose, as the pin monitor
  // counts them, so every evt_rst_n starts a new count.
  class evr_permit_down_model;

    state_point_t  states[$];
    permit_point_t permits[$];
    longint        arm_cycles[$];

    function new(logic [7:0] pins = 8'hFF);
      reset(pins);
    endfunction

    // evt_rst_n leaves idle with the bit clear. The synchronizer holds its reset value for a
    // few idle cycles, which cannot set the bit, so the pins count from cycle 0.
    function void reset(logic [7:0] pins);
      state_point_t  state_point;
      permit_point_t permit_point;
      state_point.cycle  = 0;
      state_point.state  = STATE_IDLE;
      permit_point.cycle = 0;
      permit_point.value = pins;
      states.delete();
      permits.delete();
      arm_cycles.delete();
      states.push_back(state_point);
      permits.push_back(permit_point);
    endfunction

    // The pins change in time for edge edge_index
    function void pins_change(longint edge_index, logic [7:0] value);
      permit_point_t point;
      int            i;
      point.cycle = edge_index + PERMIT_SYNC_DELAY;
      point.value = value;
      i = 0;
      while (i < permits.size() && permits[i].cycle < point.cycle)
        i++;
      if (i < permits.size() && permits[i].cycle == point.cycle)
        permits[i] = point;
      else
        permits.insert(i, point);
    endfunction

    // The state is 'state' from cycle first_cycle on
    function void state_change(longint first_cycle, shot_state_e state);
      state_point_t point;
      int           i;
      point.cycle = first_cycle;
      point.state = state;
      i = 0;
      while (i < states.size() && states[i].cycle < first_cycle)
        i++;
      if (i < states.size() && states[i].cycle == first_cycle)
        states[i] = point;
      else
        states.insert(i, point);
    endfunction

    // An accepted ARM; first_cycle is the first armed cycle, in which the shot counters clear
    function void arm(longint first_cycle);
      state_change(first_cycle, STATE_ARMED);
      arm_cycles.push_back(first_cycle);
    endfunction

    function shot_state_e state_at(longint cycle);
      shot_state_e state = STATE_IDLE;
      foreach (states[i])
        if (states[i].cycle <= cycle)
          state = states[i].state;
      return state;
    endfunction

    function logic [7:0] permit_at(longint cycle);
      logic [7:0] value = 8'hFF;
      foreach (permits[i])
        if (permits[i].cycle <= cycle)
          value = permits[i].value;
      return value;
    endfunction

    function bit arm_at(longint cycle);
      foreach (arm_cycles[i])
        if (arm_cycles[i] == cycle)
          return 1;
      return 0;
    endfunction

    // Value in cycle n, as a read that samples cycle n returns it. The state and the
    // permits hold between the cycles listed here, and an ARM's first cycle is a step of
    // its own, so one step of the rule per listed cycle gives the same result as one per
    // cycle.
    function bit value_at(longint cycle);
      longint points[$];
      longint previous;
      bit     value;
      points.push_back(0);
      foreach (states[i])
        points.push_back(states[i].cycle);
      foreach (permits[i])
        points.push_back(permits[i].cycle);
      foreach (arm_cycles[i]) begin
        points.push_back(arm_cycles[i]);
        points.push_back(arm_cycles[i] + 1);
      end
      points.sort();
      value    = 1'b0;
      previous = -1;
      foreach (points[i]) begin
        if (points[i] >= cycle || points[i] == previous)
          continue;
        previous = points[i];
        value    = permit_down_next(value, state_at(points[i]), permit_at(points[i]),
                                    arm_at(points[i]));
      end
      return value;
    endfunction

  endclass

endpackage
