package wbl_model_pkg;

  // LINE FORMAT
  localparam logic [63:0] IDLE_PATTERN = 64'h3C5A_96E1_0FD2_784B;
  localparam logic [63:0] HEADER_PATTERN = 64'hC7E5_1A9B_62F0_D834;
  localparam logic [63:0] ESCAPE_WORD = 64'h5AC3_0F96_B4E1_872D;
  localparam int CONTROL_DISTANCE = 2;     // bits in which a received control word may differ from its pattern
  localparam logic [2:0] COUNTDOWN_NONE = 3'd7;
  localparam logic [23:0] WEIGHTS_ALL_4 = 24'h92_4924;
  localparam int LANES = 8;
  localparam int FLIT_WORDS = 8;
  localparam int MAX_SLOTS = 32;
  localparam int MIN_AM_INTERVAL = 2048;
  localparam int MIN_MARKER_TIMER = 512;

  typedef struct packed {
    logic [2:0]  lane;
    logic [3:0]  column;
    logic [3:0]  epoch;
    logic        request;
    logic [2:0]  countdown;
    logic [23:0] weights;
    logic [8:0]  count;
  } marker_t;

  // A lane stream entry is a data word or the fields word of a marker
  typedef struct packed {
    logic        marker;
    logic [63:0] word;
  } entry_t;

  typedef struct {
    logic [23:0] weights;
    int          length;
    int          lane[MAX_SLOTS];
    int          group[MAX_SLOTS];
  } schedule_t;

  typedef logic [FLIT_WORDS*64-1:0] flit_t;

  // CONTROL WORDS
  typedef enum int {WORD_DATA, WORD_IDLE, WORD_HEADER, WORD_ESCAPE} word_kind_t;

  function automatic int word_distance(input logic [63:0] word, input logic [63:0] pattern);
    return $countones(word ^ pattern);
  endfunction

  // Classification of a line word at the lock offset, with the bits in which it differs from its pattern
  function automatic word_kind_t word_kind(input logic [63:0] word, output int distance);
    distance = word_distance(word, IDLE_PATTERN);
    if (distance <= CONTROL_DISTANCE) return WORD_IDLE;
    distance = word_distance(word, HEADER_PATTERN);
    if (distance <= CONTROL_DISTANCE) return WORD_HEADER;
    distance = word_distance(word, ESCAPE_WORD);
    if (distance <= CONTROL_DISTANCE) return WORD_ESCAPE;
    distance = 0;
    return WORD_DATA;
  endfunction

  // A scrambled data word that matches a control pattern in four of its eight bytes goes out behind an
  // escape word, which takes in every word within 2 x CONTROL_DISTANCE bits of a pattern
  function automatic int matching_bytes(input logic [63:0] word, input logic [63:0] pattern);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) if (word[8 * b +: 8] == pattern[8 * b +: 8]) count++;
    return count;
  endfunction

  function automatic bit needs_escape(input logic [63:0] line);
    return matching_bytes(line, IDLE_PATTERN) >= 4 || matching_bytes(line, HEADER_PATTERN) >= 4
        || matching_bytes(line, ESCAPE_WORD) >= 4;
  endfunction

  // COLUMN SPACING
  // The striper never writes columns closer than these, whatever the registers hold
  function automatic longint interval_in_force(input longint am_interval);
    longint words;
    words = am_interval & ~longint'(7);
    return (words < MIN_AM_INTERVAL) ? MIN_AM_INTERVAL : words;
  endfunction

  function automatic longint timer_in_force(input longint marker_timer);
    return (marker_timer < MIN_MARKER_TIMER) ? MIN_MARKER_TIMER : marker_timer;
  endfunction

  // CRC-16/CCITT
  function automatic logic [15:0] crc16(input logic [47:0] bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  // MARKER FIELDS
  function automatic logic [63:0] fields_encode(input marker_t m);
    return {m, crc16(m)};
  endfunction

  function automatic marker_t fields_decode(input logic [63:0] word);
    return marker_t'(word[63:16]);
  endfunction

  function automatic int weight_of(input logic [23:0] weights, input int lane);
    return int'(weights[3*lane +: 3]);
  endfunction

  function automatic int weight_sum(input logic [23:0] weights);
    int sum;
    sum = 0;
    for (int i = 0; i < LANES; i++) sum += weight_of(weights, i);
    return sum;
  endfunction

  function automatic logic [23:0] weights_make(input int w0, w1, w2, w3, w4, w5, w6, w7);
    logic [23:0] weights;
    weights = {3'(w7), 3'(w6), 3'(w5), 3'(w4), 3'(w3), 3'(w2), 3'(w1), 3'(w0)};
    return weights;
  endfunction

  function automatic bit weights_legal(input logic [23:0] weights);
    for (int i = 0; i < LANES; i++)
      if (weight_of(weights, i) > 4) return 0;
    return 1;
  endfunction

  // CRC, code and lane checks of a received fields word
  function automatic bit fields_good(input logic [63:0] word, input int lane);
    marker_t m;
    m = fields_decode(word);
    if (crc16(word[63:16]) != word[15:0]) return 0;
    if (int'(m.lane) != lane) return 0;
    if (m.countdown inside {3'd4, 3'd5, 3'd6}) return 0;
    return weights_legal(m.weights);
  endfunction

  function automatic string weights_text(input logic [23:0] weights);
    string text;
    text = "";
    for (int i = 0; i < LANES; i++) text = {text, $sformatf("%0d", weight_of(weights, i)), (i < LANES - 1) ? "," : ""};
    return text;
  endfunction

  // SCRAMBLER
  // state[k] holds the line bit sent k+1 bits ago. A word is longer than the register, so the state
  // after a word depends on that word alone.
  localparam logic [57:0] SCRAMBLER_START = '1;

  function automatic logic [57:0] scrambler_state(input logic [63:0] line);
    logic [57:0] state;
    for (int k = 0; k < 58; k++) state[k] = line[63 - k];
    return state;
  endfunction

  function automatic logic [63:0] scramble(input logic [57:0] state, input logic [63:0] data);
    logic [63:0] line;
    logic [57:0] history;
    history = state;
    for (int n = 0; n < 64; n++) begin
      line[n] = data[n] ^ history[38] ^ history[57];
      history = {history[56:0], line[n]};
    end
    return line;
  endfunction

  function automatic logic [63:0] descramble(input logic [57:0] state, input logic [63:0] line);
    logic [63:0] data;
    logic [57:0] history;
    history = state;
    for (int n = 0; n < 64; n++) begin
      data[n] = line[n] ^ history[38] ^ history[57];
      history = {history[56:0], line[n]};
    end
    return data;
  endfunction

  // One end of a lane's scrambled data stream. Only data words advance the state. A marker's seed word
  // sets it, at the transmitter as the seed goes out and at the receiver as it comes in, just as a
  // scrambled data word would. It is all ones after reset only.
  class lane_scrambler;
    logic [57:0] state;

    function new();
      restart();
    endfunction

    function void restart();
      state = SCRAMBLER_START;
    endfunction

    function void seed(input logic [63:0] word);
      state = scrambler_state(word);
    endfunction

    function logic [63:0] send(input logic [63:0] data);
      logic [63:0] line;
      line = scramble(state, data);
      state = scrambler_state(line);
      return line;
    endfunction

    // The line word that the next data word would give, without sending it
    function logic [63:0] preview(input logic [63:0] data);
      return scramble(state, data);
    endfunction

    function logic [63:0] receive(input logic [63:0] line);
      logic [63:0] data;
      data = descramble(state, line);
      state = scrambler_state(line);
      return data;
    endfunction
  endclass

  // SEED GENERATOR
  // The scrambler's recurrence with no data, 64 bits in every cycle of the transmitter's clock. A step
  // takes the last word to the next, and the start word leaves the state all ones.
  localparam logic [63:0] SEED_START = '1;

  function automatic logic [63:0] seed_step(input logic [63:0] seed);
    return scramble(scrambler_state(seed), 64'd0);
  endfunction

  // SCHEDULE AND GROUP TABLES
  function automatic schedule_t schedule_build(input logic [23:0] weights);
    schedule_t s;
    s.weights = weights;
    s.length = 0;
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < LANES; i++)
        if (weight_of(weights, i) > r) begin
          s.lane[s.length] = i;
          s.length++;
        end
    for (int p = 0; p < MAX_SLOTS; p++) s.group[p] = 0;
    for (int p = 0; p < s.length; p++) begin
      logic [7:0] seen;
      seen = '0;
      s.group[p] = 0;
      for (int k = 0; k < 4; k++) begin
        int lane;
        lane = s.lane[(p + k) % s.length];
        if (seen[lane]) break;
        seen[lane] = 1'b1;
        s.group[p]++;
      end
    end
    return s;
  endfunction

  // Words per core cycle that a table carries, markers aside
  function automatic real schedule_rate(input logic [23:0] weights, input real core_period_ns, input real line_period_ns);
    return real'(weight_sum(weights)) / 4.0 * core_period_ns / line_period_ns;
  endfunction

  // STRIPING
  // Deals a flit stream over the lane streams and writes marker columns.
  class stream_striper;
    schedule_t schedule;
    int        slot;
    longint    words_since_column;
    int        data_since_marker[LANES];
    entry_t    lane_queue[LANES][$];

    function new(input logic [23:0] weights);
      restart(weights);
    endfunction

    function void restart(input logic [23:0] weights);
      schedule = schedule_build(weights);
      slot = 0;
      words_since_column = 0;
      for (int i = 0; i < LANES; i++) begin
        data_since_marker[i] = 0;
        lane_queue[i].delete();
      end
    endfunction

    function int next_lane();
      return schedule.lane[slot];
    endfunction

    function void deal(input logic [63:0] word);
      int lane;
      lane = schedule.lane[slot];
      lane_queue[lane].push_back({1'b0, word});
      data_since_marker[lane]++;
      slot = (slot + 1) % schedule.length;
      words_since_column++;
    endfunction

    // The new table takes effect after the column
    function void column(input marker_t fields, input logic [23:0] next_weights);
      for (int i = 0; i < LANES; i++) begin
        marker_t m;
        m = fields;
        m.lane = 3'(i);
        m.count = 9'(data_since_marker[i]);
        lane_queue[i].push_back({1'b1, fields_encode(m)});
        data_since_marker[i] = 0;
      end
      schedule = schedule_build(next_weights);
      slot = 0;
      words_since_column = 0;
    endfunction
  endclass

  // REASSEMBLY
  // Rebuilds the flit stream from the lane streams of a link on which every lane carries every column.
  class stream_reassembler;
    entry_t      lane_queue[LANES][$];
    schedule_t   schedule;
    logic [3:0]  epoch;
    bit          resync;
    int          slot;
    int          fill;
    flit_t       flit;
    int          expect_countdown;
    logic [3:0]  pending_epoch;
    logic [23:0] pending_weights;
    logic [3:0]  last_column;
    bit          have_column;
    flit_t       flits_out[$];
    marker_t     requests_out[$];
    marker_t     columns_out[$];
    longint      spacing_out[$];
    string       errors_out[$];
    longint      words_since_column;

    function new();
      restart();
    endfunction

    function void restart();
      for (int i = 0; i < LANES; i++) lane_queue[i].delete();
      schedule = schedule_build(WEIGHTS_ALL_4);
      epoch = 0;
      resync = 1;
      slot = 0;
      fill = 0;
      expect_countdown = 7;
      have_column = 0;
      words_since_column = 0;
    endfunction

    function void error(input string text);
      errors_out.push_back(text);
    endfunction

    function bit all_heads_present();
      for (int i = 0; i < LANES; i++)
        if (lane_queue[i].size() == 0) return 0;
      return 1;
    endfunction

    function bit all_heads_markers();
      for (int i = 0; i < LANES; i++)
        if (!lane_queue[i][0].marker) return 0;
      return 1;
    endfunction

    // Pops a column and returns its fields with lane and count cleared
    function marker_t pop_column(output bit agree);
      marker_t first;
      agree = 1;
      for (int i = 0; i < LANES; i++) begin
        marker_t m;
        m = fields_decode(lane_queue[i][0].word);
        m.lane = 0;
        m.count = 0;
        if (i == 0) first = m;
        else if (m != first) agree = 0;
        void'(lane_queue[i].pop_front());
      end
      return first;
    endfunction

    function bit heads_same_column();
      for (int i = 1; i < LANES; i++)
        if (fields_decode(lane_queue[i][0].word).column != fields_decode(lane_queue[0][0].word).column) return 0;
      return 1;
    endfunction

    // Keeps the markers of the newest column at the heads, measured from lane 0 modulo 16
    function void drop_older_markers();
      int newest;
      logic [3:0] base_column;
      base_column = fields_decode(lane_queue[0][0].word).column;
      newest = -8;
      for (int i = 0; i < LANES; i++) begin
        int distance;
        distance = int'(4'(fields_decode(lane_queue[i][0].word).column - base_column));
        if (distance >= 8) distance -= 16;
        if (distance > newest) newest = distance;
      end
      for (int i = 0; i < LANES; i++) begin
        int distance;
        distance = int'(4'(fields_decode(lane_queue[i][0].word).column - base_column));
        if (distance >= 8) distance -= 16;
        if (distance < newest) void'(lane_queue[i].pop_front());
      end
    endfunction

    function void enter_resync(input string why);
      error(why);
      resync = 1;
      fill = 0;
      expect_countdown = 7;
    endfunction

    function void load(input marker_t m);
      schedule = schedule_build(m.weights);
      epoch = m.epoch;
      expect_countdown = 7;
    endfunction

    function void column_popped(input marker_t m);
      columns_out.push_back(m);
      spacing_out.push_back(words_since_column);
      if (have_column && m.column != 4'(last_column + 1))
        error($sformatf("column %0d follows column %0d", m.column, last_column));
      if (m.request != m.column[0])
        error($sformatf("column %0d has type %0d", m.column, m.request));
      last_column = m.column;
      have_column = 1;
      slot = 0;
      words_since_column = 0;
      if (m.request) begin
        if (m.countdown != COUNTDOWN_NONE) error($sformatf("request column %0d has countdown %0d", m.column, m.countdown));
        requests_out.push_back(m);
        return;
      end
      case (m.countdown)
        3'd7: begin
          if (expect_countdown != 7) error($sformatf("switch abandoned at countdown %0d", expect_countdown));
          if (m.epoch != epoch || m.weights != schedule.weights) begin
            error($sformatf("announce epoch %0d table %s contradicts epoch %0d table %s", m.epoch, weights_text(m.weights), epoch, weights_text(schedule.weights)));
            load(m);
          end
          expect_countdown = 7;
        end
        3'd3: begin
          if (expect_countdown != 7) error("countdown 3 during a switch");
          if (m.epoch != 4'(epoch + 1)) error($sformatf("switch to epoch %0d from epoch %0d", m.epoch, epoch));
          if (weight_sum(m.weights) == 0) error("switch to an empty table");
          pending_epoch = m.epoch;
          pending_weights = m.weights;
          expect_countdown = 2;
        end
        3'd2, 3'd1, 3'd0: begin
          if (int'(m.countdown) != expect_countdown || m.epoch != pending_epoch || m.weights != pending_weights) begin
            enter_resync($sformatf("countdown %0d epoch %0d out of sequence", m.countdown, m.epoch));
            return;
          end
          if (m.countdown == 0) load(m);
          else expect_countdown--;
        end
        default: error($sformatf("illegal countdown %0d", m.countdown));
      endcase
    endfunction

    function void step();
      for (int guard = 0; guard < 100000; guard++) begin
        if (resync) begin
          if (!all_heads_present()) return;
          if (all_heads_markers()) begin
            bit agree;
            marker_t m;
            if (!heads_same_column()) begin
              drop_older_markers();
              continue;
            end
            m = pop_column(agree);
            if (agree && !m.request && (m.countdown == 7 || m.countdown == 0)) begin
              load(m);
              resync = 0;
              slot = 0;
              words_since_column = 0;
              last_column = m.column;
              have_column = 1;
              columns_out.push_back(m);
              spacing_out.push_back(-1);
            end
          end else begin
            for (int i = 0; i < LANES; i++)
              if (!lane_queue[i][0].marker) void'(lane_queue[i].pop_front());
          end
        end else begin
          int lane;
          entry_t head;
          lane = schedule.lane[slot];
          if (lane_queue[lane].size() == 0) return;
          head = lane_queue[lane][0];
          if (head.marker) begin
            bit agree;
            marker_t m;
            if (fill != 0) begin
              enter_resync($sformatf("marker on lane %0d in the middle of a flit", lane));
              continue;
            end
            if (!all_heads_present()) return;
            if (!all_heads_markers()) begin
              enter_resync($sformatf("lane %0d has a marker while another lane has data", lane));
              continue;
            end
            m = pop_column(agree);
            if (!agree) begin
              enter_resync($sformatf("column %0d markers disagree", m.column));
              continue;
            end
            column_popped(m);
          end else begin
            void'(lane_queue[lane].pop_front());
            flit[64*fill +: 64] = head.word;
            fill++;
            slot = (slot + 1) % schedule.length;
            words_since_column++;
            if (fill == FLIT_WORDS) begin
              flits_out.push_back(flit);
              fill = 0;
                    end
          end
        end
      end
    endfunction
  endclass

endpackage
