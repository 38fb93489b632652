--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -152,7 +152,7 @@ module four_state_tb;
   // Read the ID register once the core is out of reset
   task automatic read_id();
     logic [31:0] expected;
-    expected = {16'h1D3C, 4'd0, 4'(LANES), 4'd1, 4'(BANKS)};
+    expected = {16'h1D3C, 4'd0, 4'(LANES), 4'd2, 4'(BANKS)};
     @(posedge pclk);
     #100;
     apb_psel = 1'b1;
