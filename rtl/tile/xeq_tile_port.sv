// Tile processor port
module xeq_tile_port
  import xeq_pkg::*;
#(
  parameter int DEPTH = OFFSET_DEPTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // offset line pointers
  input  logic [DEPTH-1:0]           entry_enable,
  input  logic [DEPTH-1:0]           delay_read,
  input  logic                       delay_bypass,
  input  logic [DEPTH-1:0]           select_read,
  input  logic                       select_bypass,

  // processor side
  input  logic [WORD_BITS-1:0]       tx_data,
  input  logic                       tx_valid,
  input  logic [SELECT_BITS-1:0]     rx_select,
  input  logic                       sync_req,
  output logic [WORD_BITS-1:0]       rx_data,
  output logic                       rx_valid,
  output logic                       sync_req_q,

  // bus side
  output logic [WORD_BITS-1:0]       send_data,
  output logic                       send_valid,
  input  logic [LANES*WORD_BITS-1:0] down_data,
  input  logic [LANES-1:0]           down_valid
);

  logic [WORD_BITS-1:0]   tx_data_q;
  logic                   tx_valid_q;
  logic [SELECT_BITS-1:0] select_q;
  logic                   select_valid_q;
  logic [SELECT_BITS-1:0] select_delayed;
  logic                   select_valid_delayed;
  logic [WORD_BITS-1:0]   crossbar_data;
  logic                   crossbar_valid;
  logic [WORD_BITS-1:0]   receive_data;
  logic                   receive_valid;

  // Register the processor inputs
  // Words without valid are stored as zero. A select carries its own valid bit, so
  // that a select taken during reset picks no lane rather than lane 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data_q <= '0;
      tx_valid_q <= 1'b0;
      select_q <= '0;
      select_valid_q <= 1'b0;
      sync_req_q <= 1'b0;
    end else begin
      tx_data_q <= tx_valid ? tx_data : '0;
      tx_valid_q <= tx_valid;
      select_q <= rx_select;
      select_valid_q <= 1'b1;
      sync_req_q <= sync_req;
    end
  end

  // Delay the send word
  xeq_offset_line #(
    .WIDTH (LANE_BITS),
    .DEPTH (DEPTH)
  ) u_send_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .entry_enable (entry_enable),
    .read_select  (delay_read),
    .bypass       (delay_bypass),
    .line_in      ({tx_valid_q, tx_data_q}),
    .line_out     ({send_valid, send_data})
  );

  // Delay the lane select
  xeq_offset_line #(
    .WIDTH (SELECT_BITS + 1),
    .DEPTH (DEPTH)
  ) u_select_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .entry_enable (entry_enable),
    .read_select  (select_read),
    .bypass       (select_bypass),
    .line_in      ({select_valid_q, select_q}),
    .line_out     ({select_valid_delayed, select_delayed})
  );

  xeq_receive_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .select       (select_delayed),
    .select_valid (select_valid_delayed),
    .down_data    (down_data),
    .down_valid   (down_valid),
    .rx_data      (crossbar_data),
    .rx_valid     (crossbar_valid)
  );

  // Delay the received word
  xeq_offset_line #(
    .WIDTH (LANE_BITS),
    .DEPTH (DEPTH)
  ) u_receive_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .entry_enable (entry_enable),
    .read_select  (delay_read),
    .bypass       (delay_bypass),
    .line_in      ({crossbar_valid, crossbar_data}),
    .line_out     ({receive_valid, receive_data})
  );

  // Register the processor output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_data <= '0;
      rx_valid <= 1'b0;
    end else begin
      rx_data <= receive_data;
      rx_valid <= receive_valid;
    end
  end

endmodule
