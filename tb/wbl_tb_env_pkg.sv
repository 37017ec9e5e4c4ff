package wbl_tb_env_pkg;
  import wbl_model_pkg::*;

  // REPORTING
  int error_count = 0;
  int note_count = 0;

  int flit_error_count = 0;

  function automatic void bench_error(input string text);
    error_count++;
    if (error_count - flit_error_count <= 60) $display("%0.3f ns: ERROR %s", $realtime, text);
  endfunction

  // Flit errors come in bursts, so only the first ones are printed
  function automatic void flit_error(input string text);
    flit_error_count++;
    if (flit_error_count <= 20) bench_error(text);
    else error_count++;
  endfunction

  function automatic void bench_note(input string text);
    note_count++;
    if (note_count <= 60) $display("%0.3f ns: note %s", $realtime, text);
  endfunction

  // FLITS
  localparam int DIRECTION_RX = 1;   // far end to rx_flit
  localparam int DIRECTION_TX = 2;   // tx_flit to far end

  typedef struct {
    longint     seq;
    flit_t      data;
    logic [7:0] lanes;
    bit         may_drop;
  } flit_record_t;

  localparam int PATTERNS_NONE = 0;
  localparam int PATTERNS_PLAIN = 1;            // two of every three flits carry only idle and header patterns
  localparam int PATTERNS_SCRAMBLED = 2;        // words 0 to 6 scramble to or near a control pattern from the states in a view
  localparam int PATTERNS_OFFSET_MARKER = 3;    // lane 0's first four words of an interval from craft_words
  localparam int PATTERNS_IDLE_RESTART = 4;     // lane 0 words that scramble to the idle pattern after an all-ones restart

  // Line words of the scrambled patterns: the three control patterns, then for each pattern two words
  // that equal it in exactly four bytes (escaped) and two in exactly three, with one more byte a bit away
  // (not escaped). Fifteen targets, stepped by the flit number, take every word through all of them.
  localparam int TARGETS = 15;
  localparam logic [63:0] LINE_TARGETS [TARGETS] = '{
    IDLE_PATTERN, HEADER_PATTERN, ESCAPE_WORD,
    IDLE_PATTERN ^ 64'hFFFF_FFFF_0000_0000, IDLE_PATTERN ^ 64'h0000_0000_FFFF_FFFF,
    IDLE_PATTERN ^ 64'hFFFF_FFFF_0000_0001, IDLE_PATTERN ^ 64'h0000_0100_FFFF_FFFF,
    HEADER_PATTERN ^ 64'hFFFF_FFFF_0000_0000, HEADER_PATTERN ^ 64'h0000_0000_FFFF_FFFF,
    HEADER_PATTERN ^ 64'hFFFF_FFFF_0000_0001, HEADER_PATTERN ^ 64'h0000_0100_FFFF_FFFF,
    ESCAPE_WORD ^ 64'hFFFF_FFFF_0000_0000, ESCAPE_WORD ^ 64'h0000_0000_FFFF_FFFF,
    ESCAPE_WORD ^ 64'hFFFF_FFFF_0000_0001, ESCAPE_WORD ^ 64'h0000_0100_FFFF_FFFF};

  // Scrambler state of every lane and the lane of every word, as the next flit will meet them if it is
  // dealt before any other word or marker
  typedef struct {
    logic [57:0] state [LANES];
    int          lane [FLIT_WORDS];
  } flit_view_t;

  flit_view_t  fe_view;                   // the far end's, taken as it makes a flit
  flit_view_t  fr_view;                   // the dut's, as far as the far receiver has its words

  // Payloads crafted against a scrambler that restarts from all ones after every marker. They fill word
  // 0 of each flit, which lane 0 carries at all 4s, by the flit's place in the interval that starts at
  // craft_start: lane 0's first four words of that interval, or the idle pattern in every word.
  longint      craft_start = 0;
  longint      craft_interval = 256;      // flits per interval
  logic [63:0] craft_words [4];

  function automatic flit_t flit_make(input int direction, input longint seq, input int patterns);
    flit_t flit;
    logic [63:0] hash;
    longint place;
    flit_view_t view;
    if (patterns == PATTERNS_PLAIN && seq % 3 != 0) begin
      for (int k = 0; k < FLIT_WORDS; k++) flit[64*k +: 64] = ((k + seq) % 2 == 1) ? IDLE_PATTERN : HEADER_PATTERN;
      return flit;
    end

    if (patterns == PATTERNS_SCRAMBLED) begin
      view = (direction == DIRECTION_RX) ? fe_view : fr_view;
      for (int k = 0; k < FLIT_WORDS - 1; k++) begin
        logic [63:0] line;
        line = LINE_TARGETS[(k + seq) % TARGETS];
        flit[64*k +: 64] = descramble(view.state[view.lane[k]], line);
        view.state[view.lane[k]] = scrambler_state(line);
      end
      flit[64*(FLIT_WORDS-1) +: 64] = {8'(direction), 8'hE5, 48'(seq)};
      return flit;
    end
    hash = {8'(direction), 8'hF1, 48'(seq)};
    flit[63:0] = hash;
    for (int k = 1; k < FLIT_WORDS; k++) begin
      hash = hash * 64'h9E37_79B9_7F4A_7C15 + 64'(k);
      flit[64*k +: 64] = hash ^ (hash >> 29);
    end

    place = seq - craft_start;
    if (patterns == PATTERNS_OFFSET_MARKER && place >= 0 && place < 4) flit[63:0] = craft_words[place];
    if (patterns == PATTERNS_IDLE_RESTART && place >= 0)
      flit[63:0] = descramble((place % craft_interval == 0) ? SCRAMBLER_START : scrambler_state(IDLE_PATTERN), IDLE_PATTERN);
    return flit;
  endfunction

  flit_record_t rx_expected[$];
  flit_record_t tx_expected[$];
  bit          rx_loss_open = 0;
  logic [7:0]  rx_lane_loss_open = '0;
  bit          tx_loss_open = 0;
  bit          fe_flit_may_drop = 0;       // the flit being dealt may be lost
  bit          loopback = 0;               // the dut's ptx lanes drive its own rx lanes
  longint      rx_delivered = 0;
  longint      rx_lost = 0;
  longint      tx_delivered = 0;
  longint      tx_lost = 0;

  function automatic bit loss_allowed(input int direction, input flit_record_t record);
    if (record.may_drop) return 1;
    if (direction == DIRECTION_RX) return rx_loss_open || ((record.lanes & rx_lane_loss_open) != 0);
    return tx_loss_open;
  endfunction

  // Marks the flits in flight that use the given lanes as lost if they do not arrive
  function automatic void mark_in_flight(input int direction, input logic [7:0] lanes);
    if (direction == DIRECTION_RX) begin
      foreach (rx_expected[j])
        if ((rx_expected[j].lanes & lanes) != 0) rx_expected[j].may_drop = 1;
      fe_flit_may_drop = 1;
    end else begin
      foreach (tx_expected[j]) tx_expected[j].may_drop = 1;
    end
  endfunction

  function automatic void flit_arrived(input int direction, input flit_t data);
    int found;
    int limit;
    string name;
    name = (direction == DIRECTION_RX) ? "rx" : "tx";
    found = -1;
    if (direction == DIRECTION_RX) begin
      limit = (rx_expected.size() < 4096) ? rx_expected.size() : 4096;
      for (int j = 0; j < limit; j++)
        if (rx_expected[j].data == data) begin
          found = j;
          break;
        end
    end else begin
      limit = (tx_expected.size() < 4096) ? tx_expected.size() : 4096;
      for (int j = 0; j < limit; j++)
        if (tx_expected[j].data == data) begin
          found = j;
          break;
        end
    end

    if (found < 0) begin
      flit_error($sformatf("%s flit %h... matches no flit sent", name, data[63:0]));
      if (flit_error_count <= 20 && direction == DIRECTION_RX && rx_expected.size() != 0) begin
        for (int j = 0; j < rx_expected.size() && j < 4096; j++)
          if (rx_expected[j].data[63:0] == data[63:0]) begin
            for (int k = 0; k < FLIT_WORDS; k++)
              if (rx_expected[j].data[64*k +: 64] != data[64*k +: 64])
                $display("  word %0d of flit %0d: sent %h, received %h", k, rx_expected[j].seq, rx_expected[j].data[64*k +: 64], data[64*k +: 64]);
            break;
          end
      end
      return;
    end

    // flits skipped on the way to the match
    begin
      longint first_bad;
      longint bad;
      first_bad = -1;
      bad = 0;
      for (int j = 0; j < found; j++) begin
        flit_record_t record;
        record = (direction == DIRECTION_RX) ? rx_expected.pop_front() : tx_expected.pop_front();
        if (!loss_allowed(direction, record)) begin
          if (first_bad < 0) first_bad = record.seq;
          bad++;
        end
        if (direction == DIRECTION_RX) rx_lost++;
        else tx_lost++;
      end
      if (bad != 0) flit_error($sformatf("%0d %s flits lost from flit %0d on, before a later flit arrived", bad, name, first_bad));
    end
    if (direction == DIRECTION_RX) begin
      void'(rx_expected.pop_front());
      rx_delivered++;
    end else begin
      // the far receiver takes a looped flit from the ptx lanes before the dut's rx lanes can
      if (loopback) rx_expected.push_back(tx_expected[0]);
      void'(tx_expected.pop_front());
      tx_delivered++;
    end
  endfunction

  real         core_period = 0.941176;

  // FAR-END TRANSMITTER
  stream_striper fe_striper = new(WEIGHTS_ALL_4);
  lane_scrambler fe_scrambler [LANES];
  longint      fe_tag[LANES][$];          // flit of each queued entry, -1 for markers
  logic [23:0] fe_weights = WEIGHTS_ALL_4;
  logic [3:0]  fe_epoch = 0;
  int          fe_switch_next = -1;       // countdown of the next announce, -1 with no switch
  logic [23:0] fe_switch_weights = WEIGHTS_ALL_4;
  bit          fe_countdown_skip = 0;
  logic [23:0] fe_request_weights = WEIGHTS_ALL_4;
  bit          fe_follow = 1;
  longint      fe_am_interval = 1024;
  real         fe_timer_ns = 250.0;
  longint      fe_idle_cycles = 0;        // core cycles without a flit to deal, since the last column
  bit          fe_column_due = 1;
  bit          fe_restarted = 1;          // no column sent since the far end restarted
  logic [3:0]  fe_column = 0;
  longint      fe_columns_sent = 0;
  longint      fe_budget = 0;             // flits the far-end source can still send, -1 without limit
  int          fe_patterns = PATTERNS_NONE;
  longint      fe_seq = 0;
  flit_t       fe_flit;
  int          fe_flit_fill = FLIT_WORDS;
  logic [7:0]  fe_flit_lanes = '0;
  int          fe_queue_limit = 10;
  bit          fe_silent = 0;
  bit          fe_valid_low[LANES] = '{default: 1'b0};   // rx_valid low with a header pattern on rx_data, the words are lost
  int          fe_generation = 0;
  int          fe_skew_words[LANES] = '{default: 0};
  int          fe_offset[LANES] = '{default: 0};
  logic [63:0] fe_inject_idle[LANES] = '{default: '0};
  logic [63:0] fe_inject_header[LANES] = '{default: '0};
  logic [63:0] fe_inject_fields[LANES] = '{default: '0};
  logic [63:0] fe_inject_escape[LANES] = '{default: '0};
  longint      fe_escapes_sent[LANES] = '{default: 0};
  int          fe_corrupt_countdown[LANES] = '{default: -1};   // CRC error in the next announce with this countdown
  int          fe_loss_countdown = -1;    // an announce with this countdown opens the rx loss window
  int          fe_loss_columns = 0;       // columns after it that close the window again
  int          fe_loss_left = 0;
  bit          fe_force_pending = 0;      // next announce carries this epoch and table without a countdown
  logic [3:0]  fe_force_epoch = 0;
  logic [23:0] fe_force_weights = WEIGHTS_ALL_4;
  int          fe_control_error_bits[LANES] = '{default: 0};   // bits in error in every idle and header
  longint      fe_fields_sent[LANES] = '{default: 0};
  int          fe_foreign_shift[LANES] = '{default: 0};        // bits from the lane framing of a header sent once, 0 for none
  logic [63:0] fe_foreign_fields[LANES] = '{default: '0};      // fields word that follows it at the same bits
  real         fe_capture_time[longint];  // capture that completes the latest word of each flit
  int          fe_capture_word[longint];  // which word of the flit that was
  int          fe_capture_lane[longint];  // and its lane
  real         fe_half_period[LANES] = '{default: 1.0};
  longint      fe_header_count[LANES] = '{default: 0};
  longint      fe_headers_sent[LANES] = '{default: 0};   // headers sent ahead of the skew
  marker_t     fe_header_fields[LANES];                  // fields of the last of them
  real         fe_header_time[LANES] = '{default: 0.0};
  int          fe_lane_loss_columns = 0;  // columns after which the lane loss windows close
  logic [3:0]  fe_rx_epoch = 0;
  marker_t     fr_last_request;           // newest request column from the dut
  longint      fr_requests = 0;
  bit          fr_requests_checked = 0;   // every lane is up and has lost no marker
  longint      fe_switches = 0;

  // Only the first column after a restart may follow the last one more closely than the striper's minimums
  function automatic bit fe_column_wanted();
    if (fe_column_due && fe_restarted) return 1;
    if (fe_striper.words_since_column < MIN_AM_INTERVAL && fe_idle_cycles < MIN_MARKER_TIMER) return 0;
    if (fe_column_due) return 1;
    if (fe_striper.words_since_column >= interval_in_force(fe_am_interval)) return 1;
    return real'(fe_idle_cycles) * core_period >= fe_timer_ns;
  endfunction

  // The far end is idle while its source has no flit for it
  function automatic bit fe_idle();
    return fe_budget == 0 && fe_flit_fill == FLIT_WORDS;
  endfunction

  function automatic void fe_send_column();
    marker_t m;
    logic [23:0] next_weights;
    m = '0;
    m.column = fe_column;
    m.request = fe_column[0];
    m.countdown = COUNTDOWN_NONE;
    if (!m.column[0] && fe_force_pending && fe_switch_next < 0) begin
      fe_weights = fe_force_weights;
      fe_epoch = fe_force_epoch;
      fe_force_pending = 0;
    end
    next_weights = fe_weights;
    if (m.request) begin
      m.epoch = fe_rx_epoch;
      m.weights = fe_request_weights;
    end else if (fe_switch_next >= 0) begin
      m.epoch = 4'(fe_epoch + 1);
      m.weights = fe_switch_weights;
      m.countdown = 3'(fe_switch_next);
      if (fe_switch_next == 0) begin
        fe_weights = fe_switch_weights;
        fe_epoch = 4'(fe_epoch + 1);
        next_weights = fe_weights;
        fe_switch_next = -1;
      end else if (fe_countdown_skip && fe_switch_next == 3) begin
        fe_switch_next = 1;
        fe_countdown_skip = 0;
      end else begin
        fe_switch_next--;
      end
    end else begin
      m.epoch = fe_epoch;
      m.weights = fe_weights;
    end

    // loss window counted in columns
    if (fe_loss_left > 0) begin
      fe_loss_left--;
      if (fe_loss_left == 0) rx_loss_open = 0;
    end
    if (!m.request && fe_loss_countdown >= 0 && int'(m.countdown) == fe_loss_countdown) begin
      rx_loss_open = 1;
      fe_loss_left = fe_loss_columns;
      fe_loss_countdown = -1;
    end
    if (fe_lane_loss_columns > 0) begin
      fe_lane_loss_columns--;
      if (fe_lane_loss_columns == 0) rx_lane_loss_open = '0;
    end

    fe_striper.column(m, next_weights);
    for (int i = 0; i < LANES; i++) fe_tag[i].push_back(-1);
    fe_column = 4'(fe_column + 1);
    fe_columns_sent++;
    fe_idle_cycles = 0;
    fe_column_due = 0;
    fe_restarted = 0;
  endfunction

  function automatic void fe_flit_done();
    flit_record_t record;
    record.seq = fe_seq;
    record.data = fe_flit;
    record.lanes = fe_flit_lanes;
    record.may_drop = fe_flit_may_drop || rx_loss_open || ((fe_flit_lanes & rx_lane_loss_open) != 0);
    rx_expected.push_back(record);
    fe_seq++;
  endfunction

  function automatic flit_view_t fe_flit_view();
    flit_view_t view;
    for (int i = 0; i < LANES; i++) view.state[i] = fe_scrambler[i].state;
    for (int k = 0; k < FLIT_WORDS; k++) view.lane[k] = fe_striper.schedule.lane[(fe_striper.slot + k) % fe_striper.schedule.length];
    return view;
  endfunction

  // Deals stream words until the lane has an entry, the source runs dry or a lane queue is full
  function automatic void fe_fill(input int lane);
    for (int guard = 0; guard < 64; guard++) begin
      int target;
      if (fe_striper.lane_queue[lane].size() != 0) return;
      if (fe_flit_fill == FLIT_WORDS) begin
        if (fe_column_wanted()) begin
          fe_send_column();
          continue;
        end
        if (fe_budget == 0) return;
        if (fe_budget > 0) fe_budget--;
        fe_view = fe_flit_view();
        fe_flit = flit_make(DIRECTION_RX, fe_seq, fe_patterns);
        fe_flit_fill = 0;
        fe_flit_lanes = '0;
        fe_flit_may_drop = 0;
      end
      target = fe_striper.next_lane();
      if (fe_striper.lane_queue[target].size() >= fe_queue_limit) return;
      fe_striper.deal(fe_flit[64*fe_flit_fill +: 64]);
      fe_tag[target].push_back(fe_seq * FLIT_WORDS + fe_flit_fill);
      fe_flit_lanes[target] = 1'b1;
      fe_flit_fill++;
      if (fe_flit_fill == FLIT_WORDS) fe_flit_done();
    end
  endfunction

  function automatic void fe_start_switch(input logic [23:0] weights);
    fe_switch_weights = weights;
    fe_switch_next = 3;
    fe_switches++;
  endfunction

  function automatic void fe_request_seen(input marker_t m);
    fr_last_request = m;
    fr_requests++;
    if (fr_requests_checked)
      for (int i = 0; i < LANES; i++)
        if (weight_of(m.weights, i) == 0) bench_error($sformatf("request column %0d carries weight 0 for lane %0d: %s", m.column, i, weights_text(m.weights)));
    if (fe_follow && fe_switch_next < 0 && m.weights != fe_weights && weight_sum(m.weights) >= 1)
      fe_start_switch(m.weights);
  endfunction

  // The far end restarts from its reset state: every queued word is lost
  function automatic void fe_restart();
    fe_striper.restart(WEIGHTS_ALL_4);
    for (int i = 0; i < LANES; i++) fe_tag[i].delete();
    fe_weights = WEIGHTS_ALL_4;
    fe_epoch = 0;
    fe_switch_next = -1;
    fe_column = 0;
    fe_column_due = 1;
    fe_restarted = 1;
    fe_flit_fill = FLIT_WORDS;
    fe_generation++;
  endfunction

  function automatic bit fe_switching();
    return fe_switch_next >= 0;
  endfunction

  // FAR-END RECEIVER
  stream_reassembler fr = new();
  longint fr_columns = 0;
  longint fr_am_interval = 32768;      // AM_INTERVAL of the dut, for the column spacing check
  longint fr_timer_cycles = 4096;      // MARKER_TIMER of the dut, for the column gap check
  longint fr_idle_cycles = 0;          // cycles since the last lane 0 header in which the dut surely had no word to deal
  bit     fr_valid_required = 0;
  bit     fr_line_ignored = 0;         // the lanes are not on their functional clocks, so every lane counts as restarting
  bit     fr_started = 0;
  lane_scrambler fr_descrambler [LANES];
  longint fr_escapes [LANES] = '{default: 0};
  longint fr_close_columns = 0;

  function automatic flit_view_t fr_flit_view();
    flit_view_t view;
    int length;
    length = (fr.schedule.length > 0) ? fr.schedule.length : 1;
    for (int i = 0; i < LANES; i++) view.state[i] = fr_descrambler[i].state;
    for (int k = 0; k < FLIT_WORDS; k++) view.lane[k] = fr.schedule.lane[(fr.slot + k) % length];
    return view;
  endfunction

  // FLIT SOURCE AND SINK
  int     source_mode = 0;               // 0 off, 1 every cycle, 2 random
  int     source_patterns = PATTERNS_NONE;
  longint source_seq = 0;
  longint tx_words_accepted = 0;
  int     sink_mode = 0;                 // 0 always ready, 1 stall bursts, 2 random, 3 never ready
  int     sink_stall_cycles = 20;
  int     sink_stall_period = 400;
  longint rx_words_delivered = 0;
  // rx latency from the capture that completes the latest word of a flit
  bit     latency_enable = 0;
  longint latency_count = 0;
  real    latency_max = 0.0;             // to the second beat, waits behind the previous flit included
  real    latency_sum = 0.0;
  real    word_beat_latency_max = 0.0;   // to the beat that holds the latest word, waits included
  real    word_beat_latency_sum = 0.0;
  real    port_latency_max = 0.0;        // to the second beat, a wait for the port counted from the previous flit
  real    port_latency_sum = 0.0;
  int     port_latency_worst_lane = -1;
  real    port_word_beat_latency_max = 0.0;
  longint latest_word_lanes[LANES] = '{default: 0};   // flits whose latest word came on each lane
  longint previous_seq = -1;
  real    previous_capture_time = 0.0;
  int     previous_capture_beat = 0;
  // Core cycles in which the dut's ingress buffer surely drains once the source stops: 512 words at
  // the slower of the two tables that the far end may be receiving with
  function automatic longint ingress_drain_cycles();
    int sum;
    sum = weight_sum(fr.schedule.weights);
    if (weight_sum(fe_request_weights) < sum) sum = weight_sum(fe_request_weights);
    if (sum == 0) sum = 1;
    return longint'(512.0 * 4.0 * 2.0 / (real'(sum) * core_period)) + 64;
  endfunction

endpackage
