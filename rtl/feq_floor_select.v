module feq_floor_select (
  input [17:0] variance,
  input [17:0] floor,
  output [17:0] selected
);

  assign selected = (floor > variance) ? floor : variance;

endmodule
