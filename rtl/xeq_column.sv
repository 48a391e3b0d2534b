// Exchange column
module xeq_column
  import xeq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // exchange spine
  input  logic [LANES*WORD_BITS-1:0]           spine_down_data,
  input  logic [LANES-1:0]                     spine_down_valid,
  output logic [LANES*WORD_BITS-1:0]           spine_up_data,
  output logic [LANES-1:0]                     spine_up_valid,
  output logic                                 spine_sync_req,
  input  logic                                 spine_sync_done,

  // processor ports, indexed by 4 x tile + port
  input  logic [PROCESSORS*WORD_BITS-1:0]      proc_tx_data,
  input  logic [PROCESSORS-1:0]                proc_tx_valid,
  input  logic [PROCESSORS*SELECT_BITS-1:0]    proc_rx_select,
  input  logic [PROCESSORS-1:0]                proc_sync_req,
  output logic [PROCESSORS*WORD_BITS-1:0]      proc_rx_data,
  output logic [PROCESSORS-1:0]                proc_rx_valid,
  output logic [PROCESSORS-1:0]                proc_sync_done,

  // register port
  input  logic                                 reg_clk,
  input  logic                                 reg_rst_n,
  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [7:0]                           reg_addr,
  input  logic [31:0]                          reg_wdata,
  output logic                                 reg_ack,
  output logic [31:0]                          reg_rdata,

  // tile rail regulator
  output logic                                 pwr_col_enable,
  input  logic                                 pwr_col_good,

  // scan
  input  logic                                 scan_enable,
  input  logic                                 scan_mode,
  input  logic [HEAD_SCAN_CHAINS-1:0]          scan_head_in,
  output logic [HEAD_SCAN_CHAINS-1:0]          scan_head_out,
  input  logic [TILES*TILE_SCAN_CHAINS-1:0]    scan_tile_in,
  output logic [TILES*TILE_SCAN_CHAINS-1:0]    scan_tile_out
);

endmodule
