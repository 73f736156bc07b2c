--- a/rtl/cabac_top.v
+++ b/rtl/cabac_top.v
@@ -119,6 +119,7 @@
     wire                      core_request_write;
     wire [15:0]               core_request_addr;
     wire [31:0]               core_request_data;
+    wire                      core_request_undefined;
     wire                      core_response;
     wire [31:0]               core_response_data;
     wire                      core_response_error;
@@ -159,6 +160,7 @@
         .request_write(core_request_write),
         .request_addr(core_request_addr),
         .request_data(core_request_data),
+        .request_undefined(core_request_undefined),
         .response(core_response),
         .response_data(core_response_data),
         .response_error(core_response_error),
@@ -363,7 +365,8 @@
         .wdata(core_request_data),
         .resp_valid(core_response),
         .rdata(core_response_data),
-        .error(core_response_error)
+        .error(core_response_error),
+        .undefined(core_request_undefined)
     );
 
 endmodule
--- a/rtl/cdc_handshake.v
+++ b/rtl/cdc_handshake.v
@@ -19,7 +19,8 @@
     output reg  [31:0] wdata,
     input  wire        resp_valid,
     input  wire [31:0] rdata,
-    input  wire        error
+    input  wire        error,
+    output reg         undefined
 );
 
     // Each half is cleared asynchronously by its own domain's reset only. The other domain's reset
@@ -34,6 +35,7 @@
     reg         hold_write;
     reg  [15:0] hold_addr;
     reg  [31:0] hold_wdata;
+    reg         hold_undefined;
     wire        ack_seen;
     wire        armed_seen;
     wire        echo_seen;
@@ -92,11 +94,19 @@
         end
     end
 
+    // A write of COMMAND (0x020C + 32 t) with a value other than 1 or 2 is flagged as it is held, and its low bits
+    // are held as 0, which no thread takes. The 32-bit compare is made here, because the core decodes a command in
+    // the cycle after it takes the access, with no time left for it at 120 MHz.
+    wire fabric_command   = fabric_write & (fabric_addr[15:8] == 8'h02) & (fabric_addr[4:0] == 5'h0C);
+    wire fabric_defined   = (fabric_wdata == 32'd1) | (fabric_wdata == 32'd2);
+    wire fabric_undefined = fabric_command & ~fabric_defined;
+
     always @(posedge hclk) begin
         if (fabric_start) begin
-            hold_write <= fabric_write;
-            hold_addr  <= fabric_addr;
-            hold_wdata <= fabric_wdata;
+            hold_write     <= fabric_write;
+            hold_addr      <= fabric_addr;
+            hold_wdata     <= {fabric_wdata[31:2], fabric_wdata[1:0] & {2{~fabric_undefined}}};
+            hold_undefined <= fabric_undefined;
         end
         if (fabric_done) begin
             fabric_rdata <= resp_rdata;
@@ -147,9 +157,10 @@
 
     always @(posedge clk) begin
         if (core_start) begin
-            write <= hold_write;
-            addr  <= hold_addr;
-            wdata <= hold_wdata;
+            write     <= hold_write;
+            addr      <= hold_addr;
+            wdata     <= hold_wdata;
+            undefined <= hold_undefined;
         end
         if (core_done) begin
             resp_rdata <= rdata;
--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -8,6 +8,7 @@
     input                          request_write,
     input  [15:0]                  request_addr,
     input  [31:0]                  request_data,
+    input                          request_undefined,
     output reg                     response,
     output reg [31:0]              response_data,
     output reg                     response_error,
@@ -298,7 +299,7 @@
             response <= 1'b0;
             if (request_new & ~hit_table) begin
                 response <= 1'b1;
-                response_error <= ~address_valid | (|start_refused);
+                response_error <= ~address_valid | (|start_refused) | request_undefined;
                 response_data <= (address_valid & ~request_write) ? register_word : 32'd0;
             end else if (table_busy & table_grant & table_pending_write) begin
                 response <= 1'b1;
