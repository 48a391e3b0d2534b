// Scan shift through every chain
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

  // Input of a chain at a cycle: alternating, then zeros, then ones
  function automatic reg pattern(input integer chain, input integer cycle);
    if (cycle < segment) pattern = (cycle + chain) % 2;
    else if (cycle < 2 * segment) pattern = 1'b0;
    else pattern = 1'b1;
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
  always @(probes) begin
    if (armed && probes !== reference) begin
      for (integer index = 0; index < PROBES; index++) begin
        if (probes[index] !== reference[index] && probe_changes < 20) begin
          $write("scan shift: error at %0t ps: ", $time);
          show_probe(index);
          $display(" changed from %b to %b", reference[index], probes[index]);
        end
      end
      probe_changes++;
      reference = probes;
    end
  end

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
    cycles = 3 * segment + longest + 2;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at 10 ns, %0d held probes",
             CHAINS, longest, cycles, PROBES);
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

    // Report each chain
    for (chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != traced[chain]) errors[chain]++;
      if (chain < HEAD_CHAINS || errors[chain] != 0) begin
        report_chain(chain);
        $display(": %0d flops by simulation, %0d traced, %0s, %0d errors", measured[chain], traced[chain],
                 inverted[chain] ? "inverting" : "non-inverting", errors[chain]);
      end
      if (errors[chain] != 0) failures++;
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
    if (failures == 0)
      $display("scan shift: PASS, %0d chains reproduce the alternating, zero and one loads after their lengths", CHAINS);
    else
      $display("scan shift: FAIL, %0d chains or probes in error", failures);
    $finish;
  end

endmodule
