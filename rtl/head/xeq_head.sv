// Column head
module xeq_head
  import xeq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // exchange spine
  input  logic [LANES*WORD_BITS-1:0]  spine_down_data,
  input  logic [LANES-1:0]            spine_down_valid,
  output logic [LANES*WORD_BITS-1:0]  spine_up_data,
  output logic [LANES-1:0]            spine_up_valid,
  output logic                        spine_sync_req,
  input  logic                        spine_sync_done,

  // register port
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // tile rail regulator
  output logic                        pwr_col_enable,
  input  logic                        pwr_col_good,

  // scan
  input  logic                        scan_enable,
  input  logic                        scan_mode,
  input  logic [HEAD_SCAN_CHAINS-1:0] scan_head_in,
  output logic [HEAD_SCAN_CHAINS-1:0] scan_head_out,

  // tile 0
  output logic                        tile_clk,
  output logic                        tile_rst_n,
  output logic [OFFSET_BITS-1:0]      tile_column_offset,
  output logic [LANES*WORD_BITS-1:0]  tile_down_data,
  output logic [LANES-1:0]            tile_down_valid,
  output logic                        tile_sync_down,
  input  logic [LANES*WORD_BITS-1:0]  tile_up_data,
  input  logic [LANES-1:0]            tile_up_valid,
  input  logic                        tile_sync_up
);

  // resets
  logic                   exchange_rst_n;
  logic                   port_rst_n;
  logic                   exchange_reg_rst_n;
  logic                   cold_rst_n;

  // exchange domain
  logic                   column_run_sync;
  logic                   column_clocked_sync;
  logic                   column_off_sync;
  logic                   offset_request_sync;
  logic                   offset_pending_sync;
  logic                   offset_ack;
  logic                   column_live;
  logic                   column_active;
  logic                   clock_enable;
  logic                   drive_enable;
  logic                   clamp_enable;
  logic                   column_rst_n;
  logic [OFFSET_BITS-1:0] column_offset;

  // register domain
  logic                   power_good_sync;
  logic                   column_live_sync;
  logic                   column_active_sync;
  logic                   offset_ack_sync;
  logic                   power_request;
  logic [OFFSET_BITS-1:0] offset_written;
  logic [OFFSET_BITS-1:0] offset_hold;
  logic                   offset_request;
  logic                   offset_busy;
  logic                   offset_pending;
  logic [2:0]             power_state;
  logic                   rail_fault;
  logic                   power_enable;
  logic                   column_run;
  logic                   column_clocked;
  logic                   column_off;

  // Synchronize the resets
  xeq_reset_synchronizer u_exchange_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (exchange_rst_n)
  );

  xeq_reset_synchronizer u_port_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (port_rst_n)
  );

  xeq_reset_synchronizer u_exchange_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (exchange_reg_rst_n)
  );

  // Cold reset needs both resets asserted
  assign cold_rst_n = port_rst_n || exchange_reg_rst_n;

  // Cross into the exchange domain
  xeq_synchronizer u_column_run_sync (
    .clk      (clk),
    .async_in (column_run),
    .sync_out (column_run_sync)
  );

  xeq_synchronizer u_column_clocked_sync (
    .clk      (clk),
    .async_in (column_clocked),
    .sync_out (column_clocked_sync)
  );

  xeq_synchronizer u_column_off_sync (
    .clk      (clk),
    .async_in (column_off),
    .sync_out (column_off_sync)
  );

  xeq_synchronizer u_offset_pending_sync (
    .clk      (clk),
    .async_in (offset_pending),
    .sync_out (offset_pending_sync)
  );

  xeq_synchronizer u_offset_request_sync (
    .clk      (clk),
    .async_in (offset_request),
    .sync_out (offset_request_sync)
  );

  // Cross into the register domain
  xeq_synchronizer u_power_good_sync (
    .clk      (reg_clk),
    .async_in (pwr_col_good),
    .sync_out (power_good_sync)
  );

  xeq_synchronizer u_column_live_sync (
    .clk      (reg_clk),
    .async_in (column_live),
    .sync_out (column_live_sync)
  );

  xeq_synchronizer u_column_active_sync (
    .clk      (reg_clk),
    .async_in (column_active),
    .sync_out (column_active_sync)
  );

  xeq_synchronizer u_offset_ack_sync (
    .clk      (reg_clk),
    .async_in (offset_ack),
    .sync_out (offset_ack_sync)
  );

  // Register domain
  xeq_register_file u_register_file (
    .reg_clk       (reg_clk),
    .port_rst_n    (port_rst_n),
    .cold_rst_n    (cold_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .power_state   (power_state),
    .column_live   (column_live_sync),
    .power_good    (power_good_sync),
    .offset_busy   (offset_busy),
    .rail_fault    (rail_fault),
    .power_request (power_request),
    .column_offset (offset_written)
  );

  xeq_power_sequencer u_power_sequencer (
    .reg_clk        (reg_clk),
    .cold_rst_n     (cold_rst_n),
    .power_request  (power_request),
    .power_state    (power_state),
    .rail_fault     (rail_fault),
    .power_good     (power_good_sync),
    .column_live    (column_live_sync),
    .column_active  (column_active_sync),
    .power_enable   (power_enable),
    .column_run     (column_run),
    .column_clocked (column_clocked),
    .column_off     (column_off)
  );

  xeq_offset_sender u_offset_sender (
    .reg_clk        (reg_clk),
    .cold_rst_n     (cold_rst_n),
    .column_offset  (offset_written),
    .offset_busy    (offset_busy),
    .offset_pending (offset_pending),
    .offset_hold    (offset_hold),
    .offset_request (offset_request),
    .offset_ack     (offset_ack_sync)
  );

  // Hold the rail on during scan
  assign pwr_col_enable = power_enable || scan_mode;

  // Exchange domain
  xeq_column_control u_column_control (
    .clk            (clk),
    .rst_n          (exchange_rst_n),
    .column_run     (column_run_sync),
    .column_clocked (column_clocked_sync),
    .column_live    (column_live),
    .column_active  (column_active),
    .offset_request (offset_request_sync),
    .offset_pending (offset_pending_sync),
    .offset_hold    (offset_hold),
    .offset_ack     (offset_ack),
    .clock_enable   (clock_enable),
    .drive_enable   (drive_enable),
    .clamp_enable   (clamp_enable),
    .column_rst_n   (column_rst_n),
    .column_offset  (column_offset)
  );

  // Gate the tile clock
  xeq_clock_gate u_column_clock_gate (
    .clk         (clk),
    .enable      (clock_enable || scan_mode),
    .test_enable (scan_enable),
    .gated_clk   (tile_clk)
  );

  xeq_spine_datapath u_spine_datapath (
    .clk                (clk),
    .rst_n              (exchange_rst_n),
    .spine_down_data    (spine_down_data),
    .spine_down_valid   (spine_down_valid),
    .spine_up_data      (spine_up_data),
    .spine_up_valid     (spine_up_valid),
    .spine_sync_req     (spine_sync_req),
    .spine_sync_done    (spine_sync_done),
    .drive_enable       (drive_enable || scan_mode),
    .clamp_enable       (clamp_enable || scan_mode),
    .column_off         (column_off_sync),
    .column_rst_n       (column_rst_n),
    .column_offset      (column_offset),
    .tile_rst_n         (tile_rst_n),
    .tile_column_offset (tile_column_offset),
    .tile_down_data     (tile_down_data),
    .tile_down_valid    (tile_down_valid),
    .tile_sync_down     (tile_sync_down),
    .tile_up_data       (tile_up_data),
    .tile_up_valid      (tile_up_valid),
    .tile_sync_up       (tile_sync_up)
  );

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_head_in;
  assign scan_head_out = '0;

endmodule
