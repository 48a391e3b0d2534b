// Four-state power cycle and reset of the column netlist
`timescale 1ns / 1ps

module power_cycle_tb;

  localparam integer D = 14;
  localparam integer LANES = 32;
  localparam integer PROCESSORS = 32;
  localparam integer TILES = 8;
  localparam integer HISTORY = 64;
  localparam real REG_HALF_NS = 2.5;
  localparam real REG_PHASE_NS = 1.37;
  localparam real RAIL_RISE_NS = 200.0;
  localparam real RAIL_FALL_NS = 120.0;
  localparam real WATCHDOG_NS = 40000.0;

  // A reset acts at the third edge of its clock, after two synchronizer stages and the register.
  // The cold reset of the register domain then reaches the exchange domain through two more stages.
  localparam integer RESET_EDGES = 3;

  localparam [7:0] IDENT = 8'h00;
  localparam [7:0] POWER_CONTROL = 8'h01;
  localparam [7:0] COLUMN_OFFSET = 8'h02;
  localparam [7:0] STATUS = 8'h03;
  localparam integer STATE_OFF = 0;
  localparam integer STATE_ON = 3;

  // Phases of the exchange-domain stimulus
  localparam integer IDLE = 0;
  localparam integer TRAFFIC = 1;
  localparam integer DIRECTED = 2;
  localparam integer NOISE = 3;

  reg clk = 0;
  reg reg_clk = 0;
  reg rst_n = 0;
  reg reg_rst_n = 0;
  reg [1023:0] spine_down_data = 0;
  reg [31:0] spine_down_valid = 0;
  reg spine_sync_done = 0;
  reg [1023:0] proc_tx_data = 0;
  reg [31:0] proc_tx_valid = 0;
  reg [159:0] proc_rx_select = 0;
  reg [31:0] proc_sync_req = 0;
  reg reg_req = 0;
  reg reg_write = 0;
  reg [7:0] reg_addr = 0;
  reg [31:0] reg_wdata = 0;
  reg pwr_col_good = 0;
  reg scan_enable = 0;
  reg scan_mode = 0;
  reg [7:0] scan_head_in = 0;
  reg [143:0] scan_tile_in = 0;

  wire [1023:0] spine_up_data;
  wire [31:0] spine_up_valid;
  wire spine_sync_req;
  wire [1023:0] proc_rx_data;
  wire [31:0] proc_rx_valid;
  wire [31:0] proc_sync_done;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire pwr_col_enable;
  wire [7:0] scan_head_out;
  wire [143:0] scan_tile_out;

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

  `include "tile_state.vh"
  `include "rail_cells.vh"

  integer cycle = 0;
  integer reg_cycle = 0;
  integer tile_edges = 0;
  reg [8*16:1] mode;
  integer seed = 1;
  integer errors = 0;
  integer unknowns = 0;

  task error(input [8*160:1] message);
    begin
      errors = errors + 1;
      if (errors <= 30) $display("power cycle: error at %0t ps, cycle %0d: %0s", $time, cycle, message);
    end
  endtask

  // Clocks, asynchronous to each other
  always #0.5 clk = ~clk;
  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF_NS);
    end
  end

  always @(posedge clk) cycle = cycle + 1;
  integer exchange_from = 1 << 30;
  integer register_from = RESET_EDGES;
  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (reg_cycle == RESET_EDGES) exchange_from = cycle + RESET_EDGES;
  end
  always @(posedge dut.u_tile_0.clk) tile_edges = tile_edges + 1;

  // Regulator: power good follows the enable after the ramp, polled off both clocks' grids
  reg rail_target = 0;
  realtime rail_change = 0;
  always @(pwr_col_enable) begin
    rail_target = pwr_col_enable === 1'b1;
    rail_change = $realtime;
  end
  always #0.137 begin
    if (pwr_col_good !== rail_target && $realtime - rail_change >= (rail_target ? RAIL_RISE_NS : RAIL_FALL_NS))
      pwr_col_good = rail_target;
  end

  // Tile rail: unpowered from the enable fall until power good rises after the next enable rise
  reg rail_off = 0;
  integer rail_cycles = 0;

  task power_down_tiles;
    begin
      rail_off = 1;
      corrupt_tile_state;
      force_tile_outputs;
      force_rail_cells;
      $display("power cycle: tile rail off at %0t ps, every tile output and register and every column cell on the rail unknown",
               $time);
      $fflush;
    end
  endtask

  task power_up_tiles;
    begin
      rail_off = 0;
      release_tile_outputs;
      restore_tile_state;
      release_rail_cells;
      $display("power cycle: tile rail good at %0t ps, tile and rail cell outputs released", $time);
      $fflush;
    end
  endtask

  always @(negedge pwr_col_enable) if (!rail_off) power_down_tiles;
  always @(posedge pwr_col_good) if (rail_off && pwr_col_enable === 1'b1) power_up_tiles;
  always @(posedge clk) if (rail_off) rail_cycles = rail_cycles + 1;

  // Unknowns at the head outputs, judged once the resets have acted
  integer head_unknown [0:6];
  integer head_last_unknown [0:6];
  integer tile_last_unknown [0:TILES-1];

  task judge(input integer index, input known, input integer edges, input integer from, input [8*24:1] name);
    begin
      if (!known) begin
        head_last_unknown[index] = edges;
        if (edges >= from) begin
          head_unknown[index] = head_unknown[index] + 1;
          unknowns = unknowns + 1;
          if (head_unknown[index] <= 3)
            $display("power cycle: error at %0t ps: %0s is unknown, %0d edges after the reset", $time, name, edges);
        end
      end
    end
  endtask

  integer scan_last_unknown [0:7];
  initial for (integer chain = 0; chain < 8; chain++) scan_last_unknown[chain] = -1;
  always @(negedge clk) for (integer chain = 0; chain < 8; chain++) if (scan_head_out[chain] === 1'bx) scan_last_unknown[chain] = cycle;

  always @(negedge clk) begin
    judge(0, ^spine_up_data !== 1'bx, cycle, exchange_from, "spine_up_data");
    judge(1, ^spine_up_valid !== 1'bx, cycle, exchange_from, "spine_up_valid");
    judge(2, ^spine_sync_req !== 1'bx, cycle, exchange_from, "spine_sync_req");
    judge(6, ^scan_head_out !== 1'bx, cycle, exchange_from, "scan_head_out");
    for (integer t = 0; t < TILES; t++) begin
      if (^{proc_rx_valid[4*t +: 4], proc_sync_done[4*t +: 4]} === 1'bx) tile_last_unknown[t] = tile_edges;
    end
  end

  always @(negedge reg_clk) begin
    judge(3, ^reg_ack !== 1'bx, reg_cycle, register_from, "reg_ack");
    judge(4, ^reg_rdata !== 1'bx, reg_cycle, register_from, "reg_rdata");
    judge(5, ^pwr_col_enable !== 1'bx, reg_cycle, register_from, "pwr_col_enable");
  end

  // Clamps closed while the rail is off
  always @(negedge clk) begin
    if (rail_off && cycle >= exchange_from && (spine_up_valid !== 0 || spine_up_data !== 0))
      error("spine_up is not zero while the tile rail is off");
  end

  // Register port
  reg [31:0] read_data;

  task access(input write, input [7:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(negedge reg_clk);
      reg_req = 1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      wait_cycles = 0;
      @(negedge reg_clk);
      while (reg_ack !== 1'b1 && wait_cycles < 20) begin
        wait_cycles = wait_cycles + 1;
        @(negedge reg_clk);
      end
      if (reg_ack !== 1'b1) error("no acknowledge on the register port");
      read_data = reg_rdata;
      reg_req = 0;
      reg_write = 0;
    end
  endtask

  task wait_state(input integer state, input integer live);
    integer polls;
    begin
      polls = 0;
      read_data = 0;
      access(0, STATUS, 0);
      while ((read_data[2:0] != state || read_data[3] != live) && polls < 400) begin
        polls = polls + 1;
        repeat (4) @(negedge reg_clk);
        access(0, STATUS, 0);
      end
      if (read_data[2:0] != state || read_data[3] != live) begin
        error("power state not reached");
        $display("power cycle: STATUS %h, waiting for state %0d live %0d", read_data, state, live);
      end else begin
        $display("power cycle: power_state %0d, column_live %0d at %0t ps (cycle %0d)", state, live, $time, cycle);
        $fflush;
      end
    end
  endtask

  // Exchange stimulus and reference, by cycle
  integer phase = IDLE;
  integer phase_start = 0;
  integer offset = 0;
  integer checked = 0;
  integer up_words = 0;
  integer down_words = 0;
  integer barrier_rises = 0;
  integer release_cycles = 0;
  reg [1023:0] tx_data_history [0:HISTORY-1];
  reg [31:0] tx_valid_history [0:HISTORY-1];
  reg [1023:0] down_data_history [0:HISTORY-1];
  reg [31:0] down_valid_history [0:HISTORY-1];
  reg [159:0] select_history [0:HISTORY-1];
  reg [31:0] sync_req_history [0:HISTORY-1];
  reg sync_done_history [0:HISTORY-1];

  function integer slot(input integer at);
    slot = ((at % HISTORY) + HISTORY) % HISTORY;
  endfunction

  task check_cycle;
    integer i;
    integer lane;
    integer up_at;
    integer down_at;
    integer select_at;
    reg [31:0] word;
    reg valid;
    reg sync;
    begin
      up_at = slot(cycle - 10 - offset);
      down_at = slot(cycle - 11 - offset);
      select_at = slot(cycle - D - 4);
      for (i = 0; i < LANES; i++) begin
        valid = tx_valid_history[up_at][i];
        word = valid ? tx_data_history[up_at][32*i +: 32] : 32'b0;
        if (spine_up_valid[i] !== valid || spine_up_data[32*i +: 32] !== word) begin
          error("spine_up lane differs from proc_tx at c + 10 + off");
          $display("power cycle:   lane %0d: %b %h, expected %b %h", i, spine_up_valid[i], spine_up_data[32*i +: 32],
                   valid, word);
        end else if (valid) up_words = up_words + 1;
      end
      for (i = 0; i < PROCESSORS; i++) begin
        lane = select_history[select_at][5*i +: 5];
        valid = down_valid_history[down_at][lane];
        word = valid ? down_data_history[down_at][32*lane +: 32] : 32'b0;
        if (proc_rx_valid[i] !== valid || proc_rx_data[32*i +: 32] !== word) begin
          error("proc_rx differs from spine_down at c + 11 + off");
          $display("power cycle:   processor %0d lane %0d: %b %h, expected %b %h", i, lane, proc_rx_valid[i],
                   proc_rx_data[32*i +: 32], valid, word);
        end else if (valid) down_words = down_words + 1;
      end
      sync = &sync_req_history[up_at];
      if (spine_sync_req !== sync) error("spine_sync_req differs from proc_sync_req at c + 10 + off");
      else if (sync && !(&sync_req_history[slot(cycle - 11 - offset)])) barrier_rises = barrier_rises + 1;
      sync = sync_done_history[up_at];
      if (proc_sync_done !== {32{sync}}) error("proc_sync_done differs from spine_sync_done at c + 10 + off");
      else if (sync) release_cycles = release_cycles + 1;
      checked = checked + 1;
    end
  endtask

  task drive_traffic;
    integer i;
    begin
      for (i = 0; i < 32; i++) begin
        proc_tx_data[32*i +: 32] = $random(seed);
        spine_down_data[32*i +: 32] = $random(seed);
        proc_rx_select[5*i +: 5] = $random(seed);
      end
      proc_tx_valid = $random(seed);
      spine_down_valid = $random(seed);
      proc_sync_req = ($random(seed) & 7) != 0 ? 32'hffffffff : $random(seed);
      spine_sync_done = ($random(seed) & 3) == 0;
    end
  endtask

  // Directed words: up from four processors, down on two lanes to three processors, and a barrier
  task drive_directed(input integer at);
    integer i;
    begin
      proc_tx_data = 0;
      proc_tx_valid = 0;
      spine_down_data = {32{32'h5a5a_0000}};
      spine_down_valid = 0;
      spine_sync_done = 0;
      proc_sync_req = 0;
      proc_rx_select = 0;
      if (at == 30) begin
        proc_tx_valid = 32'h8000_2001;
        proc_tx_data[32*0 +: 32] = 32'ha000_0000;
        proc_tx_data[32*13 +: 32] = 32'ha000_000d;
        proc_tx_data[32*31 +: 32] = 32'ha000_001f;
        spine_down_valid[7] = 1;
        spine_down_data[32*7 +: 32] = 32'hd007_0001;
      end
      if (at == 31) begin
        proc_tx_valid[5] = 1;
        proc_tx_data[32*5 +: 32] = 32'ha000_0005;
      end
      if (at == 32) begin
        spine_down_valid[20] = 1;
        spine_down_data[32*20 +: 32] = 32'hd020_0002;
      end
      if (at == 30 + 11 + offset - D - 4) begin
        proc_rx_select[5*2 +: 5] = 7;
        proc_rx_select[5*29 +: 5] = 7;
      end
      if (at == 32 + 11 + offset - D - 4) proc_rx_select[5*17 +: 5] = 20;
      if (at >= 40 && at < 52) proc_sync_req = at == 44 ? 32'hfffd_ffff : 32'hffff_ffff;
      if (at == 60) spine_sync_done = 1;
    end
  endtask

  always @(negedge clk) begin
    if ((phase == TRAFFIC || phase == DIRECTED) && cycle >= phase_start + 24) check_cycle;
    if (phase == TRAFFIC || phase == NOISE) drive_traffic;
    else if (phase == DIRECTED) drive_directed(cycle - phase_start);
    else begin
      proc_tx_valid = 0;
      proc_tx_data = 0;
      spine_down_valid = 0;
      spine_down_data = 0;
      proc_rx_select = 0;
      proc_sync_req = 0;
      spine_sync_done = 0;
    end
    tx_data_history[slot(cycle)] = proc_tx_data;
    tx_valid_history[slot(cycle)] = proc_tx_valid;
    down_data_history[slot(cycle)] = spine_down_data;
    down_valid_history[slot(cycle)] = spine_down_valid;
    select_history[slot(cycle)] = proc_rx_select;
    sync_req_history[slot(cycle)] = proc_sync_req;
    sync_done_history[slot(cycle)] = spine_sync_done;
  end

  task run_phase(input integer kind, input integer cycles);
    begin
      @(negedge clk);
      phase_start = cycle + 1;
      phase = kind;
      repeat (cycles) @(negedge clk);
      phase = IDLE;
    end
  endtask

  task power_up(input integer new_offset);
    begin
      tile_edges = 0;
      access(1, COLUMN_OFFSET, new_offset);
      access(1, POWER_CONTROL, 1);
      wait_state(STATE_ON, 1);
      offset = new_offset;
    end
  endtask

  task power_down;
    begin
      access(1, POWER_CONTROL, 0);
      wait_state(STATE_OFF, 0);
    end
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("power cycle: FAIL, time-out at %0t ps", $time);
    $finish;
  end

  integer index;
  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "cycle";
    if ($value$plusargs("seed=%d", seed)) ;
    for (index = 0; index < 7; index++) begin
      head_unknown[index] = 0;
      head_last_unknown[index] = -1;
    end
    for (index = 0; index < TILES; index++) tile_last_unknown[index] = -1;
    $display("power cycle: mode %0s, %0d tile state elements and %0d column cells on the rail forced while the rail is off",
             mode, TILE_STATE_ELEMENTS * TILES, RAIL_CELLS);

    // Cold start: both resets together, the rail off
    power_down_tiles;
    repeat (20) @(negedge reg_clk);
    rst_n = 1;
    reg_rst_n = 1;
    $display("power cycle: resets released at %0t ps", $time);
    access(0, IDENT, 0);
    if (read_data !== 32'h5845_070e) error("IDENT reads wrong");
    wait_state(STATE_OFF, 0);

    if (mode == "reset") begin
      // Start the column once, so that the tiles are reset
      power_up(0);
      repeat (20) @(negedge clk);
    end else begin
      // Power up at offset 3 and run random traffic
      power_up(3);
      run_phase(TRAFFIC, 160);
      $display("power cycle: traffic at offset %0d checked in %0d cycles", offset, checked);

      // Power down, with the tile outputs unknown, and drive the spine meanwhile
      power_down;
      phase = NOISE;
      repeat (300) @(negedge clk);
      phase = IDLE;
      if (spine_sync_req !== 1'b1) error("spine_sync_req is not 1 while the column is off");

      // Power up at offset 5 and run directed words and a barrier
      checked = 0;
      up_words = 0;
      down_words = 0;
      barrier_rises = 0;
      release_cycles = 0;
      power_up(5);
      run_phase(DIRECTED, 100);
      $display("power cycle: offset %0d: %0d up words, %0d down deliveries, %0d barrier rises, %0d release cycles",
               offset, up_words, down_words, barrier_rises, release_cycles);
      if (up_words != 4) error("directed up words missing");
      if (down_words != 3) error("directed down deliveries missing");
      if (barrier_rises != 2) error("barrier request not seen twice");
      if (release_cycles != 1) error("barrier release not seen");
    end

    // Report
    $display("power cycle: tile rail off for %0d clk cycles", rail_cycles);
    $display("power cycle: head outputs judged from clk edge %0d and reg_clk edge %0d, last unknown at edge:",
             exchange_from, register_from);
    $display("power cycle:   spine_up_data %0d, spine_up_valid %0d, spine_sync_req %0d, scan_head_out %0d (clk)",
             head_last_unknown[0], head_last_unknown[1], head_last_unknown[2], head_last_unknown[6]);
    $display("power cycle:   reg_ack %0d, reg_rdata %0d, pwr_col_enable %0d (reg_clk, -1 for never)",
             head_last_unknown[3], head_last_unknown[4], head_last_unknown[5]);
    for (index = 0; index < 8; index++)
      $display("power cycle:   scan_head_out[%0d] last unknown at clk edge %0d", index, scan_last_unknown[index]);
    if (mode == "reset") begin
      for (index = 0; index < TILES; index++) begin
        $display("power cycle: u_tile_%0d proc_rx_valid and proc_sync_done last unknown at tile clock edge %0d (limit %0d)",
                 index, tile_last_unknown[index], index + 1);
        if (tile_last_unknown[index] > index + 1) error("processor outputs unknown after the tile reset");
      end
    end
    if (unknowns != 0) $display("power cycle: %0d unknown head output samples after the reset", unknowns);
    if (errors == 0 && unknowns == 0)
      $display("power cycle: PASS, mode %0s, no unknown at the head outputs%0s", mode,
               mode == "reset" ? ", processor outputs known after the tile reset" : ", arrivals as specified");
    else
      $display("power cycle: FAIL, mode %0s, %0d errors, %0d unknown samples", mode, errors, unknowns);
    $finish;
  end

endmodule
