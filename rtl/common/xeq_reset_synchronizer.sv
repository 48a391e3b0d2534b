// Reset synchronizer
module xeq_reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Assert and release through both stages, since no scan flop has an asynchronous reset
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
