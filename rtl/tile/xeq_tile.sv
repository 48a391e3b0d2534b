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

  localparam int DEPTH = OFFSET_DEPTH;

  logic                             rst_n_q;
  logic [OFFSET_BITS-1:0]           offset_q;

  logic [DEPTH-1:0]                 entry_enable;
  logic [DEPTH-1:0]                 delay_read;
  logic                             delay_bypass;
  logic [DEPTH-1:0]                 select_read;
  logic                             select_bypass;

  logic [TILE_PORTS*WORD_BITS-1:0]  send_data;
  logic [TILE_PORTS-1:0]            send_valid;
  logic [TILE_PORTS-1:0]            sync_req_q;
  logic [LANES*WORD_BITS-1:0]       up_data_q;
  logic [LANES-1:0]                 up_valid_q;
  logic [LANES*WORD_BITS-1:0]       down_data_q;
  logic [LANES-1:0]                 down_valid_q;

  logic                             sync_req_delayed;
  logic                             sync_done_delayed;
  logic                             sync_up_q;
  logic                             sync_down_q;
  logic [TILE_PORTS-1:0]            sync_done_q;

  // Configuration stage
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    offset_q <= column_offset;
  end

  assign rst_n_out = rst_n_q;
  assign column_offset_out = offset_q;

  xeq_offset_pointers #(
    .DEPTH (DEPTH)
  ) u_pointers (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .column_offset (offset_q),
    .position      (position),
    .entry_enable  (entry_enable),
    .delay_read    (delay_read),
    .delay_bypass  (delay_bypass),
    .select_read   (select_read),
    .select_bypass (select_bypass)
  );

  // Processor ports
  for (genvar p = 0; p < TILE_PORTS; p++) begin : g_port
    xeq_tile_port #(
      .DEPTH (DEPTH)
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .test_enable   (scan_enable),
      .entry_enable  (entry_enable),
      .delay_read    (delay_read),
      .delay_bypass  (delay_bypass),
      .select_read   (select_read),
      .select_bypass (select_bypass),
      .tx_data       (proc_tx_data[WORD_BITS*p +: WORD_BITS]),
      .tx_valid      (proc_tx_valid[p]),
      .rx_select     (proc_rx_select[SELECT_BITS*p +: SELECT_BITS]),
      .sync_req      (proc_sync_req[p]),
      .rx_data       (proc_rx_data[WORD_BITS*p +: WORD_BITS]),
      .rx_valid      (proc_rx_valid[p]),
      .sync_req_q    (sync_req_q[p]),
      .send_data     (send_data[WORD_BITS*p +: WORD_BITS]),
      .send_valid    (send_valid[p]),
      .down_data     (down_data_q),
      .down_valid    (down_valid_q)
    );
  end

  // Up bus stage
  // Own ports take lanes 0 to 3 and the lanes from below move up by four.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      up_data_q <= '0;
      up_valid_q <= '0;
    end else begin
      up_data_q <= {up_in_data, send_data};
      up_valid_q <= {up_in_valid, send_valid};
    end
  end

  assign up_out_data = up_data_q;
  assign up_out_valid = up_valid_q;

  // Down bus stage
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      down_data_q <= '0;
      down_valid_q <= '0;
    end else begin
      down_data_q <= down_in_data;
      down_valid_q <= down_in_valid;
    end
  end

  assign down_out_data = down_data_q;
  assign down_out_valid = down_valid_q;

  // Delay the barrier request and release
  xeq_offset_line #(
    .WIDTH (2),
    .DEPTH (DEPTH)
  ) u_sync_line (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .test_enable  (scan_enable),
    .entry_enable (entry_enable),
    .read_select  (delay_read),
    .bypass       (delay_bypass),
    .line_in      ({sync_down_q, &sync_req_q}),
    .line_out     ({sync_done_delayed, sync_req_delayed})
  );

  // Barrier stage
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sync_up_q <= 1'b0;
      sync_down_q <= 1'b0;
      sync_done_q <= '0;
    end else begin
      sync_up_q <= sync_req_delayed & sync_up_in;
      sync_down_q <= sync_down_in;
      sync_done_q <= {TILE_PORTS{sync_done_delayed}};
    end
  end

  assign sync_up_out = sync_up_q;
  assign sync_down_out = sync_down_q;
  assign proc_sync_done = sync_done_q;

  // Tie off scan until the chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
