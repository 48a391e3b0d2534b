// Offset sender
module xeq_offset_sender
  import xeq_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   cold_rst_n,

  // register file
  input  logic [OFFSET_BITS-1:0] column_offset,
  output logic                   offset_busy,
  output logic                   offset_pending,

  // exchange domain
  output logic [OFFSET_BITS-1:0] offset_hold,
  output logic                   offset_request,
  input  logic                   offset_ack
);

  logic offset_loaded;
  logic resend;
  logic offset_changed;
  logic idle;
  logic load;

  assign offset_changed = offset_hold != column_offset;
  assign idle = !offset_loaded && !offset_request && !offset_ack;
  assign load = idle && (offset_changed || resend);

  // Run the four-phase handshake
  // The request rises one cycle after the hold value, which stays fixed until the
  // acknowledge has fallen again. A cold reset sends the offset once, because the
  // exchange domain copy has no reset.
  always_ff @(posedge reg_clk) begin
    if (!cold_rst_n) begin
      offset_hold <= '0;
      offset_loaded <= 1'b0;
      offset_request <= 1'b0;
      offset_pending <= 1'b1;
      resend <= 1'b1;
    end else begin
      if (load) begin
        offset_hold <= column_offset;
        resend <= 1'b0;
      end
      offset_loaded <= load;
      offset_request <= offset_loaded || (offset_request && !offset_ack);
      offset_pending <= offset_busy;
    end
  end

  // Report a written offset that is waiting or being copied
  // The registered copy tells the exchange domain to hold the tiles in reset, which covers
  // the gap between two copies when a second write follows the first.
  assign offset_busy = offset_loaded || offset_request || offset_ack || offset_changed || resend;

endmodule
