diff -ruN a/rtl/feq_floor_select.v b/rtl/feq_floor_select.v
--- a/rtl/feq_floor_select.v
+++ b/rtl/feq_floor_select.v
@@ -0,0 +1,9 @@
+module feq_floor_select (
+  input [17:0] variance,
+  input [17:0] floor,
+  output [17:0] selected
+);
+
+  assign selected = (floor > variance) ? floor : variance;
+
+endmodule
diff -ruN a/rtl/feq_lane.v b/rtl/feq_lane.v
--- a/rtl/feq_lane.v
+++ b/rtl/feq_lane.v
@@ -12,6 +12,7 @@
   input noise_en,
   input [3:0] mu_shift,
   input [3:0] noise_shift,
+  input [17:0] var_floor,
   input signed [11:0] pilot_i,
   input signed [11:0] pilot_q,
   input s3_valid,
@@ -330,6 +331,7 @@
     .s9_valid(s9_valid),
     .s10_valid(s10_valid),
     .noise_shift(noise_shift),
+    .var_floor(var_floor),
     .er(er),
     .ei(ei),
     .variance(s7_state[45:28]),
diff -ruN a/rtl/feq_noise.v b/rtl/feq_noise.v
--- a/rtl/feq_noise.v
+++ b/rtl/feq_noise.v
@@ -8,6 +8,7 @@
   input s9_valid,
   input s10_valid,
   input [3:0] noise_shift,
+  input [17:0] var_floor,
   input signed [12:0] er,
   input signed [12:0] ei,
   input [17:0] variance,
@@ -57,8 +58,16 @@
 
   assign variance_next = refresh ? averaged : variance;
 
-  // normalize z = max(v, 1) to 2^17 <= z * 2^xs < 2^18
-  wire [17:0] z = (s8_variance == 18'd0) ? 18'd1 : s8_variance;
+  // floor on the variance
+  wire [17:0] floored;
+  feq_floor_select u_floor (
+    .variance(s8_variance),
+    .floor(var_floor),
+    .selected(floored)
+  );
+
+  // normalize z = max(v, floor, 1) to 2^17 <= z * 2^xs < 2^18
+  wire [17:0] z = (floored == 18'd0) ? 18'd1 : floored;
   wire shift_16 = (z[17:2] == 16'd0);
   wire [17:0] z_16 = shift_16 ? {z[1:0], 16'd0} : z;
   wire shift_8 = (z_16[17:10] == 8'd0);
diff -ruN a/rtl/feq_regs.v b/rtl/feq_regs.v
--- a/rtl/feq_regs.v
+++ b/rtl/feq_regs.v
@@ -32,6 +32,7 @@
   output reg [3:0] hdr_symbols_reg,
   output reg [17:0] init_var,
   output reg [17:0] init_scale,
+  output reg [17:0] var_floor,
 
   output reg table_req,
   output reg [10:0] table_addr,
@@ -58,6 +59,7 @@
   localparam [3:0] INDEX_INIT_SCALE = 4'd6;
   localparam [3:0] INDEX_CMD = 4'd7;
   localparam [3:0] INDEX_STATUS = 4'd8;
+  localparam [3:0] INDEX_VAR_FLOOR = 4'd10;
 
   localparam [1:0] RESP_OKAY = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
@@ -66,7 +68,7 @@
   wire write_in_registers = (s_axi_awaddr[15:6] == 10'd0) & (s_axi_awaddr[1:0] == 2'd0);
   wire write_in_table = s_axi_awaddr[15:13] == 3'b001;
   wire [3:0] write_index = s_axi_awaddr[5:2];
-  wire write_allowed = write_in_registers & (write_index >= INDEX_CTRL) & (write_index <= INDEX_CMD);
+  wire write_allowed = write_in_registers & (((write_index >= INDEX_CTRL) & (write_index <= INDEX_CMD)) | (write_index == INDEX_VAR_FLOOR));
 
   // write channel
   // the ready outputs come from registers, because the 9 ns budgets at both
@@ -135,6 +137,7 @@
   wire frame_write = register_write & (write_index == INDEX_FRAME);
   wire init_var_write = register_write & (write_index == INDEX_INIT_VAR);
   wire init_scale_write = register_write & (write_index == INDEX_INIT_SCALE);
+  wire var_floor_write = register_write & (write_index == INDEX_VAR_FLOOR);
   wire command_write = register_write & (write_index == INDEX_CMD) & s_axi_wstrb[0];
 
   // CTRL
@@ -226,6 +229,20 @@
     end
   end
 
+  // VAR_FLOOR
+  always @(posedge cfg_clk or negedge cfg_rst_n) begin
+    if (!cfg_rst_n) begin
+      var_floor <= 18'h00001;
+    end else if (var_floor_write) begin
+      if (s_axi_wstrb[0])
+        var_floor[7:0] <= s_axi_wdata[7:0];
+      if (s_axi_wstrb[1])
+        var_floor[15:8] <= s_axi_wdata[15:8];
+      if (s_axi_wstrb[2])
+        var_floor[17:16] <= s_axi_wdata[17:16];
+    end
+  end
+
   // CMD requests
   // a request is raised only while its own ack is low, so a command written
   // while the previous handshake returns is dropped rather than run twice
@@ -253,7 +270,7 @@
   // read address decode
   wire read_in_registers = (s_axi_araddr[15:6] == 10'd0) & (s_axi_araddr[1:0] == 2'd0);
   wire [3:0] read_index = s_axi_araddr[5:2];
-  wire read_allowed = read_in_registers & (read_index <= INDEX_STATUS);
+  wire read_allowed = read_in_registers & ((read_index <= INDEX_STATUS) | (read_index == INDEX_VAR_FLOOR));
   wire read_accept = s_axi_arready & s_axi_arvalid;
 
   reg [31:0] read_word;
@@ -271,6 +288,7 @@
         INDEX_INIT_SCALE: read_word[17:0] = init_scale;
         INDEX_CMD: read_word[1:0] = {flush_busy, sweep_busy};
         INDEX_STATUS: read_word = status;
+        INDEX_VAR_FLOOR: read_word[17:0] = var_floor;
         default: read_word = 32'd0;
       endcase
     end
diff -ruN a/rtl/hussar_feq.v b/rtl/hussar_feq.v
--- a/rtl/hussar_feq.v
+++ b/rtl/hussar_feq.v
@@ -77,6 +77,7 @@
   wire [3:0] hdr_symbols_reg;
   wire [17:0] init_var;
   wire [17:0] init_scale;
+  wire [17:0] var_floor;
   wire table_req;
   wire [10:0] table_addr;
   wire [31:0] table_data;
@@ -120,6 +121,7 @@
     .hdr_symbols_reg(hdr_symbols_reg),
     .init_var(init_var),
     .init_scale(init_scale),
+    .var_floor(var_floor),
     .table_req(table_req),
     .table_addr(table_addr),
     .table_data(table_data),
@@ -366,6 +368,7 @@
         .noise_en(noise_en),
         .mu_shift(mu_shift),
         .noise_shift(noise_shift),
+        .var_floor(var_floor),
         .pilot_i(pilot_i),
         .pilot_q(pilot_q),
         .s3_valid(s3_valid),
