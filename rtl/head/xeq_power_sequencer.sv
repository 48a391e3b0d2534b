// Power sequencer
module xeq_power_sequencer (
  input  logic       reg_clk,
  input  logic       cold_rst_n,

  // register file
  input  logic       power_request,
  output logic [2:0] power_state,
  output logic       rail_fault,

  // regulator and exchange domain, inputs synchronized
  input  logic       power_good,
  input  logic       column_live,
  input  logic       column_active,
  output logic       power_enable,
  output logic       column_run,
  output logic       column_clocked,
  output logic       column_off
);

  // Wait long enough for the run drop to reach clk and the column status to come back
  localparam int STOP_WAIT_CYCLES = 4;

  typedef enum logic [2:0] {
    OFF       = 3'd0,
    RAMP_UP   = 3'd1,
    START     = 3'd2,
    ON        = 3'd3,
    STOP      = 3'd4,
    RAMP_DOWN = 3'd5
  } power_state_t;

  power_state_t state;
  power_state_t state_next;
  logic [1:0]   stop_count;
  logic         stop_done;
  logic         column_stop;

  assign rail_fault = (state == START || state == ON) && !power_good;
  assign column_stop = rail_fault || !power_request;

  // Wait in STOP
  always_ff @(posedge reg_clk) begin
    if (state != STOP) begin
      stop_count <= '0;
    end else if (!stop_done) begin
      stop_count <= stop_count + 1'b1;
    end
  end

  assign stop_done = stop_count == 2'(STOP_WAIT_CYCLES - 1);

  // Select the next state
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (power_request) begin
          state_next = RAMP_UP;
        end
      end
      // Wait for the rail even when the request drops, so that RAMP_DOWN never
      // takes a power good sampled before the rail rose as the end of the cycle
      RAMP_UP: begin
        if (power_good) begin
          state_next = power_request ? START : RAMP_DOWN;
        end
      end
      START: begin
        if (column_stop) begin
          state_next = STOP;
        end else if (column_live) begin
          state_next = ON;
        end
      end
      ON: begin
        if (column_stop) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (stop_done && !column_active) begin
          state_next = RAMP_DOWN;
        end
      end
      RAMP_DOWN: begin
        if (!power_good) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = RAMP_DOWN;
      end
    endcase
  end

  // Register the state and its outputs
  always_ff @(posedge reg_clk) begin
    if (!cold_rst_n) begin
      state <= RAMP_DOWN;
      power_enable <= 1'b0;
      column_run <= 1'b0;
      column_clocked <= 1'b0;
      column_off <= 1'b0;
    end else begin
      state <= state_next;
      power_enable <= state_next == RAMP_UP || state_next == START || state_next == ON || state_next == STOP;
      column_run <= state_next == START || state_next == ON;
      column_clocked <= state_next == START || state_next == ON || state_next == STOP;
      column_off <= state_next == OFF;
    end
  end

  assign power_state = state;

endmodule
