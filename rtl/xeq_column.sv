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

  localparam int TILE_WORD_BITS = TILE_PORTS * WORD_BITS;
  localparam int TILE_SELECT_BITS = TILE_PORTS * SELECT_BITS;

  // south-bound nets, indexed by the tile they enter
  logic                                        tile_clk;
  logic [TILES-1:0]                            chain_rst_n;
  logic [TILES-1:0][OFFSET_BITS-1:0]           chain_offset;
  logic [TILES-1:0][LANES*WORD_BITS-1:0]       down_data;
  logic [TILES-1:0][LANES-1:0]                 down_valid;
  logic [TILES-1:0]                            sync_down;

  // north-bound nets, indexed by the tile they enter
  logic [TILES-1:0][UP_IN_LANES*WORD_BITS-1:0] up_data;
  logic [TILES-1:0][UP_IN_LANES-1:0]           up_valid;
  logic [TILES-1:0]                            sync_up;
  logic [LANES*WORD_BITS-1:0]                  head_up_data;
  logic [LANES-1:0]                            head_up_valid;
  logic                                        head_sync_up;

  // top lanes of tiles 1 to 7, shifted out past the lanes of the tile above
  logic [TILES-1:1][TILE_WORD_BITS-1:0]        unused_up_data;
  logic [TILES-1:1][TILE_PORTS-1:0]            unused_up_valid;

  // Head
  xeq_head u_head (
    .clk                (clk),
    .rst_n              (rst_n),
    .spine_down_data    (spine_down_data),
    .spine_down_valid   (spine_down_valid),
    .spine_up_data      (spine_up_data),
    .spine_up_valid     (spine_up_valid),
    .spine_sync_req     (spine_sync_req),
    .spine_sync_done    (spine_sync_done),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .pwr_col_enable     (pwr_col_enable),
    .pwr_col_good       (pwr_col_good),
    .scan_enable        (scan_enable),
    .scan_mode          (scan_mode),
    .scan_head_in       (scan_head_in),
    .scan_head_out      (scan_head_out),
    .tile_clk           (tile_clk),
    .tile_rst_n         (chain_rst_n[0]),
    .tile_column_offset (chain_offset[0]),
    .tile_down_data     (down_data[0]),
    .tile_down_valid    (down_valid[0]),
    .tile_sync_down     (sync_down[0]),
    .tile_up_data       (head_up_data),
    .tile_up_valid      (head_up_valid),
    .tile_sync_up       (head_sync_up)
  );

  // Terminate the up bus at tile 7
  assign up_data[TILES-1] = '0;
  assign up_valid[TILES-1] = '0;
  assign sync_up[TILES-1] = 1'b1;

  // Tiles, tile 0 next to the head
  xeq_tile u_tile_0 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[0]),
    .column_offset     (chain_offset[0]),
    .rst_n_out         (chain_rst_n[1]),
    .column_offset_out (chain_offset[1]),
    .position          (3'd0),
    .up_in_data        (up_data[0]),
    .up_in_valid       (up_valid[0]),
    .up_out_data       (head_up_data),
    .up_out_valid      (head_up_valid),
    .down_in_data      (down_data[0]),
    .down_in_valid     (down_valid[0]),
    .down_out_data     (down_data[1]),
    .down_out_valid    (down_valid[1]),
    .sync_up_in        (sync_up[0]),
    .sync_up_out       (head_sync_up),
    .sync_down_in      (sync_down[0]),
    .sync_down_out     (sync_down[1]),
    .proc_tx_data      (proc_tx_data[0*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[0*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[0*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[0*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[0*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[0*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[0*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  xeq_tile u_tile_1 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[1]),
    .column_offset     (chain_offset[1]),
    .rst_n_out         (chain_rst_n[2]),
    .column_offset_out (chain_offset[2]),
    .position          (3'd1),
    .up_in_data        (up_data[1]),
    .up_in_valid       (up_valid[1]),
    .up_out_data       ({unused_up_data[1], up_data[0]}),
    .up_out_valid      ({unused_up_valid[1], up_valid[0]}),
    .down_in_data      (down_data[1]),
    .down_in_valid     (down_valid[1]),
    .down_out_data     (down_data[2]),
    .down_out_valid    (down_valid[2]),
    .sync_up_in        (sync_up[1]),
    .sync_up_out       (sync_up[0]),
    .sync_down_in      (sync_down[1]),
    .sync_down_out     (sync_down[2]),
    .proc_tx_data      (proc_tx_data[1*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[1*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[1*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[1*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[1*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[1*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[1*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  xeq_tile u_tile_2 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[2]),
    .column_offset     (chain_offset[2]),
    .rst_n_out         (chain_rst_n[3]),
    .column_offset_out (chain_offset[3]),
    .position          (3'd2),
    .up_in_data        (up_data[2]),
    .up_in_valid       (up_valid[2]),
    .up_out_data       ({unused_up_data[2], up_data[1]}),
    .up_out_valid      ({unused_up_valid[2], up_valid[1]}),
    .down_in_data      (down_data[2]),
    .down_in_valid     (down_valid[2]),
    .down_out_data     (down_data[3]),
    .down_out_valid    (down_valid[3]),
    .sync_up_in        (sync_up[2]),
    .sync_up_out       (sync_up[1]),
    .sync_down_in      (sync_down[2]),
    .sync_down_out     (sync_down[3]),
    .proc_tx_data      (proc_tx_data[2*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[2*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[2*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[2*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[2*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[2*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[2*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  xeq_tile u_tile_3 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[3]),
    .column_offset     (chain_offset[3]),
    .rst_n_out         (chain_rst_n[4]),
    .column_offset_out (chain_offset[4]),
    .position          (3'd3),
    .up_in_data        (up_data[3]),
    .up_in_valid       (up_valid[3]),
    .up_out_data       ({unused_up_data[3], up_data[2]}),
    .up_out_valid      ({unused_up_valid[3], up_valid[2]}),
    .down_in_data      (down_data[3]),
    .down_in_valid     (down_valid[3]),
    .down_out_data     (down_data[4]),
    .down_out_valid    (down_valid[4]),
    .sync_up_in        (sync_up[3]),
    .sync_up_out       (sync_up[2]),
    .sync_down_in      (sync_down[3]),
    .sync_down_out     (sync_down[4]),
    .proc_tx_data      (proc_tx_data[3*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[3*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[3*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[3*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[3*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[3*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[3*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  xeq_tile u_tile_4 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[4]),
    .column_offset     (chain_offset[4]),
    .rst_n_out         (chain_rst_n[5]),
    .column_offset_out (chain_offset[5]),
    .position          (3'd4),
    .up_in_data        (up_data[4]),
    .up_in_valid       (up_valid[4]),
    .up_out_data       ({unused_up_data[4], up_data[3]}),
    .up_out_valid      ({unused_up_valid[4], up_valid[3]}),
    .down_in_data      (down_data[4]),
    .down_in_valid     (down_valid[4]),
    .down_out_data     (down_data[5]),
    .down_out_valid    (down_valid[5]),
    .sync_up_in        (sync_up[4]),
    .sync_up_out       (sync_up[3]),
    .sync_down_in      (sync_down[4]),
    .sync_down_out     (sync_down[5]),
    .proc_tx_data      (proc_tx_data[4*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[4*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[4*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[4*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[4*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[4*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[4*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  xeq_tile u_tile_5 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[5]),
    .column_offset     (chain_offset[5]),
    .rst_n_out         (chain_rst_n[6]),
    .column_offset_out (chain_offset[6]),
    .position          (3'd5),
    .up_in_data        (up_data[5]),
    .up_in_valid       (up_valid[5]),
    .up_out_data       ({unused_up_data[5], up_data[4]}),
    .up_out_valid      ({unused_up_valid[5], up_valid[4]}),
    .down_in_data      (down_data[5]),
    .down_in_valid     (down_valid[5]),
    .down_out_data     (down_data[6]),
    .down_out_valid    (down_valid[6]),
    .sync_up_in        (sync_up[5]),
    .sync_up_out       (sync_up[4]),
    .sync_down_in      (sync_down[5]),
    .sync_down_out     (sync_down[6]),
    .proc_tx_data      (proc_tx_data[5*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[5*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[5*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[5*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[5*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[5*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[5*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  xeq_tile u_tile_6 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[6]),
    .column_offset     (chain_offset[6]),
    .rst_n_out         (chain_rst_n[7]),
    .column_offset_out (chain_offset[7]),
    .position          (3'd6),
    .up_in_data        (up_data[6]),
    .up_in_valid       (up_valid[6]),
    .up_out_data       ({unused_up_data[6], up_data[5]}),
    .up_out_valid      ({unused_up_valid[6], up_valid[5]}),
    .down_in_data      (down_data[6]),
    .down_in_valid     (down_valid[6]),
    .down_out_data     (down_data[7]),
    .down_out_valid    (down_valid[7]),
    .sync_up_in        (sync_up[6]),
    .sync_up_out       (sync_up[5]),
    .sync_down_in      (sync_down[6]),
    .sync_down_out     (sync_down[7]),
    .proc_tx_data      (proc_tx_data[6*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[6*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[6*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[6*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[6*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[6*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[6*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Leave the south-bound outputs of the last tile open
  /* verilator lint_off PINCONNECTEMPTY */
  xeq_tile u_tile_7 (
    .clk               (tile_clk),
    .rst_n             (chain_rst_n[7]),
    .column_offset     (chain_offset[7]),
    .rst_n_out         (),
    .column_offset_out (),
    .position          (3'd7),
    .up_in_data        (up_data[7]),
    .up_in_valid       (up_valid[7]),
    .up_out_data       ({unused_up_data[7], up_data[6]}),
    .up_out_valid      ({unused_up_valid[7], up_valid[6]}),
    .down_in_data      (down_data[7]),
    .down_in_valid     (down_valid[7]),
    .down_out_data     (),
    .down_out_valid    (),
    .sync_up_in        (sync_up[7]),
    .sync_up_out       (sync_up[6]),
    .sync_down_in      (sync_down[7]),
    .sync_down_out     (),
    .proc_tx_data      (proc_tx_data[7*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_tx_valid     (proc_tx_valid[7*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_select    (proc_rx_select[7*TILE_SELECT_BITS +: TILE_SELECT_BITS]),
    .proc_sync_req     (proc_sync_req[7*TILE_PORTS +: TILE_PORTS]),
    .proc_rx_data      (proc_rx_data[7*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .proc_rx_valid     (proc_rx_valid[7*TILE_PORTS +: TILE_PORTS]),
    .proc_sync_done    (proc_sync_done[7*TILE_PORTS +: TILE_PORTS]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_tile_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_tile_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
