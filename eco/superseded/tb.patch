--- a/tb/cpe_tb.sv
+++ b/tb/cpe_tb.sv
@@ -166,9 +166,9 @@
   // ISSUE ORDER WITHIN A BANK
   // A request due earlier than a word of its bank, whose event came in long enough before that
   // word left, must leave first. ORDER_DISTANCE is the idle latency from the rx and db pins
-  // (12 cycles) plus the waits under load. An event waits up to 5 cycles in the port register
+  // (13 cycles) plus the waits under load. An event waits up to 5 cycles in the port register
   // and skid buffer while the merge serves the three links in turn, and one more when the word
-  // the bank sent before it is also due ahead of shown entries. Two cycles are margin. A qh event
+  // the bank sent before it is also due ahead of shown entries. One cycle is margin. A qh event
   // starts one cycle later and waits up to 6 cycles longer in the four-entry FIFO at the west end.
   // This holds while the bank takes an event every cycle, so a request is not judged once its
   // bank may have run out of queue room after its event came in.
@@ -194,12 +194,12 @@
 
   // LANE ORDER
   // Entry is the edge at which a request joins its bank's queue, seven edges after the transfer
-  // at the rx pins, which is sampled the cycle before. In an idle engine the request is then
-  // selected at the fourth edge after its entry and sent at the fifth. Words selected at the
-  // three edges in between can be due later, which is the bound of three. A word due later that
-  // is selected after them found the request at the top, which keeps the two in order.
+  // at the rx or db pins, which is sampled the cycle before. In an idle engine the request is
+  // sent at the sixth edge after its entry. Words of any bank sent at the four edges before it
+  // can be due later, which is the bound of four. A word due later that is selected after them
+  // found the request at the top, which keeps the two in order.
   localparam int ENTRY_DELAY = 8;
-  localparam int LATER_LIMIT = 3;
+  localparam int LATER_LIMIT = 4;
 
   bit lane_check = 1'b0;
   int unsigned lane_judged = 0;
@@ -300,6 +300,11 @@
   longint reg_release_cycle = -100;
   longint req_fall_cycle = 0;
   bit core_clock_slow = 1'b0;            // the register latency limits hold only at the nominal clocks
+  bit core_low_at_reg_edge = 1'b1;       // rst_n at the last reg_clk edge
+  realtime reg_edge_time = 0;
+  realtime clk_edge_time = 0;
+  realtime host_ack_time = 0;            // reg_clk edge at which the last acknowledge rose
+  bit host_over_core_reset = 1'b0;       // the access was pending when rst_n fell, or raised in the reset
 
   // PORT QUEUES
   // Each port has its own queue behind these accessors. The simulator in use
@@ -539,11 +544,11 @@
       return;
     entered = accepted_at[word.ctx] + ENTRY_DELAY;
     later = 0;
-    for (int i = issued.size() - 2; i >= 1 && issued_cycle[i - 1] > entered; i--) begin
-      if (issued[i].bank != word.bank || !svc_earlier(word.svc, issued[i].svc))
+    for (int i = issued.size() - 2; i >= 0 && issued_cycle[i] > entered; i--) begin
+      if (!svc_earlier(word.svc, issued[i].svc))
         continue;
       later++;
-      if (issued_cycle[i - 1] > entered + LATER_LIMIT)
+      if (i >= 1 && issued_cycle[i - 1] > entered + LATER_LIMIT)
         fail($sformatf("%s left %0d cycles after %s, which is due earlier and was at the top before it was selected",
                        describe(issued[i]), cycle - issued_cycle[i], describe(word)));
     end
@@ -551,7 +556,7 @@
     if (later > lane_most_later)
       lane_most_later = later;
     if (later > LATER_LIMIT)
-      fail($sformatf("%s left after %0d words of its bank due later that were selected after it entered the queue",
+      fail($sformatf("%s left after %0d words due later that were sent from the second edge after it entered its queue",
                      describe(word), later));
   endfunction
 
@@ -872,6 +877,7 @@
           reg_req = 1'b1;
           host_raise_cycle = reg_cycle;
           host_raise_time = $realtime;
+          host_over_core_reset = rst_n !== 1'b1;
           host_state = HOST_WAIT_ACK;
         end
       HOST_WAIT_ACK:
@@ -889,6 +895,19 @@
     endcase
   endfunction
 
+  // A read pending over a core reset returns the state after it.
+  function automatic void check_read_after_core_reset(logic [31:0] value);
+    logic [31:0] expected;
+    case (host_address[15:2])
+      REG_ID[15:2]: expected = ID_VALUE;
+      REG_CTRL[15:2]: expected = ctrl_value;
+      REG_ERROR[15:2]: expected = {31'd0, cache.overflow};
+      default: return;
+    endcase
+    if (value !== expected)
+      fail($sformatf("read of %s pending over the core reset returned %08h, expected %08h", register_name(host_address), value, expected));
+  endfunction
+
   function automatic void reg_sample();
     bit ack;
     bit near_core_reset;
@@ -925,8 +944,11 @@
           if (latency > ack_latency_high)
             ack_latency_high = latency;
         end
-        if (rst_n !== 1'b1 && $realtime - core_fall_time > 3 * reg_period)
-          fail("reg_ack rose while the core is in reset");
+        if (core_low_at_reg_edge)
+          fail($sformatf("reg_ack rose while the core is in reset, %0.1f ns after rst_n fell", reg_edge_time - core_fall_time));
+        if (host_over_core_reset && !host_write)
+          check_read_after_core_reset(reg_rdata);
+        host_ack_time = reg_edge_time;
         rdata_held = 1'b1;
         rdata_hold = reg_rdata;
       end else if (!ack && ack_before && req_before)
@@ -960,8 +982,21 @@
     end
   end
 
-  always @(negedge rst_n)
+  // A request raised and not yet acknowledged when rst_n falls must be served after the reset.
+  // An acknowledge raised at a reg_clk edge before the fall ends an access made before it.
+  always @(negedge rst_n) begin
     core_fall_time = $realtime;
+    if (host_state == HOST_WAIT_ACK && reg_ack !== 1'b1)
+      host_over_core_reset = 1'b1;
+  end
+
+  always @(posedge reg_clk) begin
+    core_low_at_reg_edge = rst_n !== 1'b1;
+    reg_edge_time = $realtime;
+  end
+
+  always @(posedge clk)
+    clk_edge_time = $realtime;
 
   always @(posedge rst_n)
     core_rise_time = $realtime;
@@ -1005,6 +1040,9 @@
     reg_access(1'b1, address, value, ignored, aborted);
     if (aborted)
       fail($sformatf("write of %s was cut off", register_name(address)));
+    // A write acknowledged before rst_n fell was undone by the reset.
+    if (core_fall_time > host_ack_time)
+      return;
     if (address[15:2] == REG_CTRL[15:2]) begin
       ctrl_value = value & CTRL_MASK;
       window.life = int'(ctrl_value[4:0]);
@@ -2229,7 +2267,42 @@
     svc_next = base + 16'(1000 * shown + 2000);
   endtask
 
+  // Banks other than the idle one hold later requests while the cache returns one credit an
+  // edge. R, due before all of them, is taken on rx for the idle bank in mid-stream, so every
+  // word sent while it passes the pipeline is due later.
+  task automatic lane_cross_bank(int idle_bank, int offset, output int latency, output int later);
+    localparam int WAITING = 28;
+    logic [15:0] base;
+    logic [23:0] earliest;
+    longint start;
+    int mark;
+    base = svc_next;
+    for (int i = 0; i < WAITING; i++)
+      send(i % 2 == 0 ? RX : DB, fresh_in_bank((idle_bank + 1 + i % 7) % BANKS), base + 16'(100 + 10 * i));
+    wait_cycles(WAITING + 30);
+
+    start = cycle + 2;
+    mark = issued.size();
+    for (int i = 0; i <= WAITING; i++)
+      schedule_credit(start + i);
+    earliest = fresh_in_bank(idle_bank);
+    send(RX, earliest, base, start + offset);
+    wait_issued(mark + WAITING + 1, 400);
+    latency = 0;
+    later = 0;
+    if (issued_index(earliest, mark) >= 0) begin
+      latency = event_latency(earliest, "earliest request");
+      for (int i = issued_index(earliest, mark) - 1; i >= mark && issued_cycle[i] > accepted_at[earliest] + ENTRY_DELAY; i--)
+        if (svc_earlier(base, issued[i].svc))
+          later++;
+    end
+    svc_next = base + 16'(100 + 10 * WAITING + 100);
+  endtask
+
   task automatic test_lanes();
+    int fastest;
+    int slowest;
+    int most_later;
     start_engine();
     exact = 1'b1;
     auto_fill = 1'b0;
@@ -2248,7 +2321,28 @@
       top_up_credits();
       settle();
     end
-    note($sformatf("lanes: %0d words judged, at most %0d words due later selected after a request entered its queue",
+
+    // LATER WORDS OF OTHER BANKS
+    fastest = 1000;
+    slowest = 0;
+    most_later = 0;
+    hold_credits();
+    lane_check = 1'b1;
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int offset = 2; offset <= 14; offset += 3) begin
+        int latency;
+        int later;
+        lane_cross_bank(bank, offset, latency, later);
+        fastest = latency < fastest ? latency : fastest;
+        slowest = latency > slowest ? latency : slowest;
+        most_later = later > most_later ? later : most_later;
+      end
+    lane_check = 1'b0;
+    top_up_credits();
+    settle();
+    note($sformatf("lanes across banks: the earliest request sent %0d to %0d edges after its transfer, after up to %0d words due later",
+                   fastest, slowest, most_later));
+    note($sformatf("lanes: %0d words judged, at most %0d words due later sent from the second edge after a request entered its queue",
                    lane_judged, lane_most_later));
     check_counters("lanes");
   endtask
@@ -2728,6 +2822,134 @@
     if (issued.size() != mark)
       fail($sformatf("%0d words issued after a core reset that came while they waited for credits", issued.size() - mark));
     check_counters("after a core reset with requests waiting for credits");
+
+    // REGISTER ACCESS ACROSS A MINIMUM RESET
+    registers_over_core_reset();
+    check_counters("after register accesses over core resets");
+  endtask
+
+  // Holds rst_n low for exactly the minimum, measured in clk periods from the fall.
+  task automatic core_reset_from_now();
+    realtime phase;
+    phase = $realtime - clk_edge_time;
+    rst_n = 1'b0;
+    wait_cycles(CORE_RESET_CYCLES);
+    #(phase);
+    rst_n = 1'b1;
+  endtask
+
+  // Sets ERROR bit 0 with a credit above the limit once the cache has granted every credit.
+  task automatic set_error();
+    int waited;
+    waited = 0;
+    while ((cache.engine_credits != PREFETCH_CREDIT_LIMIT || credit_due.size() != 0) && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    release_credits(1, 1);
+    wait_cycles(10);
+    reg_expect(REG_ERROR, 32'd1, "after a credit above the limit");
+  endtask
+
+  // One access to CTRL or ERROR with rst_n falling delay ns after reg_req rises. Kind 0 writes
+  // CTRL, 1 reads it, 2 reads ERROR and 3 clears it. An access still pending at the fall is
+  // made after the reset, on the reset state. One acknowledged at an earlier reg_clk edge was
+  // made before it.
+  task automatic access_over_core_reset(int kind, real delay, output bit served_after, output real after_rise);
+    bit write;
+    bit aborted;
+    bit completed;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] result;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int polls;
+    string label;
+    string when;
+    write = kind == 0 || kind == 3;
+    address = kind < 2 ? REG_CTRL : REG_ERROR;
+    data = kind == 0 ? 32'h07 : 32'h01;
+    label = "read";
+    if (write)
+      label = "write";
+    label = $sformatf("%s of %s with rst_n falling %0.1f ns after reg_req", label, register_name(address), delay);
+
+    if (kind < 2)
+      reg_write(REG_CTRL, 32'h0A);
+    else
+      set_error();
+
+    fork
+      reg_access(write, address, data, result, aborted);
+      begin
+        @(posedge reg_req);
+        #(delay);
+        core_reset_from_now();
+      end
+    join
+    if (aborted) begin
+      fail({label, ": cut off"});
+      return;
+    end
+
+    completed = host_ack_time < core_fall_time;
+    served_after = !completed;
+    after_rise = host_ack_time - core_rise_time;
+    when = "pending over it";
+    if (completed)
+      when = "made before the reset";
+    if (!completed && after_rise > REG_ACK_LIMIT * reg_period)
+      fail($sformatf("%s: acknowledged %0.1f reg_clk cycles after rst_n rose", label, after_rise / reg_period));
+
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, value);
+      polls++;
+    end while (!value[0] && polls < 40);
+    if (!value[0])
+      fail({label, ": STATUS bit 0 never read 1"});
+
+    case (kind)
+      0: expected = completed ? CTRL_RESET : 32'h07;
+      1: expected = completed ? 32'h0A : CTRL_RESET;
+      2: expected = completed ? 32'd1 : 32'd0;
+      default: expected = 32'd0;
+    endcase
+    // The register monitor judges a read pending over the reset.
+    if (!write && completed && result !== expected)
+      fail($sformatf("%s: read %08h, expected %08h (%s)", label, result, expected, when));
+    reg_read(address, value);
+    if (write && value !== expected)
+      fail($sformatf("%s: %s reads %08h after the reset, expected %08h (%s)", label, register_name(address), value, expected, when));
+    if (kind < 2)
+      reg_write(REG_CTRL, CTRL_RESET);
+  endtask
+
+  // The fall of rst_n is moved across the whole handshake, from the request through the core's
+  // access to the acknowledge at the pin.
+  task automatic registers_over_core_reset();
+    localparam int POINTS = 27;
+    localparam real STEP_NS = 1.5;
+    string names [4] = '{"CTRL write", "CTRL read", "ERROR read", "ERROR clear"};
+    int served_after [4] = '{0, 0, 0, 0};
+    real slowest [4] = '{0.0, 0.0, 0.0, 0.0};
+    traffic_on = '{0, 0, 0};
+    settle();
+    for (int point = 0; point < POINTS; point++)
+      for (int kind = 0; kind < 4; kind++) begin
+        bit served;
+        real after_rise;
+        access_over_core_reset(kind, STEP_NS * point, served, after_rise);
+        if (served) begin
+          served_after[kind]++;
+          if (after_rise > slowest[kind])
+            slowest[kind] = after_rise;
+        end
+      end
+    foreach (names[kind])
+      note($sformatf("%s over a minimum core reset: %0d of %0d points pending at the fall and acknowledged up to %0.2f reg_clk cycles after rst_n rose, the rest acknowledged before it",
+                     names[kind], served_after[kind], POINTS, slowest[kind] / reg_period));
   endtask
 
   task automatic reg_reset_at(int offset);
