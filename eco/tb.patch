--- a/tb/sme_tb.sv
+++ b/tb/sme_tb.sv
@@ -18,6 +18,7 @@
   localparam bit [11:0] CNT_STALL_CREDIT = 12'h034;
   localparam bit [11:0] CNT_STALL_EMPTY  = 12'h038;
   localparam bit [23:0] ID_BASE          = 24'h534DE1;
+  localparam bit [3:0]  ID_VERSION       = 4'h1;
 
   // PORTS
   logic         clk = 0;
@@ -923,7 +924,7 @@
       if (okay_read) begin
         case (m_addr[11:2])
           ID[11:2]:
-            if (ahb_hrdata[31:4] !== {ID_BASE, 4'h0} || (id_known && ahb_hrdata[3:0] !== 4'(channels)))
+            if (ahb_hrdata[31:4] !== {ID_BASE, ID_VERSION} || (id_known && ahb_hrdata[3:0] !== 4'(channels)))
               fail($sformatf("ID reads 0x%08h", ahb_hrdata));
           CTRL[11:2]:
             if (ahb_hrdata[31:1] !== 0)
@@ -1048,7 +1049,7 @@
     id = result.rdata;
     read_waits = result.waits;
     channels = int'(id[3:0]);
-    if (id[31:4] !== {ID_BASE, 4'h0} || channels < 2 || channels > 4)
+    if (id[31:4] !== {ID_BASE, ID_VERSION} || channels < 2 || channels > 4)
       fail($sformatf("ID reads 0x%08h", id));
     id_known = 1;
     model.channels = channels;
@@ -1554,7 +1555,7 @@
   // the abandoned read while the slave waits for ID.
   task automatic late_acknowledges();
     bit [31:0] value;
-    bit [31:0] id_value = {ID_BASE, 4'h0, 4'(channels)};
+    bit [31:0] id_value = {ID_BASE, ID_VERSION, 4'(channels)};
     int        abandoned;
     int        behind;
     int        okay = 0;
@@ -1701,7 +1702,7 @@
   // ends. Each read ends OKAY with its register's value, or with ERROR, and
   // the sweep must see both outcomes.
   task automatic capture_sweep();
-    bit [31:0] id_value = {ID_BASE, 4'h0, 4'(channels)};
+    bit [31:0] id_value = {ID_BASE, ID_VERSION, 4'(channels)};
     bit [31:0] expected;
     bit [11:0] addr;
     int        id;
@@ -1763,7 +1764,7 @@
         if (variant == 1)
           fabric_cycles(4);
         if (variant == 2)
-          reg_expect(ID, {ID_BASE, 4'h0, 4'(channels)}, "ID after an abandoned read");
+          reg_expect(ID, {ID_BASE, ID_VERSION, 4'(channels)}, "ID after an abandoned read");
         reg_read(SCRATCH, value);
         if (value === old_value)
           outcome[0]++;
@@ -1831,7 +1832,7 @@
     reg_write(STATUS, 32'h0);
     reg_write(CNT_INSTR, 32'h55);
     reg_write(CNT_STALL_EMPTY, 32'h55);
-    reg_expect(ID, {ID_BASE, 4'h0, 4'(channels)}, "ID after a write");
+    reg_expect(ID, {ID_BASE, ID_VERSION, 4'(channels)}, "ID after a write");
     reg_expect(STATUS, 32'h1, "STATUS after a write");
     reg_expect(CNT_INSTR, 32'h0, "CNT_INSTR after a write");
 
@@ -1955,7 +1956,7 @@
     if (disp_idle !== 1'b1 || disp_ready !== 1'b1 || rf_rd_req !== 1'b0 || rf_wr_valid !== 1'b0)
       fail($sformatf("%s: disp_idle %b, disp_ready %b, rf_rd_req %b, rf_wr_valid %b",
                      what, disp_idle, disp_ready, rf_rd_req, rf_wr_valid));
-    reg_expect(ID, {ID_BASE, 4'h0, 4'(channels)}, what);
+    reg_expect(ID, {ID_BASE, ID_VERSION, 4'(channels)}, what);
     reg_expect(CTRL, 32'h1, what);
     reg_expect(FSTAT, 32'h0, what);
     reg_expect(SCRATCH, 32'h0, what);
@@ -2082,6 +2083,484 @@
     check_counters("after test mode");
   endtask
 
+  // REGISTER HANDSHAKE AT ANY CLOCK RATIO
+  // These runs take the core period from +period_ns. Every wait is bounded in
+  // fabric cycles that grow with the core period, because a core register
+  // access takes several core cycles and ahb_wait gives up after 400 fabric
+  // cycles. Each case's watchdog allows four times its longest run at the
+  // periods from 0.9375 to 100 ns, counted per fabric cycle of a plain
+  // access for the two cases whose length grows with it.
+  // The slave clears its tag only while both resets are seen, and a core
+  // that is slow to enter reset lets the 12 cycles of start_up's fabric
+  // reset end first, leaving the tag unknown at power-up. These runs hold the
+  // fabric reset until the slave has seen the core in reset.
+  initial begin : ratio_power_up
+    #0.03;
+    if (test_name.len() > 6 && test_name.substr(0, 5) == "ratio_")
+      hreset_hold = 12 + 4 * core_span();
+  end
+
+  function automatic int ratio_limit();
+    return 400 + 60 * core_span();
+  endfunction
+
+  // A hang ends the run as a failure, however the case is stuck. The budget
+  // counts cycles of the slower clock. The bench's own cycle limit is raised
+  // past it, because a case at 100 ns runs longer than that limit allows.
+  task automatic ratio_watchdog(string name, int cycles_allowed);
+    real unit = period_ns > hclk_period_ns ? period_ns : hclk_period_ns;
+    max_cycles = int'(real'(cycles_allowed) * unit / period_ns) + 1000;
+    fork
+      begin
+        #(real'(cycles_allowed) * unit);
+        fail($sformatf("%s not finished after %0d cycles of %0.4f ns", name, cycles_allowed, unit));
+      end
+    join_none
+  endtask
+
+  task automatic ratio_wait(int id, string what, output ahb_res_t result);
+    int cycles = 0;
+    while (!ahb_results.exists(id)) begin
+      @(negedge hclk);
+      if (++cycles > ratio_limit())
+        fail($sformatf("%s: AHB transfer %0d not finished after %0d fabric cycles at clk %0.4f ns",
+                       what, id, ratio_limit(), period_ns));
+    end
+    result = ahb_results[id];
+    ahb_results.delete(id);
+  endtask
+
+  // Waits until the transfer's data phase has begun, or it has ended.
+  task automatic ratio_data_phase(int id, string what);
+    int cycles = 0;
+    while (!(d_valid && d_req.id == id) && !ahb_results.exists(id)) begin
+      @(posedge hclk);
+      if (++cycles > ratio_limit())
+        fail($sformatf("%s: AHB transfer %0d not started after %0d fabric cycles", what, id, ratio_limit()));
+    end
+  endtask
+
+  task automatic ratio_access(bit [11:0] addr, bit write, bit [31:0] wdata, string what, output ahb_res_t result);
+    int id;
+    id = ahb_push(XFER, addr, write, wdata);
+    ratio_wait(id, what, result);
+  endtask
+
+  task automatic ratio_write(bit [11:0] addr, bit [31:0] value, string what);
+    ahb_res_t result;
+    ratio_access(addr, 1, value, what, result);
+    if (result.error || result.abandoned)
+      fail($sformatf("%s: write of 0x%03h ended with ERROR", what, addr));
+  endtask
+
+  task automatic ratio_expect(bit [11:0] addr, bit [31:0] value, string what);
+    ahb_res_t result;
+    ratio_access(addr, 0, 0, what, result);
+    if (result.error || result.abandoned)
+      fail($sformatf("%s: read of 0x%03h ended with ERROR", what, addr));
+    if (result.rdata !== value)
+      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, result.rdata, value));
+  endtask
+
+  // Reads FSTAT until it shows the core in reset, or out of it.
+  task automatic ratio_fstat(bit in_reset, string what);
+    ahb_res_t result;
+    int       reads = 0;
+    do begin
+      ratio_access(FSTAT, 0, 0, what, result);
+      if (result.error || result.abandoned)
+        fail($sformatf("%s: FSTAT read ended with ERROR", what));
+      if (++reads > ratio_limit())
+        fail($sformatf("%s: FSTAT still reads 0x%08h after %0d reads", what, result.rdata, reads));
+    end while (result.rdata[0] !== in_reset);
+  endtask
+
+  // Moves the fabric clock so that its rising edges come a set time after a
+  // rising edge of clk, modulo 2.5 ns. The offsets keep 80 ps or more from
+  // every edge of clk at the periods run. The shift stretches the low phase
+  // after the next falling edge of hclk.
+  task automatic ratio_phase(int index);
+    real offset = 0.08 + 0.625 * real'(index % 4);
+    real rise;
+    real shift;
+    @(negedge hclk);
+    rise = $realtime + hclk_period_ns * 1.5;
+    shift = offset - (rise - last_rise);
+    shift = shift - hclk_period_ns * $floor(shift / hclk_period_ns);
+    if (shift < 0.01)
+      shift += hclk_period_ns;
+    hclk_shift_ns = shift;
+    fabric_cycles(2);
+  endtask
+
+  // Fabric cycles of a plain read and write of SCRATCH, from the address phase to the end.
+  task automatic ratio_access_length(output int length);
+    ahb_res_t result;
+    length = 0;
+    for (int k = 0; k < 4; k++) begin
+      ratio_access(SCRATCH, k % 2, 32'h0, "plain access", result);
+      if (result.error || result.abandoned)
+        fail("plain access to SCRATCH ended with ERROR");
+      if (result.waits + 1 > length)
+        length = result.waits + 1;
+    end
+  endtask
+
+  // TEST: FABRIC RESET AT EACH CYCLE OF AN ACCESS
+  // A one-cycle fabric reset at each fabric cycle of a read or write of
+  // SCRATCH, with a read of ID or SCRATCH taken in the first cycle after it.
+  // The access behind the reset returns its own register's data, and the
+  // write is done whole or not at all.
+  task automatic test_ratio_fabric_reset();
+    bit [31:0] id_value = {ID_BASE, ID_VERSION, 4'(channels)};
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    int        length;
+    int        access;
+    int        behind;
+    int        outcome [2] = '{0, 0};
+    string     what;
+    ahb_res_t  result;
+
+    ratio_access_length(length);
+    ratio_watchdog("ratio_fabric_reset", 3800 * length);
+    for (int phase = 0; phase < 4; phase++)
+      for (int step = 0; step <= length + 1; step++)
+        for (int kind = 0; kind < 3; kind++) begin
+          what = $sformatf("fabric reset %0d cycles into a %s, phase %0d", step, kind == 0 ? "read" : "write", phase);
+          old_value = $urandom;
+          new_value = ~old_value;
+          ratio_write(SCRATCH, old_value, what);
+          ratio_phase(phase);
+          access = ahb_push(XFER, SCRATCH, kind != 0, new_value);
+          ratio_data_phase(access, what);
+          repeat (step) @(posedge hclk);
+          hreset_hold = 1;
+          behind = ahb_push(XFER, kind == 2 ? SCRATCH : ID, 0, 0);
+          ratio_wait(behind, what, result);
+          if (result.error || result.abandoned)
+            fail($sformatf("%s: the read in the first cycle after the reset ended with ERROR", what));
+          if (kind != 2 && result.rdata !== id_value)
+            fail($sformatf("%s: ID read in the first cycle after the reset returns 0x%08h", what, result.rdata));
+          if (kind == 2 && result.rdata !== old_value && result.rdata !== new_value)
+            fail($sformatf("%s: SCRATCH read in the first cycle after the reset returns 0x%08h, old 0x%08h",
+                           what, result.rdata, old_value));
+          ratio_wait(access, what, result);
+          if (kind == 0 && !result.error && !result.abandoned && result.rdata !== old_value)
+            fail($sformatf("%s: the read returns 0x%08h, SCRATCH held 0x%08h", what, result.rdata, old_value));
+          ratio_access(SCRATCH, 0, 0, what, result);
+          if (result.error || result.abandoned)
+            fail($sformatf("%s: SCRATCH read after the reset ended with ERROR", what));
+          if (result.rdata === old_value)
+            outcome[0]++;
+          else if (result.rdata === new_value && kind != 0)
+            outcome[1]++;
+          else
+            fail($sformatf("%s: SCRATCH reads 0x%08h, old 0x%08h, written 0x%08h",
+                           what, result.rdata, old_value, new_value));
+          ratio_expect(ID, id_value, what);
+        end
+    $display("clk %0.4f ns, %0d-cycle access, fabric reset at each cycle: SCRATCH left %0d, written %0d",
+             period_ns, length, outcome[0], outcome[1]);
+  endtask
+
+  // TEST: FIELDS OF THE NEXT ACCESS AFTER A FABRIC RESET
+  // The access taken in the first cycle after a one-cycle fabric reset brings
+  // other fields than the one that the reset abandons, so a core still
+  // performing the abandoned one must not see them. SCRATCH ends with the
+  // value of the last write done.
+  task automatic test_ratio_fields();
+    bit [31:0] id_value = {ID_BASE, ID_VERSION, 4'(channels)};
+    bit [31:0] old_value;
+    bit [31:0] first_value;
+    bit [31:0] next_value;
+    int        length;
+    int        access;
+    int        behind;
+    int        done = 0;
+    string     what;
+    ahb_res_t  result;
+
+    ratio_access_length(length);
+    ratio_watchdog("ratio_fields", 2300 * length);
+    for (int phase = 0; phase < 2; phase++)
+      for (int step = 0; step <= length + 1; step++)
+        for (int kind = 0; kind < 3; kind++) begin
+          what = $sformatf("fields behind a fabric reset %0d cycles into access kind %0d, phase %0d", step, kind, phase);
+          old_value = $urandom;
+          first_value = old_value ^ 32'h00FF_FF00;
+          next_value = ~old_value;
+          ratio_write(SCRATCH, old_value, what);
+          ratio_phase(2 * phase + 1);
+
+          // write then write, write then read of ID, read of ID then write
+          access = ahb_push(XFER, kind == 2 ? ID : SCRATCH, kind != 2, first_value);
+          ratio_data_phase(access, what);
+          repeat (step) @(posedge hclk);
+          hreset_hold = 1;
+          behind = ahb_push(XFER, kind == 1 ? ID : SCRATCH, kind != 1, next_value);
+          ratio_wait(behind, what, result);
+          if (result.error || result.abandoned)
+            fail($sformatf("%s: the transfer in the first cycle after the reset ended with ERROR", what));
+          if (kind == 1 && result.rdata !== id_value)
+            fail($sformatf("%s: ID read after the reset returns 0x%08h", what, result.rdata));
+          ratio_wait(access, what, result);
+          if (kind == 2 && !result.error && !result.abandoned && result.rdata !== id_value)
+            fail($sformatf("%s: the abandoned read of ID returns 0x%08h", what, result.rdata));
+
+          ratio_access(SCRATCH, 0, 0, what, result);
+          if (result.error || result.abandoned)
+            fail($sformatf("%s: SCRATCH read ended with ERROR", what));
+          if (kind != 1 && result.rdata !== next_value)
+            fail($sformatf("%s: SCRATCH reads 0x%08h, last written 0x%08h", what, result.rdata, next_value));
+          if (kind == 1 && result.rdata !== old_value && result.rdata !== first_value)
+            fail($sformatf("%s: SCRATCH reads 0x%08h, old 0x%08h, written 0x%08h",
+                           what, result.rdata, old_value, first_value));
+          done += kind == 1 && result.rdata === first_value;
+          ratio_expect(ID, id_value, what);
+          ratio_expect(CTRL, 32'h1, what);
+        end
+    $display("clk %0.4f ns, %0d-cycle access, next fields after a fabric reset: %0d abandoned writes done",
+             period_ns, length, done);
+  endtask
+
+  // TEST: CORE RESET ALONE DURING AN ACCESS
+  // The access ends OKAY with its own data or with ERROR. A core register
+  // access taken while FSTAT shows the core in reset ends with ERROR, and the
+  // first one taken once FSTAT shows it out of reset ends OKAY. Every other
+  // run pulses rst_n for less than a cycle. A write that the core takes as it
+  // leaves reset may be done though the slave ends it with ERROR.
+  // rst_n rises now, or 30 ps later where now is a rising edge of clk, whose
+  // order against the rise the simulator leaves open.
+  task automatic rise_rst_n();
+    if ($realtime > next_rise - 0.02 && $realtime < next_rise + 0.02)
+      #0.03;
+    rst_n = 1;
+  endtask
+
+  task automatic test_ratio_core_reset();
+    bit [31:0] id_value = {ID_BASE, ID_VERSION, 4'(channels)};
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    int        access;
+    bit        short_pulse;
+    int        outcome [3] = '{0, 0, 0};
+    string     what;
+    ahb_res_t  result;
+
+    ratio_watchdog("ratio_core_reset", 30000);
+    for (int phase = 0; phase < 4; phase++)
+      for (int step = 0; step < 8; step++)
+        for (int kind = 0; kind < 3; kind++) begin
+          what = $sformatf("core reset %0d core cycles into access kind %0d, phase %0d", step, kind, phase);
+          old_value = $urandom | 32'h1;
+          new_value = ~old_value;
+          ratio_fstat(0, what);
+          ratio_write(SCRATCH, old_value, what);
+          ratio_phase(phase + step);
+
+          // read of SCRATCH, read of ID, write of SCRATCH
+          access = ahb_push(XFER, kind == 1 ? ID : SCRATCH, kind == 2, new_value);
+          ratio_data_phase(access, what);
+          short_pulse = (step + phase) % 2;
+          core_cycles(step);
+          off_edge();
+          fall_rst_n();
+          if (short_pulse) begin
+            #(0.3 * period_ns);
+            rise_rst_n();
+          end
+          ratio_wait(access, what, result);
+          if (result.error || result.abandoned)
+            outcome[0]++;
+          else if (kind == 0 && result.rdata !== old_value && result.rdata !== 32'h0)
+            fail($sformatf("%s: SCRATCH read returns 0x%08h, held 0x%08h", what, result.rdata, old_value));
+          else if (kind == 1 && result.rdata !== id_value)
+            fail($sformatf("%s: ID read returns 0x%08h", what, result.rdata));
+          else
+            outcome[kind == 2 ? 2 : 1]++;
+
+          // taken while FSTAT shows the core in reset
+          if (!short_pulse) begin
+            ratio_fstat(1, what);
+            ratio_access(step % 4 ? SCRATCH : ID, step % 4 != 0, new_value, what, result);
+            if (!result.error)
+              fail($sformatf("%s: access taken while FSTAT shows the core in reset ended OKAY", what));
+            core_cycles(2);
+            off_edge();
+            rst_n = 1;
+          end
+
+          // taken once FSTAT shows it out of reset, read after the slave can have seen the reset
+          core_cycles(4);
+          fabric_cycles(3);
+          ratio_fstat(0, what);
+          ratio_expect(ID, id_value, what);
+          ratio_access(SCRATCH, 0, 0, what, result);
+          if (result.error || result.abandoned)
+            fail($sformatf("%s: SCRATCH read after the core reset ended with ERROR", what));
+          if (result.rdata !== 32'h0 && !(kind == 2 && result.rdata === new_value))
+            fail($sformatf("%s: SCRATCH reads 0x%08h after the core reset", what, result.rdata));
+          ratio_expect(CTRL, 32'h1, what);
+        end
+    $display("clk %0.4f ns, core reset during an access: %0d ERROR, %0d reads OKAY, %0d writes OKAY",
+             period_ns, outcome[0], outcome[1], outcome[2]);
+  endtask
+
+  // TEST: BOTH RESETS, AND A LONG FABRIC RESET
+  // Order 0 asserts the fabric reset first and releases it while the core is
+  // in reset. Order 1 asserts the core reset first and releases it while the
+  // fabric is in reset. Order 2 holds the fabric reset alone for many core
+  // cycles. A read of ID is taken in the first cycle after the fabric reset.
+  task automatic test_ratio_both_resets();
+    bit [31:0] id_value = {ID_BASE, ID_VERSION, 4'(channels)};
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    int        access;
+    int        behind;
+    int        hold;
+    int        outcome [2] = '{0, 0};
+    string     what;
+    ahb_res_t  result;
+
+    ratio_watchdog("ratio_both_resets", 73000);
+    for (int phase = 0; phase < 4; phase++)
+      for (int step = 0; step < 8; step++)
+        for (int order = 0; order < 3; order++)
+          for (int kind = 0; kind < 2; kind++) begin
+            what = $sformatf("resets in order %0d, %0d cycles into a %s, phase %0d",
+                             order, step, kind ? "write" : "read", phase);
+            old_value = $urandom | 32'h1;
+            new_value = ~old_value;
+            ratio_fstat(0, what);
+            ratio_write(SCRATCH, old_value, what);
+            ratio_phase(phase + order);
+            access = ahb_push(XFER, SCRATCH, kind, new_value);
+            ratio_data_phase(access, what);
+            repeat (step * core_span()) @(posedge hclk);
+            case (order)
+              0: begin
+                hold = 4 + 4 * core_span();
+                hreset_hold = hold;
+                fabric_cycles(1);
+                off_edge();
+                fall_rst_n();
+                behind = ahb_push(XFER, ID, 0, 0);
+                while (hreset_hold > 0)
+                  @(negedge hclk);
+                core_cycles(3);
+                off_edge();
+                rst_n = 1;
+              end
+              1: begin
+                off_edge();
+                fall_rst_n();
+                core_cycles(1);
+                hold = 4 + 4 * core_span();
+                hreset_hold = hold;
+                behind = ahb_push(XFER, ID, 0, 0);
+                core_cycles(2);
+                off_edge();
+                rst_n = 1;
+              end
+              default: begin
+                hold = 40 + 8 * core_span();
+                hreset_hold = hold;
+                behind = ahb_push(XFER, ID, 0, 0);
+              end
+            endcase
+
+            // the read behind the fabric reset ends OKAY with ID, or with ERROR while the core is in reset
+            ratio_wait(behind, what, result);
+            if (result.abandoned)
+              fail($sformatf("%s: the read behind the fabric reset was not taken", what));
+            if (order == 2 && result.error)
+              fail($sformatf("%s: the read behind a fabric reset alone ended with ERROR", what));
+            if (!result.error && result.rdata !== id_value)
+              fail($sformatf("%s: ID read behind the fabric reset returns 0x%08h", what, result.rdata));
+            ratio_wait(access, what, result);
+            if (!kind && !result.error && !result.abandoned && result.rdata !== old_value && result.rdata !== 32'h0)
+              fail($sformatf("%s: SCRATCH read returns 0x%08h, held 0x%08h", what, result.rdata, old_value));
+
+            core_cycles(4);
+            fabric_cycles(3);
+            ratio_fstat(0, what);
+            ratio_expect(ID, id_value, what);
+            ratio_access(SCRATCH, 0, 0, what, result);
+            if (result.error || result.abandoned)
+              fail($sformatf("%s: SCRATCH read after the resets ended with ERROR", what));
+            if (order < 2 && result.rdata !== 32'h0 && !(kind && result.rdata === new_value))
+              fail($sformatf("%s: SCRATCH reads 0x%08h after a core reset", what, result.rdata));
+            if (order == 2) begin
+              if (result.rdata === old_value)
+                outcome[0]++;
+              else if (result.rdata === new_value && kind)
+                outcome[1]++;
+              else
+                fail($sformatf("%s: SCRATCH reads 0x%08h, old 0x%08h, written 0x%08h",
+                               what, result.rdata, old_value, new_value));
+            end
+            ratio_expect(CTRL, 32'h1, what);
+          end
+    $display("clk %0.4f ns, both resets and a long fabric reset: SCRATCH left %0d, written %0d",
+             period_ns, outcome[0], outcome[1]);
+  endtask
+
+  // TEST: BACK-TO-BACK TRANSFERS
+  // Bursts of core and fabric register transfers with no idle cycle between
+  // them, each address phase taken in the last cycle of the transfer before.
+  task automatic test_ratio_back_to_back();
+    bit [31:0] id_value = {ID_BASE, ID_VERSION, 4'(channels)};
+    bit [31:0] values [2];
+    int        ids [$];
+    int        single = 0;
+    int        longest = 0;
+    ahb_res_t  result;
+
+    ratio_watchdog("ratio_back_to_back", 16000);
+    for (int phase = 0; phase < 4; phase++)
+      for (int round = 0; round < 8; round++) begin
+        ratio_phase(phase);
+        ratio_access(ID, 0, 0, "single read", result);
+        if (result.error || result.rdata !== id_value)
+          fail($sformatf("single read of ID returns 0x%08h", result.rdata));
+        if (result.waits > single)
+          single = result.waits;
+
+        values[0] = $urandom;
+        values[1] = $urandom;
+        ids.delete();
+        ids.push_back(ahb_push(XFER, SCRATCH, 1, values[0]));
+        ids.push_back(ahb_push(XFER, SCRATCH, 0, 0));
+        ids.push_back(ahb_push(XFER, ID, 0, 0));
+        ids.push_back(ahb_push(XFER, FSTAT, 0, 0));
+        ids.push_back(ahb_push(XFER, SCRATCH, 1, values[1]));
+        ids.push_back(ahb_push(XFER, CTRL, 0, 0));
+        ids.push_back(ahb_push(XFER, SCRATCH, 0, 0));
+        ids.push_back(ahb_push(XFER, STATUS, 0, 0));
+        ids.push_back(ahb_push(XFER, ID, 0, 0));
+        foreach (ids[i]) begin
+          ratio_wait(ids[i], $sformatf("back-to-back transfer %0d, round %0d, phase %0d", i, round, phase), result);
+          if (result.error || result.abandoned)
+            fail($sformatf("back-to-back transfer %0d ended with ERROR", i));
+          if (result.waits > longest)
+            longest = result.waits;
+          case (i)
+            1: if (result.rdata !== values[0]) fail($sformatf("back-to-back SCRATCH reads 0x%08h", result.rdata));
+            2, 8: if (result.rdata !== id_value) fail($sformatf("back-to-back ID reads 0x%08h", result.rdata));
+            3: if (result.rdata !== 32'h0) fail($sformatf("back-to-back FSTAT reads 0x%08h", result.rdata));
+            5, 7: if (result.rdata !== 32'h1) fail($sformatf("back-to-back transfer %0d reads 0x%08h", i, result.rdata));
+            6: if (result.rdata !== values[1]) fail($sformatf("back-to-back SCRATCH reads 0x%08h", result.rdata));
+            default: ;
+          endcase
+        end
+      end
+    $display("FIGURE ratio_read_wait_states %0d", single);
+    $display("FIGURE ratio_back_to_back_wait_states %0d", longest);
+    $display("clk %0.4f ns, back-to-back: at most %0d wait states on a single read, %0d in a burst",
+             period_ns, single, longest);
+  endtask
+
   // MAIN
   initial begin : main
     #0.02;
@@ -2105,6 +2584,11 @@
       "registers":    test_registers();
       "powerup":      test_powerup();
       "shift":        test_shift();
+      "ratio_fabric_reset": test_ratio_fabric_reset();
+      "ratio_fields":       test_ratio_fields();
+      "ratio_core_reset":   test_ratio_core_reset();
+      "ratio_both_resets":  test_ratio_both_resets();
+      "ratio_back_to_back": test_ratio_back_to_back();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
