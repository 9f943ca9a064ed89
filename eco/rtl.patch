--- a/rtl/cpe.sv
+++ b/rtl/cpe.sv
@@ -55,6 +55,7 @@
   logic             top_rst_n;
   logic [BANKS-1:0] bank_rst_n;
   logic             reg_reset_n;
+  logic             core_reset_reg_n;
 
   cpe_reset_sync u_core_reset_sync (
     .clk        (clk),
@@ -84,6 +85,17 @@
     .rst_sync_n (reg_reset_n)
   );
 
+  // The register port must see the core's reset from the moment rst_n falls, so that it takes
+  // no acknowledge that the reset is about to undo. Its release must also wait for the reg_clk
+  // edges that clear an acknowledge from before the reset, in test mode as well, so the
+  // test-mode bypass is off. The output drives no reset pin.
+  cpe_reset_sync u_core_reset_reg_sync (
+    .clk        (reg_clk),
+    .rst_n      (rst_n),
+    .test_mode  (1'b0),
+    .rst_sync_n (core_reset_reg_n)
+  );
+
   // BANK CHAIN, WEST TO EAST
   // Index k is the west side of u_bank<k>, and index 0 is driven by the top's registers.
   logic [BANKS-1:0]              evt_bank_west   [BANKS];
@@ -341,13 +353,14 @@
   cpe_reg_port u_reg_port (
     .reg_clk     (reg_clk),
     .rst_n       (reg_reset_n),
+    .core_rst_n  (core_reset_reg_n),
     .scan_en     (scan_en),
     .reg_req     (reg_req),
     .reg_we      (reg_we),
     .reg_addr    (reg_addr),
     .reg_wdata   (reg_wdata),
     .reg_ack     (reg_ack),
-    .reg_rdata   (reg_rdata),
+    .host_rdata  (reg_rdata),
     .request     (request),
     .write       (write),
     .address     (address),
--- a/rtl/cpe_reg_port.sv
+++ b/rtl/cpe_reg_port.sv
@@ -2,6 +2,7 @@
 module cpe_reg_port (
   input  logic        reg_clk,
   input  logic        rst_n,
+  input  logic        core_rst_n,     // core reset on reg_clk: falls with rst_n, rises on reg_clk
   input  logic        scan_en,
 
   // REGISTER PORT
@@ -10,7 +11,7 @@
   input  logic [15:0] reg_addr,
   input  logic [31:0] reg_wdata,
   output logic        reg_ack,
-  output logic [31:0] reg_rdata,
+  output logic [31:0] host_rdata,     // reg_rdata at the top
 
   // CORE SIDE
   output logic        request,
@@ -26,6 +27,8 @@
   logic start;
   logic finish;
   logic hold_clk;
+  logic [31:0] reg_rdata;
+  logic [31:0] rdata_held;
 
   // REQUEST PIN
   always_ff @(posedge reg_clk) begin
@@ -46,22 +49,35 @@
   // A new access starts only once the core has dropped its last acknowledge, so an acknowledge
   // left over from before a reset of this side cannot complete it.
   assign start = request_pin & !request & !reg_ack & !acknowledge_sync;
-  assign finish = request & acknowledge_sync;
+  assign finish = request & acknowledge_sync & !reg_ack;
 
+  // A core reset undoes an access that the host has not seen acknowledged, and core_rst_n falls
+  // at any point of a reg_clk cycle. So reg_ack alone samples it: an access completes at the
+  // edge where reg_ack rises, and is otherwise held and served again after the reset. The
+  // request falls one edge later, from reg_ack, and the read data shown follows reg_ack through
+  // the output select. reg_rdata takes the core's read data whenever the core acknowledges,
+  // and the read data holds across a core reset.
   always_ff @(posedge reg_clk) begin
     if (!rst_n) begin
-      request   <= 1'b0;
-      reg_ack   <= 1'b0;
-      reg_rdata <= '0;
+      request    <= 1'b0;
+      reg_ack    <= 1'b0;
+      reg_rdata  <= '0;
+      rdata_held <= '0;
     end else begin
-      request <= start | (request & !acknowledge_sync);
-      reg_ack <= finish | (reg_ack & request_pin);
+      request <= start | (request & !reg_ack);
+      reg_ack <= (finish & core_rst_n) | (reg_ack & request_pin);
       if (finish) begin
         reg_rdata <= read_data;
       end
+      rdata_held <= host_rdata;
     end
   end
 
+  // READ DATA SHOWN
+  // The last acknowledged read data holds until the next acknowledge, also when reg_rdata has
+  // taken the read data of an access that a core reset then held.
+  assign host_rdata = reg_ack ? reg_rdata : rdata_held;
+
   // ACCESS HOLD REGISTER
   cpe_clock_gate u_hold_gate (
     .clk         (reg_clk),
