Clock gate cell of drive 2

The late kit update bans sky130_fd_sc_hd__sdlclkp_1. Made with diff -u against the frozen RTL.

--- a/rtl/nvt_clock_gate.sv
+++ b/rtl/nvt_clock_gate.sv
@@ -7,7 +7,7 @@
   output logic gated_clk
 );
 
-  sky130_fd_sc_hd__sdlclkp_1 u_cell (
+  sky130_fd_sc_hd__sdlclkp_2 u_cell (
     .CLK   (clk),
     .GATE  (enable),
     .SCE   (test_enable),
