--- a/rtl/cal_registers.sv
+++ b/rtl/cal_registers.sv
@@ -48,7 +48,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = {16'h1D3C, 4'h0, 4'(LANES), 4'h0, 4'(BANKS)};
-  localparam logic [31:0] ID_REVISION = 32'h0000_0010;
+  localparam logic [31:0] ID_REVISION = 32'h0000_0020;
   localparam logic [9:0] REG_SATURATED = 10'h00C;
 
   typedef enum logic [1:0] {
@@ -353,7 +353,7 @@
       if (commit) begin
         iterations <= iterations + 32'd1;
       end
-      if (abandon) begin
+      if (abandon && abandons != 16'hFFFF) begin
         abandons <= abandons + 16'd1;
       end
     end
