--- a/rtl/cpe.sv
+++ b/rtl/cpe.sv
@@ -55,6 +55,7 @@
   logic             top_rst_n;
   logic [BANKS-1:0] bank_rst_n;
   logic             reg_reset_n;
+  logic             core_reset_reg_n;
 
   cpe_reset_sync u_core_reset_sync (
     .clk        (clk),
@@ -84,6 +85,15 @@
     .rst_sync_n (reg_reset_n)
   );
 
+  // The register port must see the core's reset from the moment rst_n falls, so that it takes
+  // no acknowledge that the reset is about to undo.
+  cpe_reset_sync u_core_reset_reg_sync (
+    .clk        (reg_clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
+    .rst_sync_n (core_reset_reg_n)
+  );
+
   // BANK CHAIN, WEST TO EAST
   // Index k is the west side of u_bank<k>, and index 0 is driven by the top's registers.
   logic [BANKS-1:0]              evt_bank_west   [BANKS];
@@ -341,6 +351,7 @@
   cpe_reg_port u_reg_port (
     .reg_clk     (reg_clk),
     .rst_n       (reg_reset_n),
+    .core_rst_n  (core_reset_reg_n),
     .scan_en     (scan_en),
     .reg_req     (reg_req),
     .reg_we      (reg_we),
--- a/rtl/cpe_reg_port.sv
+++ b/rtl/cpe_reg_port.sv
@@ -2,6 +2,7 @@
 module cpe_reg_port (
   input  logic        reg_clk,
   input  logic        rst_n,
+  input  logic        core_rst_n,     // core reset on reg_clk, asserted with rst_n
   input  logic        scan_en,
 
   // REGISTER PORT
@@ -23,6 +24,7 @@
 
   logic request_pin;
   logic acknowledge_sync;
+  logic acknowledge_seen;
   logic start;
   logic finish;
   logic hold_clk;
@@ -43,10 +45,14 @@
   );
 
   // HANDSHAKE
+  // An acknowledge is ignored while the core is in reset, because the reset undoes the access.
+  // The request stays up, and the core serves it again with its new state.
+  assign acknowledge_seen = acknowledge_sync & core_rst_n;
+
   // A new access starts only once the core has dropped its last acknowledge, so an acknowledge
   // left over from before a reset of this side cannot complete it.
-  assign start = request_pin & !request & !reg_ack & !acknowledge_sync;
-  assign finish = request & acknowledge_sync;
+  assign start = request_pin & !request & !reg_ack & !acknowledge_seen;
+  assign finish = request & acknowledge_seen;
 
   always_ff @(posedge reg_clk) begin
     if (!rst_n) begin
@@ -54,7 +60,7 @@
       reg_ack   <= 1'b0;
       reg_rdata <= '0;
     end else begin
-      request <= start | (request & !acknowledge_sync);
+      request <= start | (request & !acknowledge_seen);
       reg_ack <= finish | (reg_ack & request_pin);
       if (finish) begin
         reg_rdata <= read_data;
