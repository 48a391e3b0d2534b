// Scan shift and capture through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer HEAD_CHAINS = 8;
  localparam integer TILE_CHAINS = 144;
  localparam integer CHAINS = HEAD_CHAINS + TILE_CHAINS;

  reg clk = 0;
  reg reg_clk = 0;
  reg rst_n = 1;
  reg reg_rst_n = 1;
  reg scan_enable = 1;
  reg scan_mode = 1;
  reg pwr_col_good = 1;
  reg [HEAD_CHAINS-1:0] scan_head_in = 0;
  reg [TILE_CHAINS-1:0] scan_tile_in = 0;
  wire [HEAD_CHAINS-1:0] scan_head_out;
  wire [TILE_CHAINS-1:0] scan_tile_out;
  wire [1023:0] spine_up_data;
  wire [31:0] spine_up_valid;
  wire spine_sync_req;
  wire [1023:0] proc_rx_data;
  wire [31:0] proc_rx_valid;
  wire [31:0] proc_sync_done;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire pwr_col_enable;

  xeq_column dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .spine_down_data  (1024'b0),
    .spine_down_valid (32'b0),
    .spine_up_data    (spine_up_data),
    .spine_up_valid   (spine_up_valid),
    .spine_sync_req   (spine_sync_req),
    .spine_sync_done  (1'b0),
    .proc_tx_data     (1024'b0),
    .proc_tx_valid    (32'b0),
    .proc_rx_select   (160'b0),
    .proc_sync_req    (32'b0),
    .proc_rx_data     (proc_rx_data),
    .proc_rx_valid    (proc_rx_valid),
    .proc_sync_done   (proc_sync_done),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'b0),
    .reg_wdata        (32'b0),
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

  `include "scan_chains.vh"

  // Run both clocks in phase at the shift period
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  integer traced [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer measured [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer longest;
  integer fewest;
  integer most;
  integer segment;
  integer cycles;
  integer chain;
  integer cycle;
  integer failures = 0;
  integer probe_changes = 0;
  reg armed = 0;
  reg [PROBES-1:0] reference;
  reg expected;
  reg actual;

  // Flop table and capture samples
  integer first_flop [0:CHAINS-1];
  integer flop_gate [0:FLOPS-1];
  reg flop_inverting [0:FLOPS-1];
  reg flop_out_inverted [0:FLOPS-1];
  reg [8*160-1:0] flop_name [0:FLOPS-1];
  reg flop_d [0:FLOPS-1];
  reg flop_q [0:FLOPS-1];
  reg flop_expected [0:FLOPS-1];
  reg flop_captured [0:FLOPS-1];
  reg flop_loads [0:FLOPS-1];
  reg gate_enable [0:(GATES > 0 ? GATES : 1)-1];
  integer capture_errors = 0;
  integer unload_errors [0:CHAINS-1];
  integer loaded = 0;
  integer held = 0;
  integer changed = 0;
  integer flop;
  integer table_file;
  integer table_chain;
  integer table_position;
  integer table_inverting;
  integer table_out_inverted;
  integer fields;

  `include "scan_flops.vh"

  // Input of a chain at a cycle: alternating, then zeros, ones and a hashed load
  function automatic reg pattern(input integer chain, input integer cycle);
    reg [31:0] mixed;
    if (cycle < segment) pattern = (cycle + chain) % 2;
    else if (cycle < 2 * segment) pattern = 1'b0;
    else if (cycle < 3 * segment) pattern = 1'b1;
    else begin
      mixed = chain * 32'h9e3779b1 ^ cycle * 32'h85ebca77;
      mixed = (mixed ^ (mixed >> 15)) * 32'h2c1b3c6d;
      mixed = mixed ^ (mixed >> 13);
      pattern = mixed[7];
    end
  endfunction

  function automatic reg chain_out(input integer chain);
    chain_out = chain < HEAD_CHAINS ? scan_head_out[chain] : scan_tile_out[chain - HEAD_CHAINS];
  endfunction

  task report_chain(input integer chain);
    if (chain < HEAD_CHAINS) $write("scan shift: head chain %0d", chain);
    else $write("scan shift: tile chain %0d (u_tile_%0d chain %0d)", chain - HEAD_CHAINS,
                (chain - HEAD_CHAINS) / 18, (chain - HEAD_CHAINS) % 18);
  endtask

  // Hold the enables that scan mode keeps at their powered values
  // The tiles' scan enables follow the port in capture and are checked when settled instead.
  always @(probes) begin
    if (armed && (probes & ~FOLLOWERS) !== (reference & ~FOLLOWERS)) begin
      for (integer index = 0; index < PROBES; index++) begin
        if (!FOLLOWERS[index] && probes[index] !== reference[index] && probe_changes < 20) begin
          $write("scan shift: error at %0t ps: ", $time);
          show_probe(index);
          $display(" changed from %b to %b", reference[index], probes[index]);
        end
      end
      probe_changes++;
      reference = probes;
    end
  end

  // Check the tiles' scan enables against the port
  task check_followers;
    for (integer index = 0; index < PROBES; index++) begin
      if (FOLLOWERS[index] && probes[index] !== scan_enable) begin
        $write("scan shift: error at %0t ps: ", $time);
        show_probe(index);
        $display(" is %b with scan_enable at %b", probes[index], scan_enable);
        probe_changes++;
      end
    end
  endtask

  function automatic integer chain_of(input integer index);
    integer owner;
    owner = CHAINS - 1;
    while (owner > 0 && first_flop[owner] > index) owner--;
    chain_of = owner;
  endfunction

  task report_flop(input integer index);
    integer owner;
    owner = chain_of(index);
    $write("scan capture: error: %0s (chain %0d position %0d", flop_name[index], owner, index - first_flop[owner]);
    if (flop_gate[index] >= 0) $write(", clock gate enable %b", gate_enable[flop_gate[index]]);
    $write(")");
  endtask

  // Read the flop table that the chain tracing wrote, in chain order
  task read_table;
    integer index;
    integer rows;
    index = 0;
    rows = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      first_flop[chain] = index;
      index = index + (traced[chain] > 0 ? traced[chain] : 0);
    end
    if (index != FLOPS) begin
      $display("scan capture: error: the chains hold %0d flops and the flop table %0d", index, FLOPS);
      failures++;
    end
    table_file = $fopen(FLOP_TABLE, "r");
    if (table_file == 0) begin
      $display("scan capture: error: cannot open the flop table %0s", FLOP_TABLE);
      failures++;
    end else begin
      for (index = 0; index < FLOPS && rows == index; index++) begin
        fields = $fscanf(table_file, "%d %d %d %d %d %s\n", table_chain, table_position, flop_gate[index],
                         table_inverting, table_out_inverted, flop_name[index]);
        if (fields != 6 || table_chain < 0 || table_chain >= CHAINS ||
            first_flop[table_chain] + table_position != index || flop_gate[index] >= GATES) begin
          $display("scan capture: error: line %0d of the flop table %0s does not follow the chains", index + 1,
                   FLOP_TABLE);
          failures++;
        end else begin
          flop_inverting[index] = table_inverting;
          flop_out_inverted[index] = table_out_inverted;
          rows++;
        end
      end
      $fclose(table_file);
    end
    $display("scan capture: read %0d flops and %0d clock gates from %0s", rows, GATES, FLOP_TABLE);
  endtask

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      traced[chain] = chain < HEAD_CHAINS ? head_length(chain) : tile_length(chain - HEAD_CHAINS);
      inverted[chain] = chain < HEAD_CHAINS ? head_inverted(chain) : tile_inverted(chain - HEAD_CHAINS);
      measured[chain] = -1;
      errors[chain] = 0;
      if (traced[chain] < 1) begin
        report_chain(chain);
        $display(": no traced length");
        failures++;
      end
      if (traced[chain] > longest) longest = traced[chain];
    end
    segment = longest + 16;
    cycles = 4 * segment;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at 10 ns, %0d held probes",
             CHAINS, longest, cycles, PROBES);
    read_table;
    $fflush;

    // Arm the probes once scan mode has settled
    for (chain = 0; chain < CHAINS; chain++) begin
      if (chain < HEAD_CHAINS) scan_head_in[chain] = pattern(chain, 0);
      else scan_tile_in[chain - HEAD_CHAINS] = pattern(chain, 0);
    end
    #1;
    reference = probes;
    armed = 1;
    if (^reference === 1'bx) begin
      for (integer index = 0; index < PROBES; index++) begin
        if (reference[index] === 1'bx || reference[index] === 1'bz) begin
          $write("scan shift: error: ");
          show_probe(index);
          $display(" is unknown in scan mode");
        end
      end
      failures++;
    end

    // Shift, sampling each output before the next input is driven
    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        actual = chain_out(chain);
        if (measured[chain] < 0 && actual !== 1'bx) measured[chain] = cycle;
        if (cycle < traced[chain]) begin
          if (actual !== 1'bx) begin
            if (errors[chain] < 3) begin
              report_chain(chain);
              $display(": known value %b at cycle %0d, before its %0d flops are loaded", actual, cycle, traced[chain]);
            end
            errors[chain]++;
          end
        end else begin
          expected = pattern(chain, cycle - traced[chain]) ^ (inverted[chain] != 0);
          if (actual !== expected) begin
            if (errors[chain] < 3) begin
              report_chain(chain);
              $display(": %b at cycle %0d, expected %b", actual, cycle, expected);
            end
            errors[chain]++;
          end
        end
        if (chain < HEAD_CHAINS) scan_head_in[chain] = pattern(chain, cycle);
        else scan_tile_in[chain - HEAD_CHAINS] = pattern(chain, cycle);
      end
      if (cycle % 200 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
    end

    // Capture with scan_enable at 0 for one rising edge
    @(negedge clk);
    scan_enable = 0;
    #4.9;
    check_followers;
    read_flops;
    read_gates;
    $display("scan capture: sampled %0d flops and %0d clock gate enables at %0t ps, before the capture edge",
             FLOPS, GATES, $time);
    for (flop = 0; flop < FLOPS; flop++) begin
      flop_loads[flop] = flop_gate[flop] < 0 ? 1'b1 : gate_enable[flop_gate[flop]];
      flop_expected[flop] = flop_loads[flop] === 1'b1 ? flop_d[flop] ^ flop_inverting[flop] : flop_q[flop];
      if (flop_loads[flop] === 1'b1) loaded++;
      else held++;
      if (^{flop_d[flop], flop_q[flop], flop_loads[flop]} === 1'bx) begin
        if (capture_errors < 20) begin
          report_flop(flop);
          $display(" D %b, state %b before the capture edge", flop_d[flop], flop_q[flop]);
        end
        capture_errors++;
      end
      if (flop_expected[flop] !== flop_q[flop]) changed++;
    end
    @(posedge clk);
    #1;
    read_flops;
    for (flop = 0; flop < FLOPS; flop++) begin
      flop_captured[flop] = flop_q[flop];
      if (flop_q[flop] !== flop_expected[flop] || ^flop_q[flop] === 1'bx) begin
        if (capture_errors < 20) begin
          report_flop(flop);
          if (flop_loads[flop] === 1'b1)
            $display(" holds %b after the capture edge, expected to load D (%b)", flop_q[flop], flop_expected[flop]);
          else
            $display(" is %b after the capture edge, expected to hold %b", flop_q[flop], flop_expected[flop]);
        end
        capture_errors++;
      end
    end
    $display("scan capture: %0d flops checked after the capture edge, %0d to load D, %0d to hold, %0d changing, %0d errors",
             FLOPS, loaded, held, changed, capture_errors);
    $fflush;

    // Shift out what was captured, last flop of each chain first
    for (chain = 0; chain < CHAINS; chain++) unload_errors[chain] = 0;
    for (cycle = 0; cycle < longest; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle < traced[chain]) begin
          flop = first_flop[chain] + traced[chain] - 1 - cycle;
          expected = flop_captured[flop] ^ flop_out_inverted[flop];
          actual = chain_out(chain);
          if (actual !== expected || ^actual === 1'bx) begin
            if (unload_errors[chain] < 3) begin
              report_chain(chain);
              $display(": %b at unload cycle %0d, expected %b as captured by %0s", actual, cycle, expected,
                       flop_name[flop]);
            end
            unload_errors[chain]++;
          end
        end
        if (chain < HEAD_CHAINS) scan_head_in[chain] = 1'b0;
        else scan_tile_in[chain - HEAD_CHAINS] = 1'b0;
      end
      if (cycle == 0) begin
        scan_enable = 1;
        #1 check_followers;
      end
      if ((cycle + 1) % 200 == 0) begin
        $display("scan capture: unload cycle %0d of %0d", cycle + 1, longest);
        $fflush;
      end
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != traced[chain]) errors[chain]++;
      if (chain < HEAD_CHAINS || errors[chain] != 0 || unload_errors[chain] != 0) begin
        report_chain(chain);
        $display(": %0d flops by simulation, %0d traced, %0s, %0d errors, %0d unload errors", measured[chain],
                 traced[chain], inverted[chain] ? "inverting" : "non-inverting", errors[chain], unload_errors[chain]);
      end
      if (errors[chain] != 0 || unload_errors[chain] != 0) failures++;
    end
    for (chain = 0; chain < 18; chain++) begin
      fewest = measured[HEAD_CHAINS + chain];
      most = fewest;
      for (integer tile = 1; tile < 8; tile++) begin
        if (measured[HEAD_CHAINS + 18 * tile + chain] < fewest) fewest = measured[HEAD_CHAINS + 18 * tile + chain];
        if (measured[HEAD_CHAINS + 18 * tile + chain] > most) most = measured[HEAD_CHAINS + 18 * tile + chain];
      end
      $display("scan shift: tile chain %0d: %0d to %0d flops by simulation in the 8 tiles, %0d traced, %0s", chain,
               fewest, most, traced[HEAD_CHAINS + chain], inverted[HEAD_CHAINS + chain] ? "inverting" : "non-inverting");
    end
    if (probe_changes != 0) begin
      $display("scan shift: %0d changes of the held enables", probe_changes);
      failures++;
    end
    if (capture_errors != 0) begin
      $display("scan capture: %0d flops in error", capture_errors);
      failures++;
    end
    if (failures == 0)
      $display("scan shift: PASS, %0d chains reproduce the alternating, zero, one and hashed loads after their lengths, capture: %0d flops checked, %0d captured D, %0d held, %0d changed, all shifted out as captured",
               CHAINS, FLOPS, loaded, held, changed);
    else
      $display("scan shift: FAIL, %0d chains, probes or the capture in error, capture: %0d flops checked, %0d flops in error",
               failures, FLOPS, capture_errors);
    $finish;
  end

endmodule
