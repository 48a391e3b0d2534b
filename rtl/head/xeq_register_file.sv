// Register file
module xeq_register_file
  import xeq_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   port_rst_n,
  input  logic                   cold_rst_n,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // status
  input  logic [2:0]             power_state,
  input  logic                   column_live,
  input  logic                   power_good,
  input  logic                   offset_busy,
  input  logic                   rail_fault,

  // control
  output logic                   power_request,
  output logic [OFFSET_BITS-1:0] column_offset
);

  localparam logic [7:0] IDENT_ADDR = 8'h00;
  localparam logic [7:0] POWER_CONTROL_ADDR = 8'h01;
  localparam logic [7:0] COLUMN_OFFSET_ADDR = 8'h02;
  localparam logic [7:0] STATUS_ADDR = 8'h03;

  // ASCII "XE"
  localparam logic [15:0] IDENT_CODE = 16'h5845;

  logic        accept;
  logic        power_control_write;
  logic        column_offset_write;
  logic        offset_legal;
  logic        offset_refused;
  logic        power_fault;
  logic [31:0] read_data;

  assign accept = reg_req && !reg_ack && port_rst_n;
  assign power_control_write = accept && reg_write && reg_addr == POWER_CONTROL_ADDR;
  assign column_offset_write = accept && reg_write && reg_addr == COLUMN_OFFSET_ADDR;
  assign offset_legal = reg_wdata <= 32'(MAX_COLUMN_OFFSET);

  // Select the read data
  always_comb begin
    case (reg_addr)
      IDENT_ADDR: begin
        read_data = {IDENT_CODE, 8'(MAX_COLUMN_OFFSET), 8'(OFFSET_DEPTH)};
      end
      POWER_CONTROL_ADDR: begin
        read_data = {31'b0, power_request};
      end
      COLUMN_OFFSET_ADDR: begin
        read_data = {{(32 - OFFSET_BITS){1'b0}}, column_offset};
      end
      STATUS_ADDR: begin
        read_data = {24'b0, power_fault, offset_refused, offset_busy, power_good, column_live, power_state};
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // Acknowledge and return read data
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= accept;
      reg_rdata <= accept && !reg_write ? read_data : '0;
    end
  end

  // Update the control registers
  // A rail fault takes priority over a write in the same cycle.
  always_ff @(posedge reg_clk) begin
    if (!cold_rst_n) begin
      power_request <= 1'b0;
      column_offset <= '0;
    end else begin
      if (rail_fault) begin
        power_request <= 1'b0;
      end else if (power_control_write) begin
        power_request <= reg_wdata[0];
      end
      if (column_offset_write && offset_legal) begin
        column_offset <= reg_wdata[OFFSET_BITS-1:0];
      end
    end
  end

  // Update the status flags
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      offset_refused <= 1'b0;
      power_fault <= 1'b0;
    end else begin
      if (column_offset_write) begin
        offset_refused <= !offset_legal;
      end
      if (rail_fault) begin
        power_fault <= 1'b1;
      end else if (power_control_write && reg_wdata[0]) begin
        power_fault <= 1'b0;
      end
    end
  end

endmodule
