// Netlist with a cell that the kit does not have
module unmodelled (a, y);
  input a;
  output y;
  wire inverted;
  INVx1_ASAP7_75t_L u_first (.A(a), .Y(inverted));
  INVx9_ASAP7_75t_L u_second (.A(inverted), .Y(y));
endmodule
