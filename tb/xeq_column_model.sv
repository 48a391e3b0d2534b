// Exchange column reference model
class xeq_column_model;

  // column shape
  localparam int DEPTH = xeq_pkg::OFFSET_DEPTH;
  localparam int MAX_OFFSET = DEPTH - 7;
  localparam int LANES = xeq_pkg::LANES;
  localparam int PROCESSORS = xeq_pkg::PROCESSORS;
  localparam int SELECT_BITS = xeq_pkg::SELECT_BITS;
  localparam int UP_LATENCY = 10;
  localparam int DOWN_LATENCY = 11;
  localparam int SELECT_LEAD = DEPTH + 4;
  localparam int HISTORY = 64;

  // entry admission along a path
  localparam int DEAD = 0;
  localparam int MAYBE = 1;
  localparam int LIVE = 2;

  // expected output classes
  localparam int EXPECT_ZERO = 0;
  localparam int EXPECT_EITHER = 1;
  localparam int EXPECT_EXACT = 2;

  // three-valued conditions
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int UNSURE = 2;

  // sequencer states
  localparam int OFF = 0;
  localparam int RAMP_UP = 1;
  localparam int START = 2;
  localparam int ON = 3;
  localparam int STOP = 4;
  localparam int RAMP_DOWN = 5;

  // spine_sync_req expectations
  localparam int SYNC_ONE = 0;
  localparam int SYNC_TILES = 1;
  localparam int SYNC_ANY = 2;

  // register map
  localparam int ADDR_IDENT = 0;
  localparam int ADDR_POWER_CONTROL = 1;
  localparam int ADDR_COLUMN_OFFSET = 2;
  localparam int ADDR_STATUS = 3;

  real clk_ns;
  real reg_ns;
  int errors;
  int error_lines;

  // exchange inputs, one entry per clk cycle
  logic [LANES*32-1:0] tx_data_history [HISTORY];
  logic [LANES-1:0] tx_valid_history [HISTORY];
  logic [LANES*32-1:0] down_data_history [HISTORY];
  logic [LANES-1:0] down_valid_history [HISTORY];
  logic [PROCESSORS*SELECT_BITS-1:0] select_history [HISTORY];
  bit sync_req_history [HISTORY];
  bit sync_done_history [HISTORY];

  // admission and checking state, one entry per clk cycle
  int offset_history [HISTORY];
  int drain_offset_history [HISTORY];
  longint up_dead_history [HISTORY];
  longint up_unsure_history [HISTORY];
  longint down_dead_history [HISTORY];
  longint down_unsure_history [HISTORY];
  bit up_checked_history [HISTORY];
  bit down_checked_history [HISTORY];

  // exchange timeline
  int up_admit;
  int down_admit;
  real up_admit_since;
  real up_dead_at;
  real down_dead_at;
  bit up_checked;
  bit down_checked;
  real down_check_at;
  bit tiles_powered;
  bit started;
  real start_ns;
  real last_kill_ns;
  int active_offset;
  int drain_offset;
  real drain_until_ns;
  bit exchange_reset;
  real exchange_reset_start_ns;
  real exchange_reset_end_ns;
  longint last_up_dead;
  longint last_up_unsure;
  longint last_down_dead;
  longint last_down_unsure;

  // measurements
  bit measuring;
  longint up_bits;
  longint down_bits;
  longint up_words_checked;
  longint down_words_checked;
  longint sync_checked;
  longint release_checked;
  bit [31:0] pairs_seen [PROCESSORS];
  bit awaiting_first_word;
  real first_word_ns;

  // sequencer, as a set of (state, power_request, power_fault) tuples
  bit [31:0] sequencer_set;
  bit [31:0] sequencer_set_before;
  int edge_good;
  int edge_live;
  int edge_stopped;
  int edge_write_request;
  bit edge_write_unsure;
  int edge_port_reset;
  bit edge_cold;
  real start_since;
  real stop_since;
  bit drain_held;
  real drain_restart_ns;
  real drain_floor_ns;
  bit all_off;
  bit any_off;
  real all_off_since;
  real no_off_since;

  // register port
  bit [7:0] good_samples;
  bit [7:0] reset_samples;
  longint reg_edges;
  int column_offset;
  int refused;
  real busy_excuse_ns;
  int accept;
  bit accept_write;
  bit [7:0] accept_addr;
  bit [31:0] accept_wdata;
  real accept_ns;
  bit live_seen_low;

  function new(real clk_period_ns, real reg_period_ns);
    clk_ns = clk_period_ns;
    reg_ns = reg_period_ns;
    errors = 0;
    error_lines = 0;
    up_admit = DEAD;
    down_admit = DEAD;
    up_admit_since = 0.0;
    up_dead_at = -1.0;
    down_dead_at = -1.0;
    up_checked = 0;
    down_checked = 0;
    down_check_at = -1.0;
    tiles_powered = 0;
    started = 0;
    start_ns = 0.0;
    last_kill_ns = 0.0;
    active_offset = 0;
    drain_offset = 0;
    drain_until_ns = -1.0;
    exchange_reset = 1;
    exchange_reset_start_ns = 0.0;
    exchange_reset_end_ns = 0.0;
    last_up_dead = 0;
    last_up_unsure = 0;
    last_down_dead = 0;
    last_down_unsure = 0;
    measuring = 0;
    up_bits = 0;
    down_bits = 0;
    up_words_checked = 0;
    down_words_checked = 0;
    sync_checked = 0;
    release_checked = 0;
    awaiting_first_word = 0;
    first_word_ns = -1.0;
    for (int i = 0; i < PROCESSORS; i++) pairs_seen[i] = '0;
    for (int i = 0; i < HISTORY; i++) begin
      tx_data_history[i] = '0;
      tx_valid_history[i] = '0;
      down_data_history[i] = '0;
      down_valid_history[i] = '0;
      select_history[i] = '0;
      sync_req_history[i] = 0;
      sync_done_history[i] = 0;
      offset_history[i] = 0;
      drain_offset_history[i] = -1;
      up_dead_history[i] = 0;
      up_unsure_history[i] = 0;
      down_dead_history[i] = 0;
      down_unsure_history[i] = 0;
      up_checked_history[i] = 0;
      down_checked_history[i] = 0;
    end
    sequencer_set = cold_set();
    sequencer_set_before = sequencer_set;
    edge_good = UNSURE;
    edge_live = NO;
    edge_stopped = NO;
    edge_write_request = -1;
    edge_write_unsure = 0;
    edge_port_reset = YES;
    edge_cold = 1;
    start_since = -1.0;
    stop_since = -1.0;
    drain_held = 0;
    drain_restart_ns = -1.0;
    drain_floor_ns = -1.0;
    all_off = 0;
    any_off = 1;
    all_off_since = 0.0;
    no_off_since = 0.0;
    good_samples = '0;
    reset_samples = '0;
    reg_edges = 0;
    column_offset = 0;
    refused = NO;
    busy_excuse_ns = 0.0;
    accept = NO;
    accept_write = 0;
    accept_addr = '0;
    accept_wdata = '0;
    accept_ns = 0.0;
    live_seen_low = 0;
  endfunction

  function void error(real t, string text);
    errors++;
    if (error_lines < 12) $display("[%0.3f ns] ERROR %s", t, text);
    error_lines++;
  endfunction

  // Exchange timeline, driven by the events that the bench causes

  function void cold_reset_acted(real t);
    up_checked = 1;
    up_admit = DEAD;
    up_admit_since = t;
  endfunction

  function void kill(real t, real up_delay, real down_delay);
    if (up_admit != DEAD) begin
      up_admit = MAYBE;
      up_admit_since = t;
      up_dead_at = t + up_delay;
    end
    if (down_admit != DEAD) begin
      down_admit = MAYBE;
      down_dead_at = t + down_delay;
    end
    started = 0;
    last_kill_ns = t;
    busy_excuse_ns = t;
    live_seen_low = 0;
  endfunction

  // Close the clamps on a write of 0 to power_request in ON
  function void kill_stop(real t);
    kill(t, 2 * reg_ns + 6 * clk_ns, 2 * reg_ns + 18 * clk_ns);
  endfunction

  // A write of 0 in START or ON stops a column whose start has gone out, so it drains first
  function void stop_floor(real t);
    if ((sequencer_set_before & ~(state_mask(START) | state_mask(ON))) == '0)
      drain_floor_ns = t + xeq_pkg::DRAIN_CYCLES * clk_ns;
  endfunction

  // Close the clamps on a fall of pwr_col_good in START or ON. The sequencer sees the fall through
  // two reg_clk stages and then drains for 16 cycles, so pwr_col_enable holds at least that long.
  // A fall in RAMP_UP keeps the floor too, because a start that follows stops the same way; only a
  // dropped request lets RAMP_UP turn the rail off sooner, and reg_edge clears the floor for that.
  function void kill_fault(real t);
    kill(t, 3 * reg_ns + 6 * clk_ns, 0.0);
    tiles_off(t);
    if ((sequencer_set & (state_mask(STOP) | state_mask(RAMP_DOWN) | state_mask(OFF))) == '0)
      drain_floor_ns = t + 2 * reg_ns + xeq_pkg::DRAIN_CYCLES * clk_ns;
  endfunction

  // Clear the spine registers and the tiles on rst_n
  function void kill_exchange_reset(real t);
    kill(t, 4 * clk_ns, 20 * clk_ns);
    exchange_reset = 1;
    exchange_reset_start_ns = t;
    hold_drain();
  endfunction

  // A stop whose drain the reset meets before it can have ended is not done until the reset ends.
  // The reset acts within two clk cycles of the pin, and the drain ends no sooner than one cycle
  // for the stop to cross and 16 to count; one more cycle is kept as margin.
  function void hold_drain();
    if (exchange_reset && stop_since >= 0.0 &&
        exchange_reset_start_ns - stop_since < (xeq_pkg::DRAIN_CYCLES - 2) * clk_ns)
      drain_held = 1;
  endfunction

  // Restart a column that was on when rst_n ends
  function void end_exchange_reset(real t);
    bit [31:0] stopping;
    bit all_stopping;
    exchange_reset = 0;
    exchange_reset_end_ns = t;

    // A column that is stopping drains a full 16 cycles after the reset ends, and the reset ends
    // at least one clk cycle after the pin rises
    stopping = state_mask(STOP) | tuple_mask(ON, 0, -1);
    all_stopping = (sequencer_set & state_mask(STOP)) != '0 && (sequencer_set & ~stopping) == '0;
    if (drain_held || all_stopping) drain_restart_ns = t;
    drain_held = 0;
    if (all_stopping && drain_floor_ns < t + (xeq_pkg::DRAIN_CYCLES + 1) * clk_ns)
      drain_floor_ns = t + (xeq_pkg::DRAIN_CYCLES + 1) * clk_ns;
    if ((sequencer_set & (state_mask(START) | state_mask(ON))) != '0) start(t);
  endfunction

  function bit is_live();
    return up_admit == LIVE;
  endfunction

  function void tiles_off(real t);
    tiles_powered = 0;
    down_checked = 0;
    down_check_at = -1.0;
    if (down_admit != DEAD) begin
      down_admit = DEAD;
      down_dead_at = -1.0;
    end
  endfunction

  // Admit entries from a start on. The tiles are reset within one reg_clk cycle, the start
  // synchronizer and the reset pipeline to tile 7 of it, which is before the 16-cycle hold ends.
  function void start(real t);
    up_admit = MAYBE;
    up_admit_since = t;
    up_dead_at = -1.0;
    down_admit = MAYBE;
    down_dead_at = -1.0;
    if (!tiles_powered || !down_checked) begin
      tiles_powered = 1;
      down_check_at = t + reg_ns + 14 * clk_ns;
    end
    activate_offset();
    started = 1;
    start_ns = t;
    busy_excuse_ns = t;
    awaiting_first_word = 1;
    first_word_ns = -1.0;
  endfunction

  // A restart soon after a kill finds words of the old offset still in the tiles that the
  // reset has not reached yet; they may leave until the kill's down delay has passed.
  function void activate_offset();
    if (active_offset != column_offset && drain_until_ns < last_kill_ns + 24 * clk_ns) begin
      drain_offset = active_offset;
      drain_until_ns = last_kill_ns + 24 * clk_ns;
    end
    active_offset = column_offset;
  endfunction

  function void confirm_live(real t);
    up_admit = LIVE;
    up_admit_since = t;
    down_admit = LIVE;
  endfunction

  function void apply_timeline(real t);
    if (up_dead_at >= 0.0 && t >= up_dead_at) begin
      up_admit = DEAD;
      up_admit_since = up_dead_at;
      up_dead_at = -1.0;
    end
    if (down_dead_at >= 0.0 && t >= down_dead_at) begin
      down_admit = DEAD;
      down_dead_at = -1.0;
    end
    if (down_check_at >= 0.0 && t >= down_check_at) begin
      down_checked = 1;
      down_check_at = -1.0;
    end
  endfunction

  // Record the inputs of clk cycle k, driven after edge k and taken at edge k+1
  function void record(longint k, real t,
                       logic [LANES*32-1:0] tx_data, logic [LANES-1:0] tx_valid,
                       logic [LANES*32-1:0] down_data, logic [LANES-1:0] down_valid,
                       logic [PROCESSORS*SELECT_BITS-1:0] select,
                       logic [PROCESSORS-1:0] sync_req, logic sync_done);
    int slot;
    apply_timeline(t);
    slot = int'(k % HISTORY);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_data_history[slot][32*lane +: 32] = tx_valid[lane] ? tx_data[32*lane +: 32] : 32'h0;
      down_data_history[slot][32*lane +: 32] = down_valid[lane] ? down_data[32*lane +: 32] : 32'h0;
    end
    tx_valid_history[slot] = tx_valid;
    down_valid_history[slot] = down_valid;
    select_history[slot] = select;
    sync_req_history[slot] = &sync_req;
    sync_done_history[slot] = sync_done;
    if (up_admit == DEAD) last_up_dead = k;
    if (up_admit != LIVE) last_up_unsure = k;
    if (down_admit == DEAD) last_down_dead = k;
    if (down_admit != LIVE) last_down_unsure = k;
    up_dead_history[slot] = last_up_dead;
    up_unsure_history[slot] = last_up_unsure;
    down_dead_history[slot] = last_down_dead;
    down_unsure_history[slot] = last_down_unsure;
    offset_history[slot] = active_offset;
    drain_offset_history[slot] = (t < drain_until_ns) ? drain_offset : -1;
    up_checked_history[slot] = up_checked;
    down_checked_history[slot] = down_checked;
  endfunction

  // Classify a word that entered in cycle c and leaves in cycle k
  function int classify(longint c, longint k, bit up);
    int slot;
    longint dead;
    longint unsure;
    slot = int'(k % HISTORY);
    dead = up ? up_dead_history[slot] : down_dead_history[slot];
    unsure = up ? up_unsure_history[slot] : down_unsure_history[slot];
    if (c < 0 || dead >= c) return EXPECT_ZERO;
    if (unsure >= c) return EXPECT_EITHER;
    return EXPECT_EXACT;
  endfunction

  function string class_name(int expect_class);
    case (expect_class)
      EXPECT_ZERO: return "zero";
      EXPECT_EITHER: return "zero or predicted";
      default: return "predicted";
    endcase
  endfunction

  // Compare one word with its prediction; returns 1 when the output is the predicted valid word
  function bit compare_word(real t, longint k, string name, int index, int expect_class,
                            bit got_valid, logic [31:0] got_data,
                            bit want_valid, logic [31:0] want_data, longint entered);
    bit is_zero;
    bit is_word;
    is_zero = !got_valid && got_data == 32'h0;
    is_word = got_valid == want_valid && got_data == want_data;
    if (!got_valid && got_data != 32'h0)
      error(t, $sformatf("cycle %0d %s %0d: data %08h with valid 0", k, name, index, got_data));
    else if ((expect_class == EXPECT_ZERO && !is_zero) ||
             (expect_class == EXPECT_EITHER && !is_zero && !is_word) ||
             (expect_class == EXPECT_EXACT && !is_word))
      error(t, $sformatf("cycle %0d %s %0d: got %0b/%08h, expected %s %0b/%08h (entered cycle %0d)",
                         k, name, index, got_valid, got_data, class_name(expect_class),
                         want_valid, want_data, entered));
    return got_valid && is_word && expect_class != EXPECT_ZERO;
  endfunction

  // Check the outputs of clk cycle k, sampled just before edge k+1
  function void check_exchange(longint k, real t,
                               logic [LANES*32-1:0] up_data, logic [LANES-1:0] up_valid,
                               logic up_sync,
                               logic [PROCESSORS*32-1:0] rx_data, logic [PROCESSORS-1:0] rx_valid,
                               logic [PROCESSORS-1:0] sync_done);
    int slot;
    int off;
    int expect_class;
    int sync_mode;
    longint c;
    longint c_select;
    int entry_slot;
    int select_slot;
    int drain_off;
    int drain_slot;
    bit want;
    bit drain_want;
    slot = int'(k % HISTORY);
    off = offset_history[slot];
    drain_off = drain_offset_history[slot];

    // up lanes and the barrier request
    if (up_checked_history[slot]) begin
      c = k - (UP_LATENCY + off);
      entry_slot = int'(c % HISTORY);
      expect_class = classify(c, k, 1);
      for (int lane = 0; lane < LANES; lane++) begin
        if (compare_word(t, k, "spine_up lane", lane, expect_class, up_valid[lane],
                         up_data[32*lane +: 32], tx_valid_history[entry_slot][lane],
                         tx_data_history[entry_slot][32*lane +: 32], c)) begin
          up_words_checked++;
          if (measuring) up_bits += 32;
        end
      end
      if (awaiting_first_word && up_valid != '0 && t > start_ns) begin
        awaiting_first_word = 0;
        first_word_ns = t;
      end
      sync_mode = sync_expectation(t);
      want = sync_req_history[entry_slot];
      if (sync_mode == SYNC_ONE) begin
        if (up_sync !== 1'b1)
          error(t, $sformatf("cycle %0d spine_sync_req %0b, expected 1 with the sequencer in OFF", k, up_sync));
      end else if (sync_mode == SYNC_TILES) begin
        if ((expect_class == EXPECT_ZERO && up_sync !== 1'b0) ||
            (expect_class == EXPECT_EXACT && up_sync !== want) ||
            (expect_class == EXPECT_EITHER && up_sync !== 1'b0 && up_sync !== want))
          error(t, $sformatf("cycle %0d spine_sync_req %0b, expected %s %0b (entered cycle %0d)",
                             k, up_sync, class_name(expect_class), want, c));
        else if (expect_class == EXPECT_EXACT) sync_checked++;
      end
    end

    // processor receive words and barrier release
    if (down_checked_history[slot]) begin
      c_select = k - SELECT_LEAD;
      select_slot = int'(c_select % HISTORY);
      c = k - (DOWN_LATENCY + off);
      entry_slot = int'(c % HISTORY);
      expect_class = classify(c_select, k, 0);
      drain_slot = int'((k - (DOWN_LATENCY + drain_off)) % HISTORY);
      for (int i = 0; i < PROCESSORS; i++) begin
        int lane;
        lane = int'(select_history[select_slot][SELECT_BITS*i +: SELECT_BITS]);

        // old offset's word from a tile that the reset has not reached yet
        if (drain_off >= 0 && expect_class == EXPECT_EITHER && rx_valid[i] && down_valid_history[drain_slot][lane] &&
            rx_data[32*i +: 32] == down_data_history[drain_slot][32*lane +: 32])
          continue;
        if (compare_word(t, k, "proc_rx processor", i, expect_class, rx_valid[i],
                         rx_data[32*i +: 32], down_valid_history[entry_slot][lane],
                         down_data_history[entry_slot][32*lane +: 32], c)) begin
          down_words_checked++;
          if (measuring) down_bits += 32;
          if (expect_class == EXPECT_EXACT) pairs_seen[i][lane] = 1;
        end
      end
      c = k - (UP_LATENCY + off);
      entry_slot = int'(c % HISTORY);
      expect_class = classify(c, k, 0);
      want = sync_done_history[entry_slot];
      drain_want = (drain_off >= 0) ? sync_done_history[int'((k - (UP_LATENCY + drain_off)) % HISTORY)] : want;
      for (int i = 0; i < PROCESSORS; i++) begin
        if ((expect_class == EXPECT_ZERO && sync_done[i] !== 1'b0) ||
            (expect_class == EXPECT_EXACT && sync_done[i] !== want) ||
            (expect_class == EXPECT_EITHER && sync_done[i] !== 1'b0 && sync_done[i] !== want &&
             sync_done[i] !== drain_want))
          error(t, $sformatf("cycle %0d proc_sync_done %0d is %0b, expected %s %0b (entered cycle %0d)",
                             k, i, sync_done[i], class_name(expect_class), want, c));
      end
      if (expect_class == EXPECT_EXACT && sync_done != '0 && sync_done != '1)
        error(t, $sformatf("cycle %0d proc_sync_done %08h does not change in one cycle", k, sync_done));
      else if (expect_class == EXPECT_EXACT) release_checked++;
    end
  endfunction

  // Sequencer

  function bit [31:0] tuple_bit(int state, int request, int fault);
    return 32'h1 << (state * 4 + request * 2 + fault);
  endfunction

  function bit [31:0] cold_set();
    return tuple_bit(RAMP_DOWN, 0, 0) | tuple_bit(OFF, 0, 0);
  endfunction

  function bit [31:0] tuple_mask(int state, int request, int fault);
    bit [31:0] mask;
    mask = '0;
    for (int s = 0; s < 6; s++)
      for (int r = 0; r < 2; r++)
        for (int f = 0; f < 2; f++)
          if ((state < 0 || state == s) && (request < 0 || request == r) && (fault < 0 || fault == f))
            mask |= tuple_bit(s, r, f);
    return mask;
  endfunction

  function bit [31:0] enable_mask(bit enable);
    bit [31:0] mask;
    mask = '0;
    for (int s = 0; s < 6; s++)
      if ((s == RAMP_UP || s == START || s == ON || s == STOP) == enable) mask |= tuple_mask(s, -1, -1);
    return mask;
  endfunction

  function bit [1:0] choices(int value);
    if (value == UNSURE) return 2'b11;
    return value == YES ? 2'b10 : 2'b01;
  endfunction

  // Next tuples of one edge for every resolution of the unsure guards
  function bit [31:0] step_tuples(bit [31:0] from, int good, int live, int stopped,
                                  int write_request, int port_reset);
    bit [31:0] result;
    bit [1:0] request_choices;
    bit [1:0] good_choices;
    bit [1:0] live_choices;
    bit [1:0] stopped_choices;
    bit [1:0] reset_choices;
    result = '0;
    good_choices = choices(good);
    live_choices = choices(live);
    stopped_choices = choices(stopped);
    reset_choices = choices(port_reset);
    for (int tuple = 0; tuple < 24; tuple++) begin
      int state;
      int request;
      int fault;
      if (!from[tuple]) continue;
      state = tuple / 4;
      request = (tuple / 2) % 2;
      fault = tuple % 2;
      request_choices = (write_request >= 0) ? (2'b01 << request) | (2'b01 << write_request) : (2'b01 << request);
      for (int request_level = 0; request_level < 2; request_level++) begin
        if (!request_choices[request_level]) continue;
        for (int good_level = 0; good_level < 2; good_level++) begin
          if (!good_choices[good_level]) continue;
          for (int live_level = 0; live_level < 2; live_level++) begin
            if (!live_choices[live_level]) continue;
            for (int stopped_level = 0; stopped_level < 2; stopped_level++) begin
              int next_state;
              int next_request;
              int next_fault;
              if (!stopped_choices[stopped_level]) continue;
              next_state = state;
              next_request = (write_request >= 0) ? write_request : request;
              next_fault = (write_request == 1) ? 0 : fault;
              case (state)
                OFF: if (request_level == 1) next_state = RAMP_UP;

                // A dropped request still waits for the rail, so a begun ramp always finishes
                RAMP_UP: if (good_level == 1) next_state = (request_level == 1) ? START : RAMP_DOWN;
                START, ON: begin
                  if (good_level == 0) begin
                    next_state = STOP;
                    next_request = 0;
                    next_fault = 1;
                  end else if (request_level == 0) next_state = STOP;
                  else if (state == START && live_level == 1) next_state = ON;
                end
                STOP: if (stopped_level == 1) next_state = RAMP_DOWN;
                default: if (good_level == 0) next_state = OFF;
              endcase
              for (int reset_level = 0; reset_level < 2; reset_level++)
                if (reset_choices[reset_level])
                  result |= tuple_bit(next_state, next_request, (reset_level == 1) ? 0 : next_fault);
            end
          end
        end
      end
    end
    return result;
  endfunction

  // Repeat the step of the last edge from a given set, with the guards it used
  function bit [31:0] edge_step(bit [31:0] from);
    bit [31:0] result;
    if (edge_cold) return cold_set();
    result = step_tuples(from, edge_good, edge_live, edge_stopped, -1, edge_port_reset);
    if (edge_write_request >= 0) begin
      if (!edge_write_unsure) result = '0;
      result |= step_tuples(from, edge_good, edge_live, edge_stopped, edge_write_request, edge_port_reset);
    end
    return result;
  endfunction

  function string set_text(bit [31:0] set);
    string names [6];
    string text;
    names[0] = "OFF";
    names[1] = "RAMP_UP";
    names[2] = "START";
    names[3] = "ON";
    names[4] = "STOP";
    names[5] = "RAMP_DOWN";
    text = "";
    for (int b = 0; b < 24; b++)
      if (set[b]) text = {text, $sformatf(" %s/req%0d/fault%0d", names[b / 4], (b / 2) % 2, b % 2)};
    return text == "" ? " none" : text;
  endfunction

  function bit [31:0] state_mask(int state);
    return tuple_mask(state, -1, -1);
  endfunction

  function void update_off_certainty(real t);
    bit now_all;
    bit now_any;
    now_all = (sequencer_set & ~state_mask(OFF)) == '0;
    now_any = (sequencer_set & state_mask(OFF)) != '0;
    if (now_all && !all_off) all_off_since = t;
    if (!now_any && any_off) no_off_since = t;
    all_off = now_all;
    any_off = now_any;
  endfunction

  function int sync_expectation(real t);
    real guard;
    guard = reg_ns + 4 * clk_ns;
    if (exchange_reset || t - exchange_reset_end_ns < 5 * clk_ns)
      return any_off ? SYNC_ANY : SYNC_TILES;
    if (all_off && t - all_off_since >= guard) return SYNC_ONE;
    if (!any_off && t - no_off_since >= guard) return SYNC_TILES;
    return SYNC_ANY;
  endfunction

  function int both(bit older, bit newer);
    if (older == newer) return newer ? YES : NO;
    return UNSURE;
  endfunction

  // Advance the register domain at a reg_clk edge; the pins are sampled at the edge
  function void reg_edge(real t, bit good, bit port_reset_n, bit cold,
                         bit req, bit write, bit [7:0] addr, bit [31:0] wdata, bit ack_before);
    int port_reset;
    int write_request;
    real drain_wait;
    reg_edges++;
    good_samples = {good_samples[6:0], good};
    reset_samples = {reset_samples[6:0], port_reset_n};

    // synchronized conditions, two or three edges behind the pins
    port_reset = (reg_edges < 4) ? YES : both(~reset_samples[3], ~reset_samples[2]);
    edge_good = (reg_edges < 4) ? UNSURE : both(good_samples[3], good_samples[2]);

    // A start or a stop needs at least one clk cycle to cross, its counts, and two reg_clk
    // edges to come back, so the sequencer cannot see it done any earlier. A drain that a reset
    // has met counts again from the end of the reset.
    drain_wait = (xeq_pkg::DRAIN_CYCLES + 1) * clk_ns + 2 * reg_ns;
    edge_live = (start_since >= 0.0 &&
                 t - start_since >= (xeq_pkg::RESET_HOLD_CYCLES + xeq_pkg::CLAMP_DELAY_CYCLES + 1) * clk_ns
                                     + 2 * reg_ns)
                ? UNSURE : NO;
    edge_stopped = (stop_since >= 0.0 && !drain_held && t - stop_since >= drain_wait &&
                    (drain_restart_ns < 0.0 || t - drain_restart_ns >= drain_wait))
                   ? UNSURE : NO;
    edge_port_reset = port_reset;
    edge_cold = cold;

    // request acceptance
    if (!req || ack_before || port_reset == YES) accept = NO;
    else accept = (port_reset == NO) ? YES : UNSURE;
    accept_write = write;
    accept_addr = addr;
    accept_wdata = wdata;
    accept_ns = t;
    write_request = (accept != NO && write && addr == ADDR_POWER_CONTROL) ? int'(wdata[0]) : -1;
    edge_write_request = write_request;
    edge_write_unsure = accept == UNSURE;

    // sequencer step
    sequencer_set_before = sequencer_set;
    sequencer_set = edge_step(sequencer_set_before);
    if (cold) begin
      column_offset = 0;
      refused = NO;
    end
    if (accept == YES) apply_write(t);
    if (write_request == 0 && (sequencer_set_before & state_mask(RAMP_UP)) != '0) drain_floor_ns = -1.0;
    if (accept == YES && write_request == 0) stop_floor(t);
    if (accept == YES && write_request == 0 && (sequencer_set_before & state_mask(ON)) != '0) kill_stop(t);
    if ((sequencer_set & state_mask(START)) != '0 && (sequencer_set_before & state_mask(START)) == '0) start(t);
    if (port_reset == YES) refused = NO;
    else if (port_reset == UNSURE && refused == YES) refused = UNSURE;

    if ((sequencer_set & state_mask(START)) != '0) begin
      if (start_since < 0.0) start_since = t;
    end else start_since = -1.0;
    if ((sequencer_set & state_mask(STOP)) != '0) begin
      if (stop_since < 0.0) stop_since = t;
      hold_drain();
    end else begin
      stop_since = -1.0;
      drain_held = 0;
      drain_restart_ns = -1.0;
    end
    update_off_certainty(t);
  endfunction

  function void apply_write(real t);
    if (!accept_write) return;
    if (accept_addr == ADDR_COLUMN_OFFSET) begin
      if (accept_wdata > MAX_OFFSET) refused = YES;
      else begin
        column_offset = int'(accept_wdata);
        refused = NO;

        // A copy that lands during the start hold lengthens it and becomes active
        if (started && up_admit != LIVE && t - start_ns <= 12 * clk_ns) activate_offset();
      end
      busy_excuse_ns = t;
    end
  endfunction

  // Keep the tuples that an observation allows, read either before or after the accept edge
  function void prune_read(real t, bit [31:0] mask, string what);
    bit [31:0] earlier;
    bit [31:0] later;
    earlier = sequencer_set_before & mask;
    later = sequencer_set & mask;
    if (earlier == '0 && later == '0) begin
      error(t, $sformatf("%s not allowed; sequencer model before the edge:%s, after:%s",
                         what, set_text(sequencer_set_before), set_text(sequencer_set)));
      return;
    end
    sequencer_set = later | (edge_step(earlier) & sequencer_set);
  endfunction

  function int ident();
    return {16'h5845, 8'(DEPTH - 7), 8'(DEPTH)};
  endfunction

  // Check the register outputs just before the next reg_clk edge
  function void reg_sample(real t, bit ack, bit [31:0] rdata, bit enable, bit scan_mode,
                           bit judge, output bit done, output bit [31:0] data);
    bit taken;
    done = 0;
    data = '0;
    if (!judge) return;

    // pwr_col_enable against the sequencer
    if (scan_mode) begin
      if (!enable) error(t, "pwr_col_enable 0 with scan_mode 1");
    end else begin
      if ((sequencer_set & enable_mask(enable)) == '0)
        error(t, $sformatf("pwr_col_enable %0b not allowed; sequencer model:%s", enable, set_text(sequencer_set)));
      else sequencer_set &= enable_mask(enable);
    end

    // acknowledge and read data
    taken = accept == YES || (accept == UNSURE && ack);
    if (taken) begin
      if (!ack) error(t, $sformatf("no reg_ack for the request to 0x%02h accepted at %0.3f ns",
                                   accept_addr, accept_ns));
      if (accept == UNSURE) apply_write(accept_ns);
      done = 1;
      data = rdata;
      if (accept_write) begin
        if (rdata != 0) error(t, $sformatf("reg_rdata %08h in the ack cycle of a write", rdata));
      end else check_read(t, rdata);
      accept = NO;
    end else begin
      if (ack) error(t, "reg_ack without an accepted request");
      if (rdata != 0) error(t, $sformatf("reg_rdata %08h outside the ack cycle", rdata));
    end
    update_off_certainty(t);
  endfunction

  function void check_read(real t, bit [31:0] rdata);
    bit live;
    case (accept_addr)
      ADDR_IDENT:
        if (rdata != ident()) error(t, $sformatf("IDENT read %08h, expected %08h", rdata, ident()));
      ADDR_POWER_CONTROL: begin
        if (rdata[31:1] != 0) error(t, $sformatf("POWER_CONTROL read %08h has undefined bits set", rdata));
        prune_read(t, tuple_mask(-1, int'(rdata[0]), -1), $sformatf("POWER_CONTROL read %08h", rdata));
      end
      ADDR_COLUMN_OFFSET:
        if (rdata != column_offset)
          error(t, $sformatf("COLUMN_OFFSET read %08h, expected %08h", rdata, column_offset));
      ADDR_STATUS: begin
        if (rdata[31:8] != 0) error(t, $sformatf("STATUS read %08h has undefined bits set", rdata));
        if (rdata[2:0] > 5) error(t, $sformatf("STATUS read %08h has no such power_state", rdata));
        else prune_read(t, tuple_mask(int'(rdata[2:0]), -1, int'(rdata[7])),
                        $sformatf("STATUS read %08h (power_state %0d, power_fault %0b)",
                                  rdata, rdata[2:0], rdata[7]));
        live = rdata[3];
        if (!live) live_seen_low = 1;
        if (up_admit == LIVE && !live)
          error(t, $sformatf("STATUS read %08h: column_live 0 in a live column", rdata));
        if (up_admit == DEAD && live && t - up_admit_since >= 4 * reg_ns + 2 * clk_ns)
          error(t, $sformatf("STATUS read %08h: column_live 1 in a column that is not live", rdata));
        if (live && started && up_admit == MAYBE && t - last_kill_ns >= 4 * reg_ns + 10 * clk_ns)
          confirm_live(t);
        if (good_samples[4:1] == 4'b1111 && !rdata[4])
          error(t, $sformatf("STATUS read %08h: power_good 0 with pwr_col_good 1", rdata));
        if (good_samples[4:1] == 4'b0000 && rdata[4])
          error(t, $sformatf("STATUS read %08h: power_good 1 with pwr_col_good 0", rdata));
        if (rdata[5] && !exchange_reset && t - busy_excuse_ns >= 40 * reg_ns)
          error(t, $sformatf("STATUS read %08h: offset_busy 1 with no copy to make", rdata));
        if (refused != UNSURE && rdata[6] != refused)
          error(t, $sformatf("STATUS read %08h: offset_refused %0b, expected %0d", rdata, rdata[6], refused));
      end
      default:
        if (rdata != 0) error(t, $sformatf("read of unmapped 0x%02h returned %08h", accept_addr, rdata));
    endcase
  endfunction

endclass
