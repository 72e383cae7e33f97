diff --git a/rtl/apb_interface.sv b/rtl/apb_interface.sv
index a614f9f..869c298 100644
--- a/rtl/apb_interface.sv
+++ b/rtl/apb_interface.sv
@@ -21,7 +21,7 @@ module apb_interface (
   input  logic        response_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5341_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5341_0101;
 
   logic        acknowledge_sync;
   logic        setup_core_reset;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 26b3ece..ca5219d 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -64,6 +64,7 @@ module register_file #(
   logic            counter_clear;
   logic            config_clk;
   logic            counter_clk;
+  logic            dropped;
   logic [31:0]     read_data;
   logic [7:0][31:0] counters;
 
@@ -105,7 +106,7 @@ module register_file #(
   always_comb begin
     case (request_addr)
       CTRL_ADDRESS: read_data = {30'd0, readout_pending, enable};
-      STATUS_ADDRESS: read_data = {27'd0, status_readout_busy, status_clearing, status_frame_open, status_active, status_idle};
+      STATUS_ADDRESS: read_data = {26'd0, dropped, status_readout_busy, status_clearing, status_frame_open, status_active, status_idle};
       ROI_LENGTH_ADDRESS: read_data = {24'd0, roi_length};
       CAL_C0_ADDRESS: read_data = {8'd0, cal_c0};
       CAL_C1_ADDRESS: read_data = {8'd0, cal_c1};
@@ -225,6 +226,20 @@ module register_file #(
     end
   end
 
+  // DROP FLAG
+
+  // Set by every counter but SHOTS_ACCEPTED. It clears with the counters, so a clear in the
+  // same cycle as an event leaves it low, as that event is lost in its counter too.
+  always_ff @(posedge counter_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else if (counter_clear) begin
+      dropped <= 1'b0;
+    end else if (|count_event[7:1]) begin
+      dropped <= 1'b1;
+    end
+  end
+
   // HANDSHAKE RULES
 
   always @(posedge clk) begin
