module feq_normalize (
  input [17:0] value,
  output [16:0] divisor,
  output [4:0] exponent
);

  // z = max(value, 1), shifted to 2^17 <= z * 2^xs < 2^18
  wire [17:0] z = (value == 18'd0) ? 18'd1 : value;
  wire shift_16 = (z[17:2] == 16'd0);
  wire [17:0] z_16 = shift_16 ? {z[1:0], 16'd0} : z;
  wire shift_8 = (z_16[17:10] == 8'd0);
  wire [17:0] z_8 = shift_8 ? {z_16[9:0], 8'd0} : z_16;
  wire shift_4 = (z_8[17:14] == 4'd0);
  wire [17:0] z_4 = shift_4 ? {z_8[13:0], 4'd0} : z_8;
  wire shift_2 = (z_4[17:16] == 2'd0);
  wire [17:0] z_2 = shift_2 ? {z_4[15:0], 2'd0} : z_4;
  wire shift_1 = ~z_2[17];

  assign divisor = shift_1 ? z_2[15:0] << 1 : z_2[16:0];
  assign exponent = {shift_16, shift_8, shift_4, shift_2, shift_1};

endmodule
