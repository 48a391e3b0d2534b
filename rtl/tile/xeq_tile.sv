// Exchange tile
module xeq_tile
  import xeq_pkg::*;
(
  input  logic                                 clk,

  // configuration from the north, passed south registered
  input  logic                                 rst_n,
  input  logic [OFFSET_BITS-1:0]               column_offset,
  output logic                                 rst_n_out,
  output logic [OFFSET_BITS-1:0]               column_offset_out,
  input  logic [2:0]                           position,

  // up bus
  input  logic [UP_IN_LANES*WORD_BITS-1:0]     up_in_data,
  input  logic [UP_IN_LANES-1:0]               up_in_valid,
  output logic [LANES*WORD_BITS-1:0]           up_out_data,
  output logic [LANES-1:0]                     up_out_valid,

  // down bus
  input  logic [LANES*WORD_BITS-1:0]           down_in_data,
  input  logic [LANES-1:0]                     down_in_valid,
  output logic [LANES*WORD_BITS-1:0]           down_out_data,
  output logic [LANES-1:0]                     down_out_valid,

  // barrier chain
  input  logic                                 sync_up_in,
  output logic                                 sync_up_out,
  input  logic                                 sync_down_in,
  output logic                                 sync_down_out,

  // processor ports
  input  logic [TILE_PORTS*WORD_BITS-1:0]      proc_tx_data,
  input  logic [TILE_PORTS-1:0]                proc_tx_valid,
  input  logic [TILE_PORTS*SELECT_BITS-1:0]    proc_rx_select,
  input  logic [TILE_PORTS-1:0]                proc_sync_req,
  output logic [TILE_PORTS*WORD_BITS-1:0]      proc_rx_data,
  output logic [TILE_PORTS-1:0]                proc_rx_valid,
  output logic [TILE_PORTS-1:0]                proc_sync_done,

  // scan, stitched after synthesis
  input  logic                                 scan_enable,
  input  logic [TILE_SCAN_CHAINS-1:0]          scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]          scan_out
);

endmodule
