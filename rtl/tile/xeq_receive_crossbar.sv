// Receive crossbar
module xeq_receive_crossbar
  import xeq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SELECT_BITS-1:0]     select,
  input  logic                       select_valid,
  input  logic [LANES*WORD_BITS-1:0] down_data,
  input  logic [LANES-1:0]           down_valid,
  output logic [WORD_BITS-1:0]       rx_data,
  output logic                       rx_valid
);

  logic [LANES-1:0]     select_onehot_q;
  logic [WORD_BITS-1:0] lane_data;
  logic                 lane_valid;

  // Decode the select a cycle ahead to keep it off the lane path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_onehot_q <= '0;
    end else begin
      select_onehot_q <= LANES'(select_valid) << select;
    end
  end

  // Pick the selected lane
  always_comb begin
    lane_data = '0;
    lane_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data = lane_data | (down_data[WORD_BITS*lane +: WORD_BITS] & {WORD_BITS{select_onehot_q[lane]}});
      lane_valid = lane_valid | (down_valid[lane] & select_onehot_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_data <= '0;
      rx_valid <= 1'b0;
    end else begin
      rx_data <= lane_data;
      rx_valid <= lane_valid;
    end
  end

endmodule
