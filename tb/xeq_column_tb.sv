// Exchange column testbench
module xeq_column_tb;
  import xeq_pkg::*;

  localparam real REG_PERIOD_NS = 5.0;
  localparam int MAX_OFFSET = OFFSET_DEPTH - 7;
  localparam int ADDR_IDENT = 0;
  localparam int ADDR_POWER_CONTROL = 1;
  localparam int ADDR_COLUMN_OFFSET = 2;
  localparam int ADDR_STATUS = 3;
  localparam int STATE_OFF = 0;
  localparam int STATE_RAMP_UP = 1;
  localparam int STATE_START = 2;
  localparam int STATE_ON = 3;
  localparam int STATE_STOP = 4;
  localparam int STATE_RAMP_DOWN = 5;
  localparam real WATCHDOG_NS = 20000.0;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real reg_phase_ns = 1.37;
  bit configured = 0;

  // exchange ports
  logic clk = 0;
  logic rst_n = 0;
  logic [LANES*WORD_BITS-1:0] spine_down_data = '0;
  logic [LANES-1:0] spine_down_valid = '0;
  logic [LANES*WORD_BITS-1:0] spine_up_data;
  logic [LANES-1:0] spine_up_valid;
  logic spine_sync_req;
  logic spine_sync_done = 0;
  logic [PROCESSORS*WORD_BITS-1:0] proc_tx_data = '0;
  logic [PROCESSORS-1:0] proc_tx_valid = '0;
  logic [PROCESSORS*SELECT_BITS-1:0] proc_rx_select = '0;
  logic [PROCESSORS-1:0] proc_sync_req = '0;
  logic [PROCESSORS*WORD_BITS-1:0] proc_rx_data;
  logic [PROCESSORS-1:0] proc_rx_valid;
  logic [PROCESSORS-1:0] proc_sync_done;

  // register ports
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic pwr_col_enable;
  logic pwr_col_good = 0;

  // test ports
  logic scan_enable = 0;
  logic scan_mode = 0;
  logic [HEAD_SCAN_CHAINS-1:0] scan_head_in = '0;
  logic [HEAD_SCAN_CHAINS-1:0] scan_head_out;
  logic [TILES*TILE_SCAN_CHAINS-1:0] scan_tile_in = '0;
  logic [TILES*TILE_SCAN_CHAINS-1:0] scan_tile_out;

  xeq_column dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .spine_down_data  (spine_down_data),
    .spine_down_valid (spine_down_valid),
    .spine_up_data    (spine_up_data),
    .spine_up_valid   (spine_up_valid),
    .spine_sync_req   (spine_sync_req),
    .spine_sync_done  (spine_sync_done),
    .proc_tx_data     (proc_tx_data),
    .proc_tx_valid    (proc_tx_valid),
    .proc_rx_select   (proc_rx_select),
    .proc_sync_req    (proc_sync_req),
    .proc_rx_data     (proc_rx_data),
    .proc_rx_valid    (proc_rx_valid),
    .proc_sync_done   (proc_sync_done),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .pwr_col_enable   (pwr_col_enable),
    .pwr_col_good     (pwr_col_good),
    .scan_enable      (scan_enable),
    .scan_mode        (scan_mode),
    .scan_head_in     (scan_head_in),
    .scan_head_out    (scan_head_out),
    .scan_tile_in     (scan_tile_in),
    .scan_tile_out    (scan_tile_out)
  );

  xeq_column_model model;

  // Random streams

  longint unsigned traffic_state = 64'h1;
  longint unsigned register_state = 64'h2;
  longint unsigned async_state = 64'h3;
  longint unsigned choice_state = 64'h4;
  longint unsigned regulator_state = 64'h5;

  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned shuffle(longint unsigned value);
    value ^= value >> 12;
    value ^= value << 25;
    value ^= value >> 27;
    return value;
  endfunction

  function automatic bit [31:0] traffic_random();
    longint unsigned product;
    traffic_state = shuffle(traffic_state);
    product = traffic_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic bit [31:0] register_random();
    longint unsigned product;
    register_state = shuffle(register_state);
    product = register_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic bit [31:0] async_random();
    longint unsigned product;
    async_state = shuffle(async_state);
    product = async_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic bit [31:0] choice_random();
    longint unsigned product;
    choice_state = shuffle(choice_state);
    product = choice_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic bit [31:0] regulator_random();
    longint unsigned product;
    regulator_state = shuffle(regulator_state);
    product = regulator_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic int choice_below(int limit);
    return int'(choice_random() % limit);
  endfunction

  function automatic int traffic_below(int limit);
    return int'(traffic_random() % limit);
  endfunction

  function automatic real async_between(real low_ns, real high_ns);
    return low_ns + (high_ns - low_ns) * real'(async_random() % 100000) / 100000.0;
  endfunction

  // Move a time off every clock edge, so that asynchronous pins never tie with a clock
  function automatic bit near_edge(longint time_ps);
    longint half_ps;
    longint clk_phase;
    longint reg_phase;
    half_ps = longint'(period_ns * 500.0);
    clk_phase = time_ps % half_ps;
    reg_phase = (time_ps - longint'(reg_phase_ns * 1000.0)) % longint'(REG_PERIOD_NS * 500.0);
    if (reg_phase < 0) reg_phase += longint'(REG_PERIOD_NS * 500.0);
    return clk_phase < 40 || clk_phase > half_ps - 40 ||
           reg_phase < 40 || reg_phase > longint'(REG_PERIOD_NS * 500.0) - 40;
  endfunction

  function automatic real async_time(real t);
    longint time_ps;
    time_ps = longint'(t * 1000.0);
    for (int i = 0; i < 40 && near_edge(time_ps); i++) time_ps += 37;
    return real'(time_ps) / 1000.0;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // Verdict

  task automatic fail(string text);
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

  // Options and clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (period_ns <= 0.0) period_ns = 1.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) reg_phase_ns = 1.37;
    traffic_state = mix(longint'(seed) * 3 + 1);
    register_state = mix(longint'(seed) * 3 + 2);
    async_state = mix(longint'(seed) * 3 + 3);
    choice_state = mix(longint'(seed) * 3 + 4);
    regulator_state = mix(longint'(seed) * 3 + 5);
    model = new(period_ns, REG_PERIOD_NS);
    $display("test %s, seed %0d, clk period %0.3f ns, reg_clk phase %0.3f ns, offset depth %0d", test_name, seed,
             period_ns, reg_phase_ns, OFFSET_DEPTH);
    configured = 1;
  end

  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #(reg_phase_ns);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    wait (configured);
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // Regulator

  bit rail_hold = 1;
  real rise_min_ns = 30.0;
  real rise_max_ns = 120.0;
  real fall_min_ns = 30.0;
  real fall_max_ns = 120.0;
  int regulator_generation = 0;
  real good_fall_ns = 0.0;
  bit judge_registers = 0;

  task automatic regulator_follow(int generation, bit level);
    real target;
    if (level == pwr_col_good) return;
    target = level ? rise_min_ns + (rise_max_ns - rise_min_ns) * real'(regulator_random() % 100000) / 100000.0
                   : fall_min_ns + (fall_max_ns - fall_min_ns) * real'(regulator_random() % 100000) / 100000.0;
    target = async_time($realtime + target);
    wait_until(target);
    if (generation == regulator_generation && !rail_hold) pwr_col_good = level;
  endtask

  always @(pwr_col_enable or rail_hold) begin
    regulator_generation++;
    if (rail_hold) begin
      if (pwr_col_good && configured) begin
        pwr_col_good = 0;
        if (pwr_col_enable === 1'b1) model.kill_fault($realtime);
      end
      pwr_col_good = 0;
    end else begin
      fork
        regulator_follow(regulator_generation, pwr_col_enable === 1'b1);
      join_none
    end
  end

  real good_rise_ns = -1.0;

  always @(negedge pwr_col_good) good_fall_ns = $realtime;
  always @(posedge pwr_col_good) good_rise_ns = $realtime;

  // Tiles lose power once the enable or the rail drops
  always @(negedge pwr_col_enable or negedge pwr_col_good)
    if (configured) model.tiles_off($realtime);

  real enable_rise_ns = -1.0;

  always @(posedge pwr_col_enable) begin
    enable_rise_ns = $realtime;
    if (judge_registers && !scan_mode && (pwr_col_good || $realtime - good_fall_ns < REG_PERIOD_NS))
      fail("pwr_col_enable rose before pwr_col_good was seen low");
  end

  // Rail drops only after the tiles have drained
  real enable_fall_ns = -1.0;

  always @(negedge pwr_col_enable) begin
    enable_fall_ns = $realtime;
    if (judge_registers && !scan_mode && $realtime < model.drain_floor_ns)
      fail($sformatf("pwr_col_enable fell %0.1f ns before the 16-cycle drain of the stop could end",
                     model.drain_floor_ns - $realtime));
  end

  // Exchange stimulus

  int tx_percent = 0;
  int down_percent = 0;
  int select_mode = 0;
  int sync_mode = 0;
  int sweep_base = 0;
  longint cycle = 0;
  longint barrier_start = 0;
  longint barrier_end = 0;
  int barrier_delay [PROCESSORS];
  int barriers = 0;

  task automatic drive_exchange();
    bit [31:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      proc_tx_valid[lane] = traffic_below(100) < tx_percent;
      proc_tx_data[32*lane +: 32] = traffic_random();
      spine_down_valid[lane] = traffic_below(100) < down_percent;
      spine_down_data[32*lane +: 32] = traffic_random();
    end

    // receive selects
    for (int i = 0; i < PROCESSORS; i++) begin
      if (select_mode == 1 && cycle % 2 == 0)
        proc_rx_select[SELECT_BITS*i +: SELECT_BITS] = 5'((i + int'(cycle / 2) + sweep_base) % LANES);
      else
        proc_rx_select[SELECT_BITS*i +: SELECT_BITS] = 5'(traffic_below(LANES));
    end

    // barrier requests and release
    if (sync_mode == 1) begin
      if (cycle >= barrier_end) begin
        int style;
        style = traffic_below(4);
        barrier_start = cycle;
        barrier_end = cycle + 24 + traffic_below(24);
        barriers++;
        for (int i = 0; i < PROCESSORS; i++) barrier_delay[i] = (style == 0) ? 0 : traffic_below(6);
        if (style >= 2)
          for (int i = PROCESSORS - TILE_PORTS; i < PROCESSORS; i++) barrier_delay[i] = 6 + traffic_below(18);
      end
      for (int i = 0; i < PROCESSORS; i++) proc_sync_req[i] = cycle > barrier_start + barrier_delay[i];
      if (traffic_below(8) == 0) spine_sync_done = ~spine_sync_done;
    end else begin
      word = traffic_random();
      for (int i = 0; i < PROCESSORS; i++) proc_sync_req[i] = traffic_below(32) != 0;
      if (word[3:0] < 5) spine_sync_done = ~spine_sync_done;
    end
  endtask

  initial begin
    wait (configured);
    for (int i = 0; i < PROCESSORS; i++) barrier_delay[i] = 0;
    forever begin
      @(posedge clk);
      cycle++;
      #(0.2 * period_ns);
      drive_exchange();
      model.record(cycle, $realtime, proc_tx_data, proc_tx_valid, spine_down_data, spine_down_valid,
                   proc_rx_select, proc_sync_req, spine_sync_done);
      #(0.7 * period_ns);
      model.check_exchange(cycle, $realtime, spine_up_data, spine_up_valid, spine_sync_req,
                           proc_rx_data, proc_rx_valid, proc_sync_done);
      if (model.errors != 0) fail("exchange outputs differ from the model");
    end
  end

  // Register monitor

  bit cold_window = 1;
  bit ack_before = 0;
  bit reg_done = 0;
  bit [31:0] reg_data = '0;

  initial begin
    wait (configured);
    forever begin
      @(posedge reg_clk);
      model.reg_edge($realtime, pwr_col_good === 1'b1, reg_rst_n === 1'b1, cold_window, reg_req === 1'b1,
                     reg_write === 1'b1, reg_addr, reg_wdata, ack_before);
      #(REG_PERIOD_NS - 0.5);
      ack_before = reg_ack === 1'b1;
      model.reg_sample($realtime, reg_ack === 1'b1, reg_rdata, pwr_col_enable === 1'b1, scan_mode === 1'b1,
                       judge_registers, reg_done, reg_data);
      if (model.errors != 0) fail("register port or sequencer differs from the model");
    end
  end

  // Register master

  real master_free_ns = -1.0;
  int reg_accesses = 0;
  int ack_count = 0;
  real ack_rise_ns = -1.0;

  always @(posedge reg_ack) begin
    ack_count++;
    ack_rise_ns = $realtime;
  end

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited;
    bit [31:0] garbage;
    if ($realtime != master_free_ns) begin
      @(posedge reg_clk);
      #(0.2 * REG_PERIOD_NS);
    end
    reg_req = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 40) fail($sformatf("no reg_ack for the request to 0x%02h", addr));
    end while (!reg_done);
    rdata = reg_data;
    reg_accesses++;

    // drop the request, with noise on the idle fields
    #(0.2 * REG_PERIOD_NS);
    garbage = register_random();
    reg_req = 0;
    reg_write = garbage[0];
    reg_addr = garbage[15:8];
    reg_wdata = register_random();
    master_free_ns = $realtime;
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] rdata);
    reg_access(0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(input bit [7:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    reg_access(1, addr, wdata, unused);
  endtask

  task automatic read_expect(input bit [7:0] addr, input bit [31:0] want);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != want) fail($sformatf("read of 0x%02h returned %08h, expected %08h", addr, data, want));
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Sequences

  task automatic cold_start();
    note("cold start with rst_n and reg_rst_n asserted");
    wait_until(4 * REG_PERIOD_NS + reg_phase_ns + 0.3);
    judge_registers = 1;
    model.cold_reset_acted($realtime);
    wait_until(async_time(100.0 + async_between(0.0, 5.0)));
    reg_rst_n = 1;
    wait_until(async_time($realtime + async_between(0.5, 4.0)));
    rst_n = 1;
    model.end_exchange_reset($realtime);
    rail_hold = scan_mode;
    wait_reg_cycles(5);
    cold_window = 0;
    wait_reg_cycles(3);
    read_expect(ADDR_IDENT, {16'h5845, 8'(OFFSET_DEPTH - 7), 8'(OFFSET_DEPTH)});
    wait_state(STATE_OFF, 400.0);
  endtask

  task automatic wait_state(int state, real timeout_ns);
    bit [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    do begin
      read_status(status);
      if ($realtime > limit) fail($sformatf("power_state %0d not reached, STATUS %08h", state, status));
    end while (status[2:0] != state);
  endtask

  // An offset copy in progress lengthens the reset hold of a start
  real copy_allowance_ns = 0.0;
  real hold_write_ns = -1.0;

  task automatic wait_live(real timeout_ns);
    bit [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    do begin
      read_status(status);
      if ($realtime > limit) fail($sformatf("column not live after %0.1f ns, STATUS %08h", timeout_ns, status));
    end while (!(status[3] && status[2:0] == STATE_ON && model.is_live()));
    if (model.first_word_ns >= 0.0)
      note($sformatf("column live, STATUS %08h, first spine_up word %0.1f ns after the start",
                     status, model.first_word_ns - model.start_ns));
    else note($sformatf("column live, STATUS %08h", status));

    // with every lane valid, the first word leaves when the clamps open
    if (tx_percent == 100 && !scan_mode && model.first_word_ns >= 0.0) begin
      if (model.first_word_ns < model.start_ns + (RESET_HOLD_CYCLES + CLAMP_DELAY_CYCLES) * period_ns)
        fail("clamps opened before the reset hold and the clamp delay had passed");
      if (hold_write_ns >= 0.0 &&
          model.first_word_ns < hold_write_ns + (RESET_HOLD_CYCLES + CLAMP_DELAY_CYCLES) * period_ns)
        fail($sformatf("clamps opened %0.1f ns after an offset write in the reset hold, which restarts the hold",
                       model.first_word_ns - hold_write_ns));
      if (model.first_word_ns > model.start_ns + REG_PERIOD_NS + 90 * period_ns + copy_allowance_ns)
        fail($sformatf("clamps opened more than %0.1f ns after the start",
                       REG_PERIOD_NS + 90 * period_ns + copy_allowance_ns));
    end
  endtask

  task automatic power_up();
    note("power up");
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait_live(2000.0);
  endtask

  task automatic power_down();
    note("power down");
    reg_write_word(ADDR_POWER_CONTROL, 32'h0);
    wait_state(STATE_OFF, 2000.0);
  endtask

  task automatic traffic(int tx, int down, int select, int sync);
    tx_percent = tx;
    down_percent = down;
    select_mode = select;
    sync_mode = sync;
  endtask

  // Pulse rst_n at asynchronous times
  task automatic pulse_exchange_reset_at(real fall_ns, real rise_ns);
    wait_until(fall_ns);
    rst_n = 0;
    model.kill_exchange_reset($realtime);
    note($sformatf("rst_n asserted for %0.1f ns", rise_ns - fall_ns));
    wait_until(rise_ns);
    rst_n = 1;
    model.end_exchange_reset($realtime);
  endtask

  task automatic pulse_exchange_reset(real hold_ns);
    real fall_ns;
    fall_ns = async_time($realtime + async_between(0.0, 3.0));
    pulse_exchange_reset_at(fall_ns, async_time(fall_ns + hold_ns));
  endtask

  task automatic report_restart(real rise_ns);
    note($sformatf("first spine_up word %0.1f cycles after rst_n rose",
                   (model.first_word_ns - rise_ns) / period_ns));
  endtask

  task automatic wait_offset_copied();
    bit [31:0] status;
    int reads;
    reads = 0;
    wait_reg_cycles(6);
    do begin
      read_status(status);
      reads++;
      if (reads > 30) fail($sformatf("offset_busy stays 1, STATUS %08h", status));
    end while (status[5]);
  endtask

  task automatic check_pairs(int offset);
    int missing;
    missing = 0;
    for (int i = 0; i < PROCESSORS; i++)
      for (int lane = 0; lane < LANES; lane++)
        if (!model.pairs_seen[i][lane]) missing++;
    if (missing != 0) fail($sformatf("offset %0d: %0d processor-lane pairs never delivered", offset, missing));
    note($sformatf("offset %0d: all %0d processor-lane pairs delivered at cycle c + %0d",
                   offset, PROCESSORS * LANES, 11 + offset));
    for (int i = 0; i < PROCESSORS; i++) model.pairs_seen[i] = '0;
  endtask

  function automatic int offset_other_than(int first, int second);
    int value;
    do value = choice_below(MAX_OFFSET + 1); while (value == first || value == second);
    return value;
  endfunction

  // Every path must arrive at the new offset once the column is live again
  task automatic check_arrivals(int offset);
    longint up_before;
    longint down_before;
    longint request_before;
    longint release_before;
    up_before = model.up_words_checked;
    down_before = model.down_words_checked;
    request_before = model.sync_checked;
    release_before = model.release_checked;
    wait_cycles(40 + 2 * offset);
    if (model.active_offset != offset) fail($sformatf("model offset %0d, expected %0d", model.active_offset, offset));
    if (model.up_words_checked == up_before || model.down_words_checked == down_before ||
        model.sync_checked == request_before || model.release_checked == release_before)
      fail($sformatf("offset %0d: a path went unchecked after the restart", offset));
    note($sformatf("offset %0d: %0d up words, %0d receive words, %0d barrier requests, %0d releases on time",
                   offset, model.up_words_checked - up_before, model.down_words_checked - down_before,
                   model.sync_checked - request_before, model.release_checked - release_before));
  endtask

  task automatic finish_pass();
    note($sformatf("checked %0d up words, %0d receive words, %0d barrier requests, %0d register accesses",
                   model.up_words_checked, model.down_words_checked, model.sync_checked, reg_accesses));
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    real start_ns;
    real end_ns;
    int window;
    cold_start();
    power_up();
    traffic(100, 100, 0, 0);
    wait_cycles(100);
    window = 3000;
    start_ns = $realtime;
    model.up_bits = 0;
    model.down_bits = 0;
    model.measuring = 1;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    wait_cycles(window);
    model.measuring = 0;
    end_ns = $realtime;
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE up_gbps %0.1f", real'(model.up_bits) / (end_ns - start_ns));
    $display("FIGURE down_gbps %0.1f", real'(model.down_bits) / (end_ns - start_ns));
    if (model.up_bits != longint'(window) * LANES * 32 || model.down_bits != longint'(window) * PROCESSORS * 32)
      fail("a word was lost in the sustained window");
    traffic(0, 0, 0, 0);
    power_down();
  endtask

  task automatic run_offsets();
    real rise_ns;
    cold_start();
    traffic(100, 100, 1, 0);
    for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
      note($sformatf("column_offset %0d", offset));
      reg_write_word(ADDR_COLUMN_OFFSET, offset);
      read_expect(ADDR_COLUMN_OFFSET, offset);
      wait_offset_copied();
      if (offset == 0) power_up();
      else if (offset % 2 == 1) begin
        pulse_exchange_reset(async_between(20.0, 40.0));
        rise_ns = $realtime;
        wait_live(600.0);
        report_restart(rise_ns);
      end else begin
        power_down();
        power_up();
      end
      sweep_base = choice_below(LANES);
      for (int i = 0; i < PROCESSORS; i++) model.pairs_seen[i] = '0;
      wait_cycles(2 * LANES + 40 + choice_below(40));
      check_pairs(offset);
    end
  endtask

  task automatic run_barrier();
    cold_start();
    traffic(80, 80, 0, 1);
    power_up();
    wait_cycles(2000);
    note($sformatf("%0d barriers driven", barriers));
    traffic(80, 80, 0, 0);
    wait_cycles(300);
  endtask

  task automatic run_invalid();
    cold_start();
    traffic(50, 50, 0, 0);
    power_up();
    wait_cycles(1000);
    traffic(0, 0, 0, 0);
    wait_cycles(200);
    traffic(5, 95, 0, 0);
    wait_cycles(400);
    traffic(95, 5, 0, 0);
    wait_cycles(400);
  endtask

  task automatic run_offset_write();
    bit [31:0] status;
    bit [31:0] refused_values [6];
    int first;
    int second;
    int third;
    refused_values[0] = MAX_OFFSET + 1;
    refused_values[1] = 15;
    refused_values[2] = 16;
    refused_values[3] = 32'hFFFF_FFFF;
    refused_values[4] = 32'h8000_0001;
    refused_values[5] = 32'h0000_0100;
    first = 1 + choice_below(MAX_OFFSET);
    second = (first + 1 + choice_below(MAX_OFFSET)) % (MAX_OFFSET + 1);
    third = (second + 1 + choice_below(MAX_OFFSET)) % (MAX_OFFSET + 1);
    cold_start();
    traffic(90, 90, 0, 0);
    reg_write_word(ADDR_COLUMN_OFFSET, first);
    power_up();
    wait_cycles(200);

    // write during traffic, no move
    note($sformatf("write column_offset %0d during traffic at offset %0d", second, first));
    reg_write_word(ADDR_COLUMN_OFFSET, second);
    read_expect(ADDR_COLUMN_OFFSET, second);
    wait_cycles(300);

    // refused values
    foreach (refused_values[i]) begin
      reg_write_word(ADDR_COLUMN_OFFSET, refused_values[i]);
      read_expect(ADDR_COLUMN_OFFSET, second);
      read_status(status);
      if (!status[6]) fail($sformatf("write of %08h not refused, STATUS %08h", refused_values[i], status));
    end
    note("out-of-range writes refused");
    reg_write_word(ADDR_COLUMN_OFFSET, second);
    read_status(status);
    if (status[6]) fail($sformatf("offset_refused not cleared by an accepted write, STATUS %08h", status));
    wait_offset_copied();
    wait_cycles(100);

    // exchange reset moves the arrivals
    pulse_exchange_reset(async_between(20.0, 50.0));
    wait_live(600.0);
    note($sformatf("arrivals moved to offset %0d", second));
    wait_cycles(300);

    // second write while the first is being copied, then a tile reset
    for (int gap = 0; gap < 5; gap++) begin
      int early;
      int late;
      early = choice_below(MAX_OFFSET + 1);
      late = (early + 1 + choice_below(MAX_OFFSET)) % (MAX_OFFSET + 1);
      note($sformatf("column_offset %0d, then %0d after %0d reg_clk cycles", early, late, 2 + gap));
      reg_write_word(ADDR_COLUMN_OFFSET, early);
      wait_reg_cycles(gap);
      reg_write_word(ADDR_COLUMN_OFFSET, late);
      wait_offset_copied();
      pulse_exchange_reset(async_between(20.0, 30.0));
      wait_live(600.0);
      wait_cycles(60);
    end

    // power cycle moves them again, after writes back to back and a refused write
    reg_write_word(ADDR_COLUMN_OFFSET, second);
    reg_write_word(ADDR_COLUMN_OFFSET, first);
    reg_write_word(ADDR_COLUMN_OFFSET, third);
    reg_write_word(ADDR_COLUMN_OFFSET, MAX_OFFSET + 1);
    wait_cycles(200);
    wait_offset_copied();
    power_down();
    power_up();
    note($sformatf("arrivals moved to offset %0d", third));
    read_status(status);
    if (!status[6]) fail($sformatf("offset_refused lost over a power cycle, STATUS %08h", status));
    wait_cycles(300);
  endtask

  // Two offset writes, the second while the first is copied, and rst_n rising spacing_ns after the
  // second acknowledge. The accept edge of the second write is known from the first one, so the
  // pulse can start before it.
  task automatic offset_race_reset(int early, int late, int gap, real spacing_ns, real hold_ns);
    int acks;
    int apart;
    real planned_ack_ns;
    real fall_ns;
    real rise_ns;
    acks = ack_count;
    apart = (gap == 0) ? 2 : gap + 3;
    fork
      begin
        reg_write_word(ADDR_COLUMN_OFFSET, early);
        wait_reg_cycles(gap);
        reg_write_word(ADDR_COLUMN_OFFSET, late);
      end
      begin
        wait (ack_count == acks + 1);
        planned_ack_ns = ack_rise_ns + apart * REG_PERIOD_NS;
        rise_ns = async_time(planned_ack_ns + spacing_ns);
        fall_ns = async_time(rise_ns - hold_ns);
        pulse_exchange_reset_at(fall_ns, rise_ns);
      end
    join
    if (ack_count != acks + 2 || ack_rise_ns < planned_ack_ns - 0.01 || ack_rise_ns > planned_ack_ns + 0.01)
      fail($sformatf("second write acknowledged at %0.3f ns, planned for %0.3f ns", ack_rise_ns, planned_ack_ns));
    note($sformatf("column_offset %0d then %0d, acknowledged %0d reg_clk cycles apart; rst_n low from %0.1f to %0.1f ns after the second reg_ack",
                   early, late, apart, fall_ns - planned_ack_ns, rise_ns - planned_ack_ns));
    wait_live(600.0);
    check_arrivals(late);
  endtask

  // Two offset writes, then the write of 1 to power_request and a rail that rises in rise_ns
  task automatic offset_race_power_up(int early, int late, int gap, int spacing, real rise_ns);
    real second_ack_ns;
    rise_min_ns = rise_ns;
    rise_max_ns = rise_ns;
    reg_write_word(ADDR_COLUMN_OFFSET, early);
    wait_reg_cycles(gap);
    reg_write_word(ADDR_COLUMN_OFFSET, late);
    second_ack_ns = ack_rise_ns;
    wait_reg_cycles(spacing);
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    note($sformatf("column_offset %0d then %0d, power_request acknowledged %0d reg_clk cycles later, rail rise %0.1f ns",
                   early, late, int'((ack_rise_ns - second_ack_ns) / REG_PERIOD_NS + 0.5), rise_ns));
    wait_live(2000.0);
    check_arrivals(late);
    power_down();
  endtask

  // A write accepted in the reset hold restarts its 16 cycles, and the hold ends 16 cycles after the
  // copy, which is over when offset_busy reads 0. A write needs its register edge and a synchronizer to
  // reach the exchange domain, so only one accepted two reg_clk cycles before the hold can end is sure
  // to lengthen it; the upper bound allows the same two cycles for the read.
  task automatic offset_write_in_hold(int value, real lead_ns);
    bit [31:0] status;
    real fall_ns;
    real rise_ns;
    real quiet_ns;
    int acks;
    fall_ns = async_time($realtime + 3.0 * REG_PERIOD_NS);
    rise_ns = async_time(fall_ns + async_between(3.0, 8.0) * period_ns);
    acks = ack_count;
    fork
      pulse_exchange_reset_at(fall_ns, rise_ns);
      begin
        wait_until(rise_ns - lead_ns);
        reg_write_word(ADDR_COLUMN_OFFSET, value);
      end
    join
    if (ack_count != acks + 1) fail("offset write in the hold not acknowledged once");
    hold_write_ns = (ack_rise_ns < rise_ns + RESET_HOLD_CYCLES * period_ns - 2 * REG_PERIOD_NS) ? ack_rise_ns : -1.0;
    note($sformatf("column_offset %0d accepted %0.1f ns after rst_n rose", value, ack_rise_ns - rise_ns));
    do read_status(status); while (status[5]);
    quiet_ns = ack_rise_ns;
    wait_live(600.0);
    hold_write_ns = -1.0;
    if (model.first_word_ns > quiet_ns + (RESET_HOLD_CYCLES + CLAMP_DELAY_CYCLES) * period_ns + 2 * REG_PERIOD_NS)
      fail($sformatf("clamps opened %0.1f ns after offset_busy read 0; the hold ends 16 cycles after the copy",
                     model.first_word_ns - quiet_ns));
    note($sformatf("first spine_up word %0.1f ns after offset_busy read 0", model.first_word_ns - quiet_ns));
    check_arrivals(value);
  endtask

  task automatic run_offset_race();
    int active;
    active = choice_below(MAX_OFFSET + 1);
    cold_start();
    traffic(100, 100, 0, 0);
    reg_write_word(ADDR_COLUMN_OFFSET, active);
    power_up();
    wait_cycles(100);
    copy_allowance_ns = 30 * REG_PERIOD_NS;

    // rst_n rising from within the second ack cycle to eight reg_clk cycles after it
    for (int step = 0; step < 24; step++) begin
      int early;
      int late;
      real spacing_ns;
      real hold_ns;
      early = offset_other_than(active, active);
      late = offset_other_than(active, early);
      spacing_ns = 0.3 + 1.7 * step + async_between(0.0, 0.6);
      if (step % 2 == 0 || spacing_ns < 4.0 * period_ns) hold_ns = async_between(3.0, 8.0) * period_ns;
      else hold_ns = spacing_ns - async_between(0.2, 1.0);
      offset_race_reset(early, late, step % 3, spacing_ns, hold_ns);
      active = late;
    end

    // a new offset written around the rise of a short rst_n pulse
    for (int step = 0; step < 6; step++) begin
      int value;
      value = offset_other_than(active, active);
      offset_write_in_hold(value, 9.5 - 1.6 * step + async_between(0.0, 0.5));
      active = value;
    end

    // power-up right behind the second write
    power_down();
    for (int step = 0; step < 10; step++) begin
      int early;
      int late;
      early = offset_other_than(active, active);
      late = offset_other_than(active, early);
      offset_race_power_up(early, late, step % 2, step % 3, 1.0 + 2.3 * step + async_between(0.0, 1.0));
      active = late;
    end
  endtask

  // Rail that falls again high_ns after it rose, so that the stop comes from START before the start
  // has been seen back in the register domain. STATUS is read back to back throughout. A reset_end_ns
  // of 0 or more holds rst_n from before the request until that long after the rise.
  task automatic rail_glitch(real high_ns, real reset_end_ns, output bit stopped);
    bit [31:0] status;
    real fall_ns;
    real limit;
    real good_rise_ns;
    fall_ns = -1.0;
    stopped = 0;
    limit = $realtime + 2000.0;
    rail_hold = 0;
    if (reset_end_ns >= 0.0) begin
      rst_n = 0;
      model.kill_exchange_reset($realtime);
    end
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    fork
      begin
        wait (pwr_col_good === 1'b1);
        good_rise_ns = $realtime;
        fall_ns = async_time($realtime + high_ns);
        wait_until(fall_ns);
        rail_hold = 1;
        if (reset_end_ns >= 0.0) begin
          wait_until(async_time(good_rise_ns + reset_end_ns));
          rst_n = 1;
          model.end_exchange_reset($realtime);
        end
      end
      do begin
        read_status(status);
        if (status[2:0] == STATE_STOP) stopped = 1;
        if ($realtime > limit) fail($sformatf("sequencer stuck after a rail glitch, STATUS %08h", status));
      end while (fall_ns < 0.0 || $realtime < fall_ns + 8 * REG_PERIOD_NS ||
                 (status[2:0] != STATE_OFF && status[2:0] != STATE_RAMP_UP));
    join

    // A glitch that the synchronizer missed leaves the sequencer waiting in RAMP_UP, and a dropped
    // request does not end that wait: the rail must come up first.
    if (status[2:0] == STATE_RAMP_UP) begin
      if (stopped) fail($sformatf("STOP seen, then RAMP_UP, STATUS %08h", status));
      note($sformatf("rail up for %0.1f ns, not seen by the sequencer", high_ns));
      reg_write_word(ADDR_POWER_CONTROL, 32'h0);
      read_status(status);
      if (status[2:0] != STATE_RAMP_UP || pwr_col_enable !== 1'b1)
        fail($sformatf("RAMP_UP did not wait for power_good after a dropped request, STATUS %08h", status));
      rail_hold = 0;
      wait_state(STATE_OFF, 1000.0);
      check_ramp_finished();
    end else begin
      if (!stopped) fail($sformatf("OFF after a rail glitch with no STOP seen, STATUS %08h", status));
      if (!status[7]) fail($sformatf("power_fault not set by a glitch in START, STATUS %08h", status));
      read_expect(ADDR_POWER_CONTROL, 0);
      note($sformatf("rail up for %0.1f ns: stopped from START, pwr_col_enable fell %0.1f ns after pwr_col_good",
                     high_ns, enable_fall_ns - fall_ns));
    end
    wait_reg_cycles(4);
  endtask

  // Write 0 to power_request lead_ns after the rail rises, with the rise timed to the enable
  task automatic request_drop_near_rise(real lead_ns);
    bit [31:0] status;
    real rise_ns;
    rise_min_ns = 20.0 + async_between(0.0, 5.0);
    rise_max_ns = rise_min_ns;
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    if (pwr_col_enable !== 1'b1) @(posedge pwr_col_enable);
    rise_ns = async_time(enable_rise_ns + rise_min_ns);
    wait_until(rise_ns + lead_ns);
    reg_write_word(ADDR_POWER_CONTROL, 32'h0);
    read_status(status);
    note($sformatf("power_request dropped %0.1f ns after the rail rise, acknowledged %0.1f ns after it, STATUS %08h",
                   lead_ns, ack_rise_ns - rise_ns, status));
    wait_state(STATE_OFF, 2000.0);
    check_ramp_finished();
  endtask

  // A power-up that was asked off in RAMP_UP drops the enable only after the rail has risen, and
  // reaches OFF only after it has fallen again
  task automatic check_ramp_finished();
    bit [31:0] status;
    if (good_rise_ns < enable_rise_ns || enable_fall_ns < good_rise_ns)
      fail("pwr_col_enable fell before pwr_col_good rose");
    read_status(status);
    if (status[4] || pwr_col_good !== 1'b0)
      fail($sformatf("OFF with the rail still up, STATUS %08h", status));
  endtask

  task automatic run_power_cycle();
    bit [31:0] status;
    rise_min_ns = 20.0;
    rise_max_ns = 300.0;
    fall_min_ns = 20.0;
    fall_max_ns = 300.0;
    cold_start();
    traffic(100, 100, 0, 0);
    power_up();
    for (int round = 0; round < 3; round++) begin
      wait_cycles(150 + choice_below(100));
      note("power down and up back to back");
      reg_write_word(ADDR_POWER_CONTROL, 32'h0);
      reg_write_word(ADDR_POWER_CONTROL, 32'h1);
      wait_live(3000.0);
    end
    wait_cycles(200);
    power_down();
    wait_cycles(100);

    // request dropped while the rail ramps; the ramp still finishes
    note("power request dropped in RAMP_UP");
    rise_min_ns = 250.0;
    rise_max_ns = 300.0;
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait_state(STATE_RAMP_UP, 200.0);
    reg_write_word(ADDR_POWER_CONTROL, 32'h0);
    read_status(status);
    if (status[2:0] != STATE_RAMP_UP || pwr_col_enable !== 1'b1)
      fail($sformatf("RAMP_UP did not wait for power_good after a dropped request, STATUS %08h", status));
    wait_state(STATE_OFF, 1000.0);
    check_ramp_finished();
    rise_min_ns = 20.0;
    rise_max_ns = 300.0;
    power_up();
    wait_cycles(300);
    power_down();

    // request dropped around the edge at which the sequencer sees the rail
    note("power request dropped as the rail rises");
    for (int step = 0; step < 8; step++)
      request_drop_near_rise(REG_PERIOD_NS * (0.6 * step - 2.0) + async_between(0.0, 1.0));
    rise_min_ns = 20.0;
    rise_max_ns = 120.0;
    power_up();
    wait_cycles(100);
  endtask

  task automatic run_exchange_reset();
    bit [31:0] status;
    bit [31:0] data;
    real rise_ns;
    real hold_ns;
    cold_start();
    traffic(100, 100, 0, 0);
    reg_write_word(ADDR_COLUMN_OFFSET, MAX_OFFSET);
    power_up();
    for (int round = 0; round < 2; round++) begin
      real fall_ns;
      real planned_rise_ns;
      wait_cycles(200 + choice_below(50));
      hold_ns = (round == 0) ? async_between(45.0, 60.0) : async_between(35.0, 45.0);
      fall_ns = async_time($realtime + async_between(0.0, 3.0));
      planned_rise_ns = async_time(fall_ns + hold_ns);

      // registers stay reachable while rst_n is asserted
      fork
        pulse_exchange_reset_at(fall_ns, planned_rise_ns);
        while ($realtime < planned_rise_ns - 2.5 * REG_PERIOD_NS) begin
          read_status(status);
          if (status[2:0] != STATE_ON) fail($sformatf("power_state left ON during rst_n, STATUS %08h", status));
        end
      join
      rise_ns = $realtime;
      if (!model.live_seen_low) fail("column_live never read 0 during rst_n");

      // access in the first cycle after the reset
      reg_read(ADDR_COLUMN_OFFSET, data);
      if (data != MAX_OFFSET) fail($sformatf("COLUMN_OFFSET %08h after rst_n", data));
      read_status(status);
      if (status[2:0] != STATE_ON || status[6] || status[7])
        fail($sformatf("STATUS %08h after rst_n", status));
      wait_live(400.0);
      report_restart(rise_ns);
    end
    wait_cycles(200);

    // rst_n falls just after the edge that takes a write of 0 to power_request
    note("rst_n and a power-down at once");
    begin
      real fall_ns;
      @(posedge reg_clk);
      fall_ns = async_time($realtime + 2 * REG_PERIOD_NS + async_between(0.1, 1.0));
      fork
        pulse_exchange_reset_at(fall_ns, async_time(fall_ns + async_between(30.0, 40.0)));
        reg_write_word(ADDR_POWER_CONTROL, 32'h0);
      join
    end
    wait_state(STATE_OFF, 2000.0);
    wait_cycles(300);
    read_status(status);
    if (status[2:0] != STATE_OFF || status[3]) fail($sformatf("column did not stay off, STATUS %08h", status));

    // short rst_n pulses from the stop edge on, while the sequencer waits in STOP
    note("short rst_n pulses as the column stops");
    for (int step = 0; step < 8; step++) begin
      int acks;
      real stop_ns;
      real fall_ns;
      real rise_ns;
      power_up();
      wait_cycles(40);
      acks = ack_count;
      fork
        reg_write_word(ADDR_POWER_CONTROL, 32'h0);
        begin
          wait (ack_count == acks + 1);
          stop_ns = ack_rise_ns;
          fall_ns = async_time(stop_ns + 0.3 + 2.7 * step + async_between(0.0, 0.5));
          rise_ns = async_time(fall_ns + async_between(3.0, 8.0) * period_ns + 2.0 * (step % 4) * REG_PERIOD_NS);
          pulse_exchange_reset_at(fall_ns, rise_ns);
        end
      join
      wait_state(STATE_OFF, 2000.0);
      note($sformatf("rst_n low from %0.1f to %0.1f ns after the stop edge, pwr_col_enable fell %0.1f ns after it",
                     fall_ns - stop_ns, rise_ns - stop_ns, enable_fall_ns - stop_ns));
    end
  endtask

  task automatic run_register_reset();
    bit [31:0] status;
    bit [31:0] data;
    int offset;
    offset = 1 + choice_below(MAX_OFFSET);
    cold_start();
    traffic(100, 100, 0, 0);
    reg_write_word(ADDR_COLUMN_OFFSET, offset);
    power_up();
    wait_cycles(150);
    reg_write_word(ADDR_COLUMN_OFFSET, 15);
    read_status(status);
    if (!status[6]) fail($sformatf("offset_refused not set, STATUS %08h", status));

    // request held through the reset
    note("reg_rst_n with a request held through it");
    wait_until(async_time($realtime + async_between(0.0, 5.0)));
    reg_rst_n = 0;
    wait_reg_cycles(4);
    fork
      reg_read(ADDR_COLUMN_OFFSET, data);
      begin
        wait_until(async_time($realtime + async_between(20.0, 30.0)));
        reg_rst_n = 1;
      end
    join
    if (data != offset) fail($sformatf("held request read COLUMN_OFFSET %08h, expected %0d", data, offset));
    read_status(status);
    if (status[2:0] != STATE_ON || !status[3] || status[6] || status[7])
      fail($sformatf("STATUS %08h after reg_rst_n", status));
    read_expect(ADDR_POWER_CONTROL, 32'h1);
    wait_cycles(100);

    // request presented in the first cycle after the reset
    note("reg_rst_n with a request in the first cycle after it");
    reg_write_word(ADDR_COLUMN_OFFSET, MAX_OFFSET + 1);
    wait_until(async_time($realtime + async_between(0.0, 5.0)));
    reg_rst_n = 0;
    wait_until(async_time($realtime + async_between(20.0, 30.0)));
    reg_rst_n = 1;
    read_status(status);
    if (status[2:0] != STATE_ON || !status[3] || status[6])
      fail($sformatf("STATUS %08h after reg_rst_n", status));
    read_expect(ADDR_COLUMN_OFFSET, offset);
    read_expect(ADDR_POWER_CONTROL, 32'h1);
    wait_cycles(300);
  endtask

  task automatic run_register_port();
    bit [31:0] data;
    bit [31:0] ident;
    int offset;
    ident = {16'h5845, 8'(OFFSET_DEPTH - 7), 8'(OFFSET_DEPTH)};
    cold_start();

    // read every address back to back
    note("back-to-back reads");
    read_expect(ADDR_IDENT, ident);
    read_expect(ADDR_POWER_CONTROL, 0);
    read_expect(ADDR_COLUMN_OFFSET, 0);
    reg_read(ADDR_STATUS, data);
    for (int addr = 4; addr < 256; addr += 1 + choice_below(40)) read_expect(addr, 0);
    read_expect(8'hFF, 0);

    // read after write and write after write
    note("read after write");
    for (int i = 0; i < 8; i++) begin
      offset = choice_below(MAX_OFFSET + 1);
      reg_write_word(ADDR_COLUMN_OFFSET, offset);
      read_expect(ADDR_COLUMN_OFFSET, offset);
    end
    reg_write_word(ADDR_COLUMN_OFFSET, 1);
    reg_write_word(ADDR_COLUMN_OFFSET, MAX_OFFSET);
    read_expect(ADDR_COLUMN_OFFSET, MAX_OFFSET);

    // read-only and unmapped writes
    note("writes to read-only and unmapped addresses");
    reg_write_word(ADDR_IDENT, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(8'h04, 32'hFFFF_FFFF);
    reg_write_word(8'hFE, 32'h0000_0001);
    read_expect(ADDR_IDENT, ident);
    read_expect(ADDR_COLUMN_OFFSET, MAX_OFFSET);
    read_expect(ADDR_POWER_CONTROL, 0);

    // undefined bits
    note("undefined bits");
    reg_write_word(ADDR_POWER_CONTROL, 32'hFFFF_FFFE);
    read_expect(ADDR_POWER_CONTROL, 0);
    wait_reg_cycles(10);
    wait_state(STATE_OFF, 50.0);
    reg_write_word(ADDR_COLUMN_OFFSET, 0);
    traffic(60, 60, 0, 0);
    reg_write_word(ADDR_POWER_CONTROL, 32'hFFFF_FFFF);
    read_expect(ADDR_POWER_CONTROL, 1);
    wait_live(2000.0);

    // random accesses with random gaps
    note("random accesses while on");
    for (int i = 0; i < 60; i++) begin
      bit [31:0] value;
      int choice;
      choice = choice_below(8);
      value = choice_random();
      if (choice_below(3) == 0) wait_reg_cycles(1 + choice_below(3));
      case (choice)
        0: reg_write_word(ADDR_COLUMN_OFFSET, value % (MAX_OFFSET + 3));
        1: reg_write_word(ADDR_COLUMN_OFFSET, value);
        2: reg_write_word(ADDR_POWER_CONTROL, value | 32'h1);
        3: reg_write_word(8'(4 + value % 252), value);
        4: reg_read(8'(value % 256), data);
        default: reg_read(8'(value % 4), data);
      endcase
    end
    wait_cycles(100);
  endtask

  task automatic run_rail_fault();
    bit [31:0] status;
    real fault_ns;
    cold_start();
    traffic(100, 100, 0, 0);
    power_up();
    wait_cycles(200);

    // fall of the rail while ON
    note("rail fault in ON");
    wait_until(async_time($realtime + async_between(0.0, 5.0)));
    rail_hold = 1;
    wait_state(STATE_OFF, 1000.0);
    read_status(status);
    if (!status[7] || status[4]) fail($sformatf("STATUS %08h after a rail fault", status));
    read_expect(ADDR_POWER_CONTROL, 0);
    wait_cycles(50);

    // register reset clears the fault
    note("reg_rst_n clears power_fault");
    wait_until(async_time($realtime + async_between(0.0, 5.0)));
    reg_rst_n = 0;
    wait_until(async_time($realtime + async_between(20.0, 30.0)));
    reg_rst_n = 1;
    read_status(status);
    if (status[7] || status[2:0] != STATE_OFF) fail($sformatf("STATUS %08h after reg_rst_n", status));
    rail_hold = 0;
    power_up();
    wait_cycles(200);

    // fall of the rail while START, cleared by a new request
    power_down();
    note("rail fault in START");
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait (pwr_col_good === 1'b1);
    fault_ns = async_time($realtime + 30.0);
    wait_until(fault_ns);
    rail_hold = 1;
    wait_state(STATE_OFF, 1000.0);
    read_status(status);
    if (!status[7]) fail($sformatf("power_fault not set by a fall in START, STATUS %08h", status));
    read_expect(ADDR_POWER_CONTROL, 0);
    rail_hold = 0;
    wait_reg_cycles(4);
    note("write of 1 to power_request clears power_fault");
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    read_status(status);
    if (status[7]) fail($sformatf("power_fault not cleared by power_request, STATUS %08h", status));
    wait_live(2000.0);
    wait_cycles(200);

    // rail drops one or two reg_clk cycles after START is entered, before the start reaches the tiles
    power_down();
    note("rail fault as START is entered");
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait (pwr_col_good === 1'b1);
    fault_ns = async_time($realtime + 2.4 * REG_PERIOD_NS + async_between(0.0, 1.0));
    wait_until(fault_ns);
    rail_hold = 1;
    wait_state(STATE_OFF, 1000.0);
    read_status(status);
    if (!status[7]) fail($sformatf("power_fault not set by a fall as START is entered, STATUS %08h", status));
    rail_hold = 0;
    wait_reg_cycles(4);
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait_live(2000.0);
    wait_cycles(200);
    power_down();

    // rail falls again within three reg_clk cycles of its rise, in stops that follow earlier ones
    note("rail glitches as START is entered");
    rise_min_ns = 10.0;
    rise_max_ns = 40.0;
    begin
      int stops;
      stops = 0;
      for (int step = 0; step < 9; step++) begin
        bit stopped;
        rail_glitch(REG_PERIOD_NS * (0.8 + 0.25 * step) + async_between(0.0, 0.5), -1.0, stopped);
        stops += stopped;
      end
      if (stops < 4) fail($sformatf("only %0d of 9 rail glitches stopped the column from START", stops));
      note($sformatf("%0d of 9 rail glitches stopped the column from START", stops));
    end

    // the same with rst_n held from before the request to around the stop, so the exchange
    // domain cannot answer the start and drains only after the reset ends
    note("rail glitches with rst_n asserted");
    for (int step = 0; step < 6; step++) begin
      bit stopped;
      rail_glitch(REG_PERIOD_NS * (1.0 + 0.3 * step) + async_between(0.0, 0.5), 4.0 + 4.3 * step, stopped);
      if (!stopped) fail("rail glitch under rst_n did not stop the column from START");
    end
    rail_hold = 0;
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait_live(2000.0);
    wait_cycles(100);

    // early stops by a write and by the rail
    power_down();
    fall_min_ns = 20.0;
    fall_max_ns = 60.0;
    early_stop_sweep();
    rail_hold = 0;
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait_live(2000.0);
    wait_cycles(100);
  endtask

  // Early stops in START

  real up_word_ns = -1.0;

  always @(posedge clk) if (spine_up_valid !== '0) up_word_ns = $realtime;

  // Stop the column lead_ns after pwr_col_good rises, by a write of 0 to power_request or by a fall
  // of the rail, and read STATUS back to back until the sequencer is off again. A reset_end_ns of 0
  // or more holds rst_n from before the request until that long after the rise.
  task automatic early_stop(bit by_rail, real lead_ns, real reset_end_ns, output bit stopped);
    bit [31:0] status;
    int rank;
    int last_rank;
    bit ramp_down_seen;
    bit stuck;
    real request_ns;
    real good_ns;
    real stop_ns;
    real act_ns;
    real release_ns;
    real floor_ns;
    string means;

    stopped = 0;
    ramp_down_seen = 0;
    stuck = 0;
    last_rank = 0;
    stop_ns = -1.0;
    release_ns = -1.0;
    rise_min_ns = 20.0 + async_between(0.0, 5.0);
    rise_max_ns = rise_min_ns;
    rail_hold = 0;
    if (reset_end_ns >= 0.0) begin
      rst_n = 0;
      model.kill_exchange_reset($realtime);
    end
    request_ns = $realtime;
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    wait (pwr_col_good === 1'b1);
    good_ns = $realtime;

    fork
      // stop
      if (by_rail) begin
        stop_ns = async_time(good_ns + lead_ns);
        wait_until(stop_ns);
        rail_hold = 1;
      end else begin
        wait_until(good_ns + lead_ns - 1.2 * REG_PERIOD_NS);
        reg_write_word(ADDR_POWER_CONTROL, 32'h0);
        stop_ns = ack_rise_ns;
      end

      // end of rst_n
      if (reset_end_ns >= 0.0) begin
        release_ns = async_time(good_ns + reset_end_ns);
        wait_until(release_ns);
        rst_n = 1;
        model.end_exchange_reset($realtime);
      end

      // Ranks follow the only path a stop in START may take; reads come two reg_clk cycles apart
      // and can miss a short state, so a rank may be skipped but never go back.
      begin
        if (!by_rail) wait (stop_ns >= 0.0);
        do begin
          read_status(status);
          case (status[2:0])
            STATE_OFF: rank = (last_rank == 0) ? 0 : 5;
            STATE_RAMP_UP: rank = 1;
            STATE_START: rank = 2;
            STATE_STOP: rank = 3;
            STATE_RAMP_DOWN: rank = 4;
            default: fail($sformatf("power_state %0d in a column stopped during its start, STATUS %08h",
                                    status[2:0], status));
          endcase
          if (rank < last_rank)
            fail($sformatf("power_state went back to %0d after a stop in START, STATUS %08h", status[2:0], status));
          if (status[3]) fail($sformatf("column_live read 1 in a column stopped during its start, STATUS %08h", status));
          if (rank == 3) stopped = 1;
          if (rank == 4) ramp_down_seen = 1;
          last_rank = rank;
          stuck = by_rail && rank == 1 && stop_ns >= 0.0 && $realtime > stop_ns + 8 * REG_PERIOD_NS;
          if ($realtime > request_ns + 2000.0) fail($sformatf("sequencer stuck after an early stop, STATUS %08h", status));
        end while (rank != 5 && !stuck);
      end
    join

    // A rail glitch that the synchronizer missed leaves RAMP_UP waiting for the rail
    if (stuck) begin
      if (lead_ns > 1.2 * REG_PERIOD_NS) fail($sformatf("rail up for %0.1f ns was not seen by the sequencer", lead_ns));
      note($sformatf("rail up for %0.1f ns, not seen by the sequencer", lead_ns));
      reg_write_word(ADDR_POWER_CONTROL, 32'h0);
      rail_hold = 0;
      wait_state(STATE_OFF, 1000.0);
      check_ramp_finished();
      wait_reg_cycles(4);
      return;
    end

    means = by_rail ? "rail fall" : "power_request write";
    if (!stopped) begin
      // only a write that lands before START is seen may skip STOP
      if (by_rail || stop_ns - good_ns > 3.2 * REG_PERIOD_NS)
        fail($sformatf("%s %0.1f ns after the rail rise did not pass through STOP", means, stop_ns - good_ns));
      note($sformatf("power_request dropped %0.1f ns after the rail rise, in RAMP_UP", stop_ns - good_ns));
      check_ramp_finished();
      wait_reg_cycles(4);
      return;
    end

    // The sequencer sees a rail fall through its two-stage synchronizer, and a reset that is still
    // asserted at the stop moves the whole drain to after its end.
    act_ns = by_rail ? stop_ns + 2 * REG_PERIOD_NS : stop_ns;
    floor_ns = act_ns + xeq_pkg::DRAIN_CYCLES * period_ns;
    if (release_ns > act_ns) floor_ns = release_ns + xeq_pkg::DRAIN_CYCLES * period_ns;
    if (enable_fall_ns < good_ns)
      fail("pwr_col_enable did not fall after an early stop");
    if (enable_fall_ns < floor_ns)
      fail($sformatf("pwr_col_enable fell %0.1f ns after the %s, %0.1f ns before the 16-cycle drain could end",
                     enable_fall_ns - stop_ns, means, floor_ns - enable_fall_ns));
    if (!by_rail && !ramp_down_seen) fail("STOP went to OFF without RAMP_DOWN");

    // every stop here comes long before the clamps may open, so no word reaches the spine
    if (up_word_ns >= request_ns)
      fail($sformatf("spine_up carried a word %0.1f ns after the %s, with the column stopped in START",
                     up_word_ns - stop_ns, means));

    read_status(status);
    if (status[7] != by_rail) fail($sformatf("power_fault %0b after a %s in START, STATUS %08h", status[7], means, status));
    read_expect(ADDR_POWER_CONTROL, 0);
    if (reset_end_ns >= 0.0)
      note($sformatf("%s %0.1f ns after the rail rise, rst_n rose %0.1f ns after it: STOP, pwr_col_enable fell %0.1f ns after the stop",
                     means, stop_ns - good_ns, release_ns - good_ns, enable_fall_ns - stop_ns));
    else
      note($sformatf("%s %0.1f ns after the rail rise: STOP, pwr_col_enable fell %0.1f ns after the stop",
                     means, stop_ns - good_ns, enable_fall_ns - stop_ns));
    wait_reg_cycles(4);
  endtask

  task automatic early_stop_sweep();
    int stops;

    // accept edges from before START is entered to six reg_clk cycles after the rise
    note("power_request dropped early in START");
    stops = 0;
    for (int step = 0; step < 18; step++) begin
      bit stopped;
      early_stop(0, REG_PERIOD_NS * (0.8 + 0.3 * step) + async_between(0.0, 0.6), -1.0, stopped);
      stops += stopped;
    end
    if (stops < 12) fail($sformatf("only %0d of 18 early writes stopped the column from START", stops));
    note($sformatf("%0d of 18 early writes stopped the column from START", stops));

    note("power_request dropped early in START with rst_n asserted");
    for (int step = 0; step < 8; step++) begin
      bit stopped;
      early_stop(0, REG_PERIOD_NS * (2.0 + 0.5 * step) + async_between(0.0, 0.6), 6.0 + 5.1 * step, stopped);
    end

    note("rail falls early in START");
    stops = 0;
    for (int step = 0; step < 24; step++) begin
      bit stopped;
      early_stop(1, 3.0 + 1.13 * step + async_between(0.0, 0.5), -1.0, stopped);
      stops += stopped;
    end
    note($sformatf("%0d of 24 rail falls stopped the column from START", stops));

    note("rail falls early in START with rst_n asserted");
    for (int step = 0; step < 8; step++) begin
      bit stopped;
      early_stop(1, 6.0 + 2.9 * step + async_between(0.0, 0.5), 4.0 + 5.7 * step, stopped);
    end
  endtask

  task automatic run_scan_mode();
    bit [31:0] status;
    cold_start();
    note("rail up with the sequencer in OFF");
    rail_hold = 0;
    wait (pwr_col_good === 1'b1);
    wait_reg_cycles(6);
    read_status(status);
    if (status[2:0] != STATE_OFF || !status[4]) fail($sformatf("STATUS %08h in scan mode", status));
    wait_cycles(20);

    traffic(100, 100, 0, 0);
    power_up();
    wait_cycles(300);

    // sequencer waits in RAMP_DOWN while the enable is held
    note("power down in scan mode");
    reg_write_word(ADDR_POWER_CONTROL, 32'h0);
    wait_state(STATE_RAMP_DOWN, 500.0);
    wait_reg_cycles(40);
    read_status(status);
    if (status[2:0] != STATE_RAMP_DOWN) fail($sformatf("STATUS %08h, expected RAMP_DOWN", status));
    rail_hold = 1;
    wait_state(STATE_OFF, 500.0);
    rail_hold = 0;
    wait (pwr_col_good === 1'b1);
    wait_reg_cycles(4);

    // offset written in the cycle after the request lands in the start hold
    note($sformatf("power up with column_offset %0d written during the start", MAX_OFFSET));
    reg_write_word(ADDR_POWER_CONTROL, 32'h1);
    reg_write_word(ADDR_COLUMN_OFFSET, MAX_OFFSET);
    wait_live(2000.0);
    wait_cycles(300);
  endtask

  initial begin
    wait (configured);
    scan_mode = test_name == "scan_mode";
    case (test_name)
      "workload": run_workload();
      "offsets": run_offsets();
      "barrier": run_barrier();
      "invalid": run_invalid();
      "offset_write": run_offset_write();
      "offset_race": run_offset_race();
      "power_cycle": run_power_cycle();
      "exchange_reset": run_exchange_reset();
      "register_reset": run_register_reset();
      "register_port": run_register_port();
      "rail_fault": run_rail_fault();
      "scan_mode": run_scan_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
