// Column control
module xeq_column_control
  import xeq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // power sequencer
  input  logic                   column_run,
  input  logic                   column_clocked,
  output logic                   column_live,
  output logic                   column_active,

  // offset copy
  input  logic                   offset_request,
  input  logic                   offset_pending,
  input  logic [OFFSET_BITS-1:0] offset_hold,
  output logic                   offset_ack,

  // column
  output logic                   clock_enable,
  output logic                   drive_enable,
  output logic                   clamp_enable,
  output logic                   column_rst_n,
  output logic [OFFSET_BITS-1:0] column_offset
);

  // The counter covers the longest of the three waits
  localparam int COUNT_BITS = $clog2(CLAMP_DELAY_CYCLES);

  typedef enum logic [2:0] {
    OFF,
    HOLD,
    FLUSH,
    LIVE,
    DRAIN
  } column_state_t;

  column_state_t          state;
  column_state_t          state_next;
  logic [COUNT_BITS-1:0]  count;
  logic                   hold_done;
  logic                   flush_done;
  logic                   drain_done;

  logic                   offset_ack_q;
  logic [OFFSET_BITS-1:0] offset_staged;
  logic [OFFSET_BITS-1:0] offset_active;
  logic                   offset_quiet;

  // Acknowledge the offset request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_ack_q <= 1'b0;
    end else begin
      offset_ack_q <= offset_request;
    end
  end

  assign offset_ack = offset_ack_q;

  // Capture the held offset
  // The hold value is stable while the synchronized request is 1. The staged copy has no
  // reset, so an exchange reset alone keeps the last written offset.
  always_ff @(posedge clk) begin
    if (offset_request && !offset_ack_q) begin
      offset_staged <= offset_hold;
    end
  end

  // Load the active offset while the tiles are in reset
  always_ff @(posedge clk) begin
    if (state == OFF || state == HOLD || state == DRAIN) begin
      offset_active <= offset_staged;
    end
  end

  assign column_offset = offset_active;
  assign offset_quiet = !offset_pending && !offset_request && !offset_ack_q;

  // Count the cycles in the current state
  always_ff @(posedge clk) begin
    if (!rst_n || state_next != state) begin
      count <= '0;
    end else if (state == HOLD && !offset_quiet) begin
      count <= '0;
    end else if (state == HOLD || state == FLUSH || state == DRAIN) begin
      count <= count + 1'b1;
    end
  end

  assign hold_done = offset_quiet && count == COUNT_BITS'(RESET_HOLD_CYCLES - 1);
  assign flush_done = count == COUNT_BITS'(CLAMP_DELAY_CYCLES - 1);
  assign drain_done = count == COUNT_BITS'(DRAIN_CYCLES - 1);

  // Select the next state
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (column_run) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (!column_run) begin
          state_next = DRAIN;
        end else if (hold_done) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (!column_run) begin
          state_next = DRAIN;
        end else if (flush_done) begin
          state_next = LIVE;
        end
      end
      LIVE: begin
        if (!column_run) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = DRAIN;
      end
    endcase
  end

  // Register the state and its outputs
  // The outputs are decoded from the next state, so they change at the edge where the state does.
  // An exchange reset of a column whose tile clock runs keeps the clock on and holds the
  // tiles in reset, so that their lines and outputs clear during the reset itself. A
  // column that is not to run drains afterwards, because a short reset pulse may not
  // have reached tile 7 yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= column_run ? HOLD : column_clocked ? DRAIN : OFF;
      clock_enable <= column_clocked;
      drive_enable <= column_clocked;
      column_rst_n <= 1'b0;
      clamp_enable <= 1'b0;
      column_live <= 1'b0;
      column_active <= column_clocked;
    end else begin
      state <= state_next;
      clock_enable <= state_next != OFF;
      drive_enable <= state_next != OFF;
      column_rst_n <= state_next == FLUSH || state_next == LIVE;
      clamp_enable <= state_next == LIVE;
      column_live <= state_next == LIVE;
      column_active <= state_next != OFF;
    end
  end

endmodule
