// Offset line
module xeq_offset_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [DEPTH-1:0] entry_enable,
  input  logic [DEPTH-1:0] read_select,
  input  logic             bypass,
  input  logic [WIDTH-1:0] line_in,
  output logic [WIDTH-1:0] line_out
);

  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] entry_term [DEPTH];

  // Write zeros in reset
  assign write_data = rst_n ? line_in : '0;

  // Entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    xeq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    assign entry_term[i] = stored & {WIDTH{read_select[i]}};
  end

  // Read through the selected entry or the bypass
  always_comb begin
    line_out = line_in & {WIDTH{bypass}};
    for (int i = 0; i < DEPTH; i++) begin
      line_out = line_out | entry_term[i];
    end
  end

endmodule
