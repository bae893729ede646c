module feq_metal_const #(
  parameter VALUE = 0
) (
  output value
);

  // Both tie cells stay in the netlist, so that a metal change can move the
  // output net from one to the other.
  wire high;
  wire low;

  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
