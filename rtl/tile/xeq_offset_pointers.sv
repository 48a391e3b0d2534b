// Offset line pointers
module xeq_offset_pointers
  import xeq_pkg::*;
#(
  parameter int DEPTH = OFFSET_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [OFFSET_BITS-1:0] column_offset,
  input  logic [2:0]             position,
  output logic [DEPTH-1:0]       entry_enable,
  output logic [DEPTH-1:0]       delay_read,
  output logic                   delay_bypass,
  output logic [DEPTH-1:0]       select_read,
  output logic                   select_bypass
);

  localparam int DELAY_BITS = OFFSET_BITS + 1;

  logic [DELAY_BITS-1:0] delay;
  logic [DEPTH-1:0]      delay_start;
  logic [DEPTH-1:0]      select_start;
  logic [DEPTH-1:0]      write_pointer;

  // Derive the send and receive delay
  assign delay = DELAY_BITS'(column_offset) + DELAY_BITS'(TILES - 1) - DELAY_BITS'(position);

  // Start both rings against write entry 0
  // A delay of DEPTH reads the entry being written, which still holds the word
  // from DEPTH cycles before. The select line delays by DEPTH minus the delay,
  // so its ring starts on entry delay and bypasses when the delay is DEPTH.
  for (genvar i = 0; i < DEPTH; i++) begin : g_start
    localparam int DELAY_AT_ENTRY = (i == 0) ? DEPTH : DEPTH - i;

    assign delay_start[i] = (delay == DELAY_BITS'(DELAY_AT_ENTRY));
    assign select_start[i] = (delay == DELAY_BITS'(i));
  end

  // Load in reset, rotate together afterwards
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      delay_read <= delay_start;
      delay_bypass <= (delay == '0);
      select_read <= select_start;
      select_bypass <= (delay == DELAY_BITS'(DEPTH));
    end else begin
      write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      delay_read <= {delay_read[DEPTH-2:0], delay_read[DEPTH-1]};
      select_read <= {select_read[DEPTH-2:0], select_read[DEPTH-1]};
    end
  end

  // Open every entry gate in reset so the lines are cleared
  assign entry_enable = write_pointer | {DEPTH{!rst_n}};

endmodule
