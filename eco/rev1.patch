Release 1.1: the ID register carries metal revision 1, and the bench expects it.
scan_out is held low in functional mode, so the setup exception to it there goes.

--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -41,7 +41,9 @@
   localparam logic [11:0] ADDRESS_COEF_DATA    = 12'h010;
   localparam logic [11:0] ADDRESS_COEF_CMD     = 12'h018;
 
-  localparam logic [31:0] IDENTITY = 32'h43485A00 + 32'(LANES);
+  // metal revision: 0 for the base layers, 1 for the first metal-only change
+  localparam int REVISION = 1;
+  localparam logic [31:0] IDENTITY = 32'h43485A00 + 32'(REVISION << 4) + 32'(LANES);
 
   typedef enum logic [1:0] {
     IDLE,
--- a/tb/chz_tb.sv
+++ b/tb/chz_tb.sv
@@ -40,7 +40,9 @@
   localparam logic [11:0] REG_COEF_DATA = 12'h010;
   localparam logic [11:0] REG_COEF_CMD = 12'h018;
 
-  localparam logic [31:0] ID_BASE = 32'h4348_5A00;
+  // metal revision of the layout: 0 for the base layers, 1 for the first metal-only change
+  localparam int REVISION = 1;
+  localparam logic [31:0] ID_BASE = 32'h4348_5A00 + 32'(REVISION << 4);
   localparam logic [31:0] OFDM_EN = 32'h1;
   localparam logic [31:0] SCQAM_EN = 32'h2;
   localparam logic [31:0] ARMED = 32'h01;
--- a/constraints/chz_func.sdc
+++ b/constraints/chz_func.sdc
@@ -92,8 +92,6 @@
 set_output_delay {*}$cfg -min 0 $scan_out_cfg
 # scan_in feeds only the scan inputs of the flops, which scan_en ignores in this mode, so setup is left to the shift mode and hold stays
 set_false_path -setup -from [get_ports {scan_in[*]}]
-# scan_out carries chain data that nothing samples in this mode, so setup is left to the shift mode and hold stays
-set_false_path -setup -to [get_ports {scan_out[*]}]
 
 # register port crossings
 set request [delete_from_list [get_cells {u_regs.request*}] [get_cells {u_regs.request_sync.*}]]
