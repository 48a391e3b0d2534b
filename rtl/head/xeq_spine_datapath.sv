// Spine datapath
module xeq_spine_datapath
  import xeq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // exchange spine
  input  logic [LANES*WORD_BITS-1:0] spine_down_data,
  input  logic [LANES-1:0]           spine_down_valid,
  output logic [LANES*WORD_BITS-1:0] spine_up_data,
  output logic [LANES-1:0]           spine_up_valid,
  output logic                       spine_sync_req,
  input  logic                       spine_sync_done,

  // column control
  input  logic                       drive_enable,
  input  logic                       clamp_enable,
  input  logic                       column_off,
  input  logic                       column_rst_n,
  input  logic [OFFSET_BITS-1:0]     column_offset,

  // tile 0
  output logic                       tile_rst_n,
  output logic [OFFSET_BITS-1:0]     tile_column_offset,
  output logic [LANES*WORD_BITS-1:0] tile_down_data,
  output logic [LANES-1:0]           tile_down_valid,
  output logic                       tile_sync_down,
  input  logic [LANES*WORD_BITS-1:0] tile_up_data,
  input  logic [LANES-1:0]           tile_up_valid,
  input  logic                       tile_sync_up
);

  logic [LANES*WORD_BITS-1:0] down_masked;
  logic [LANES*WORD_BITS-1:0] down_data_q;
  logic [LANES-1:0]           down_valid_q;
  logic                       sync_done_q;

  logic [LANES*WORD_BITS-1:0] clamped_data;
  logic [LANES-1:0]           clamped_valid;
  logic                       clamped_sync;
  logic [LANES*WORD_BITS-1:0] up_data_q;
  logic [LANES-1:0]           up_valid_q;
  logic                       sync_req_q;

  // Zero the data of invalid down words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_down_lane
    assign down_masked[WORD_BITS*lane +: WORD_BITS] = spine_down_data[WORD_BITS*lane +: WORD_BITS] & {WORD_BITS{spine_down_valid[lane]}};
  end

  // Register the spine inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_data_q <= '0;
      down_valid_q <= '0;
      sync_done_q <= 1'b0;
    end else begin
      down_data_q <= down_masked;
      down_valid_q <= spine_down_valid;
      sync_done_q <= spine_sync_done;
    end
  end

  // Force zero towards tile 0
  assign tile_down_data = down_data_q & {LANES*WORD_BITS{drive_enable}};
  assign tile_down_valid = down_valid_q & {LANES{drive_enable}};
  assign tile_sync_down = sync_done_q & drive_enable;
  assign tile_column_offset = column_offset & {OFFSET_BITS{drive_enable}};
  assign tile_rst_n = column_rst_n & drive_enable;

  // Clamp the tile outputs
  // The clamps are the first cells on these nets because the tile rail can be off.
  xeq_clamp #(
    .WIDTH (LANES*LANE_BITS + 1)
  ) u_clamp (
    .data_in  ({tile_sync_up, tile_up_valid, tile_up_data}),
    .enable   (clamp_enable),
    .data_out ({clamped_sync, clamped_valid, clamped_data})
  );

  // Register the spine outputs
  // The barrier request is held at 1 while the column is off so that it never holds up the chip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_data_q <= '0;
      up_valid_q <= '0;
      sync_req_q <= 1'b0;
    end else begin
      up_data_q <= clamped_data;
      up_valid_q <= clamped_valid;
      sync_req_q <= clamped_sync | column_off;
    end
  end

  assign spine_up_data = up_data_q;
  assign spine_up_valid = up_valid_q;
  assign spine_sync_req = sync_req_q;

endmodule
