// Simulation model of the kit's INVx1 inverter
module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
