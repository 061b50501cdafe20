--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,13 +58,17 @@
 runs of revision 2 below raise one while ``rst_reg_n`` is low or in a clk_reg cycle of the
 synchronizer's release. Each takes R0 at the edge that the interface gives for it, in
 functional mode the third clk_reg edge after ``rst_reg_n`` rises, or the first edge after
-the request if that comes later. Any other request offered at once after a reset has no
-known R0, and its acknowledge is allowed four more clk_reg cycles. An access that a core
-reset finds not yet performed, or that falls due within six clk_core cycles of the reset's
-end, is applied when its acknowledge rises. A write that a register port reset cuts is
-applied at the third clk_core edge after R0 if a clk_core edge has come since R0 when the
-reset falls, and dropped if not. Only a reset within 0.5 ns of that first edge may give
-either, and the register is then read to see which.
+the request if that comes later. Any other request offered at once after a reset, or as
+soon as ``reg_ack`` is low in ``held_request``, has no known R0. The model starts it at the
+first clk_reg edge that samples it, the earliest R0, and allows its acknowledge four more
+clk_reg cycles. An access that a core reset finds not yet performed, or that falls due
+within six clk_core cycles of the reset's end, is applied when its acknowledge rises. An
+access acknowledged before a core reset is complete, however long ``reg_req`` stays high
+after ``reg_ack``, so the reset returns its register to the reset value and nothing applies
+it again. A write that a register port reset cuts is applied at the third clk_core edge
+after R0 if a clk_core edge has come since R0 when the reset falls, and dropped if not.
+Only a reset within 0.5 ns of that first edge may give either, and the register is then
+read to see which.
 
 This testbench is for the parts of revision 2, whose register port takes nothing while it
 is in reset. The held write flag, address and data load only once the synchronizer has
@@ -76,13 +80,21 @@
 ``REVISION`` reads 1 or 0, so they are checked with their own testbench, which never raises
 ``reg_req`` while ``rst_reg_n`` is low.
 
+Earlier releases keep the request to the core up until ``reg_req`` falls. A core reset
+clears the core's acknowledge under that request, and the core performs the held access
+again after the reset, so a held write stands. If ``reg_req`` falls close to that second
+perform, its acknowledge can also reach the next access, which then returns the held read's
+data, or has its own address written with its own ``reg_wdata`` by the held write (design
+review, P1). ``held_request`` fails on them.
+
 Checks at the ports:
 
 * ``reg_ack`` never falls while ``reg_req`` is high, is 0 during a register port reset,
   rises only for an access in progress, never before the core can have performed it,
   and no later than four clk_reg cycles after that (counted once per run).
-* No new acknowledge after the third clk_reg cycle of a core reset, and none during it for
-  an access that the core had not performed.
+* No new acknowledge after the third clk_reg cycle of a core reset. An access that the core
+  had not performed gets none during the reset, nor before the third clk_core edge after
+  ``rst_core_n`` rises, because the core's reset ends at the second.
 * ``smp_ready`` and ``rpt_valid`` are 0 while ``rst_core_n`` is low. ``smp_ready`` is 0
   from the cycle after the last beat of a surveyed window until its summary moves, and 1
   at other times once the reset has settled.
@@ -91,11 +103,11 @@
   ``reg_ack``, on ``rpt_data`` while offered or ``reg_rdata`` of a read. ``scan_out`` is 0
   outside test mode.
 * The testbench checks itself (``bench:`` in the message): every reset release of
-  ``reset_edges``, and every release of ``rst_reg_n`` in a run that raises a request in the
-  reset, lies at least 1.0 ns from each rising edge of its clock. A cut of ``cut_request``
-  or ``cut_crossing`` comes before ``reg_ack`` rises, lies at least 0.5 ns before the first
-  clk_core edge after R0 if it is meant to drop the write, and leaves the model's
-  ``THRESHOLD`` at the old value if so and at the written one otherwise.
+  ``reset_edges`` and ``held_request``, and every release of ``rst_reg_n`` in a run that
+  raises a request in the reset, lies at least 1.0 ns from each rising edge of its clock. A
+  cut of ``cut_request`` or ``cut_crossing`` comes before ``reg_ack`` rises, lies at least
+  0.5 ns before the first clk_core edge after R0 if it is meant to drop the write, and
+  leaves the model's ``THRESHOLD`` at the old value if so and at the written one otherwise.
 * A watchdog ends every run.
 
 Loops in the testbench carry ``/*verilator unroll_disable*/``, and one process carries
@@ -234,14 +246,24 @@
                   core is in reset and is performed after it
 ``revision``      REVISION reads 2 after power-up, after a register port reset and after  rev 2     0.1 s
                   a core reset
+``held_request``  a read of ID, and a write of THRESHOLD after a read of ID, held after   P1        0.7 s
+                  ``reg_ack`` across a core reset of 62.5 to 160 ns (six lengths, four
+                  starts, each stretched by up to 2.2 ns to release it 1.1 ns or more
+                  from a clk_core edge). ``reg_req`` falls after each clk_reg edge from
+                  the third last in the reset to the tenth after its release, and a read
+                  of BIN3 or THRESHOLD with ``reg_wdata`` 0x26EE_B32A is raised as soon
+                  as ``reg_ack`` is low. That read is acknowledged after its own perform
+                  with 0, and BIN3 and THRESHOLD read 0 afterwards, so the write does
+                  not stand and no read writes
 ================  ======================================================================  ========  ======
 
 The twelve entries take 14.4 s together on ``rtl/`` and 17.1 s on the release 1.3 RTL with
 its bench (timed from sign-off's builds of mut1-rtl-s0 and mut1-eco-s0), against sign-off's
 40 s. The runs of revision 2 add 0.1 to 0.9 s each, and the twelve entries took 23.0 s with
 them on the changed RTL, against 20.8 s without them, in one build of the same kind on a
-loaded machine. Each run prints its scene's pens as the model finds them, so a run whose
-scene no longer serves its purpose fails before it starts.
+loaded machine. ``held_request`` took 0.65 s in another such build, in which ``core_reset``
+took 0.36 s and ``reset_length`` 0.37 s. Each run prints its scene's pens as the model
+finds them, so a run whose scene no longer serves its purpose fails before it starts.
 
 The model's own check prints the table energies and gains and compares them with the
 specification's table (2,066,570 and 33,253 for t = 0, and so on). It also checks that
--- a/tb/grillet_tb.sv
+++ b/tb/grillet_tb.sv
@@ -20,6 +20,8 @@
   localparam realtime CUT_MARGIN = 0.5;
   localparam realtime RELEASE_MARGIN = 1.0;
   localparam realtime RAISE_DELAY = 0.5;
+  localparam logic [31:0] HELD_WRITE = 32'hA401_8E07;
+  localparam logic [31:0] NEXT_WDATA = 32'h26EE_B32A;
 
   typedef enum int {
     SINK_READY,
@@ -243,6 +245,11 @@
   int          release_start_edge = 0;
   bit          request_raised;
   bit          keep_request;
+  bit          hold_after_ack;
+  realtime     release_core_min;
+  realtime     release_core_max;
+  realtime     release_reg_min;
+  realtime     release_reg_max;
   realtime     r0_gap_min = -1.0;
   realtime     r0_gap_max = -1.0;
 
@@ -615,6 +622,9 @@
       fail("reg_ack rose during a core reset for an access that the core had not performed");
     if (!acc_performed && !acc_deferred)
       fail($sformatf("reg_ack for %s rose before the core could perform the access", register_name(acc_addr)));
+    // the core's reset ends at the second clk_core edge after rst_core_n rises
+    if (!acc_performed && acc_deferred && rst_core_n && !test_mode && (!prev_rst_core_n || core_cycle - core_release_cycle < 2))
+      fail($sformatf("reg_ack for %s rose before the core left its reset", register_name(acc_addr)));
     if (acc_performed && !acc_deferred && !acc_reset_seen && !acc_aborted && !is_cube(acc_addr) && $realtime - acc_t3_time > (acc_start_uncertain ? 9.0 : 5.0) * reg_period + 0.5)
     begin
       late_acks++;
@@ -882,7 +892,7 @@
     end
     done = acc_acked && !acc_aborted;
     rdata = acc_rdata;
-    if (acc_acked && !acc_aborted) begin
+    if (acc_acked && !acc_aborted && !hold_after_ack) begin
       #(REG_SKEW);
       if (!acc_aborted)
         reg_req = 0;
@@ -2316,6 +2326,120 @@
     align_stream();
   endtask
 
+  // An access acknowledged before a core reset, with reg_req held until 2.5 ns after clk_reg
+  // edge drop_edge counted from the release (edge 0 is the last one in the reset), and a read
+  // of next_addr raised as soon as reg_ack is low. The reset starts delay after the edge that
+  // saw reg_ack high and is stretched until its release clears every clk_core edge.
+  task automatic held_across_reset(bit held_write, logic [15:0] next_addr, realtime length, realtime delay, int drop_edge);
+    logic [31:0] data;
+    realtime start;
+    realtime release_at;
+    realtime since;
+    realtime last_in_reset;
+    realtime core_phase;
+    bit done;
+    int edges;
+    int errors_before;
+    errors_before = errors;
+
+    // a read of ID first, so a stale reg_rdata never passes for the next read
+    if (held_write)
+      check_reg(ADDR_ID);
+    hold_after_ack = 1;
+    if (held_write)
+      reg_access(1, ADDR_THRESHOLD, HELD_WRITE, data, done);
+    else
+      reg_access(0, ADDR_ID, NEXT_WDATA, data, done);
+    hold_after_ack = 0;
+    if (!done || reg_req !== 1'b1)
+      return;
+
+    // release clear of the clk_core edges
+    #(delay);
+    start = $realtime;
+    release_at = start + length;
+    since = release_at - last_core_edge_time;
+    since -= core_period * $floor(since / core_period);
+    if (since < RELEASE_MARGIN + 0.1)
+      release_at += RELEASE_MARGIN + 0.1 - since;
+    else if (core_period - since < RELEASE_MARGIN + 0.1)
+      release_at += core_period - since + RELEASE_MARGIN + 0.1;
+    last_in_reset = last_reg_edge_time + reg_period * $floor((release_at - last_reg_edge_time) / reg_period);
+    since = release_at - last_core_edge_time;
+    core_phase = since - core_period * $floor(since / core_period);
+    if (core_phase < release_core_min)
+      release_core_min = core_phase;
+    if (core_phase > release_core_max)
+      release_core_max = core_phase;
+    if (release_at - last_in_reset < release_reg_min)
+      release_reg_min = release_at - last_in_reset;
+    if (release_at - last_in_reset > release_reg_max)
+      release_reg_max = release_at - last_in_reset;
+
+    fork
+      begin
+        rst_core_n = 0;
+        core_reset_asserted();
+        #(release_at - start);
+        check_release("rst_core_n", last_core_edge_time, core_period);
+        rst_core_n = 1;
+      end
+      begin
+        #(last_in_reset + drop_edge * reg_period + REG_SKEW - start);
+        reg_req = 0;
+        edges = 0;
+        do begin
+          @(reg_tick);
+          #(REG_SKEW);
+          edges++;
+        end while (reg_ack !== 1'b0 && edges < ACK_TIMEOUT);
+        if (reg_ack !== 1'b0)
+          fail("reg_ack of the held access never fell");
+
+        // the next access as soon as reg_ack is low, before the port is idle
+        reg_offer_now = 1;
+        reg_access(0, next_addr, NEXT_WDATA, data, done);
+      end
+    join
+
+    // registers that a stray write could reach
+    if (next_addr != ADDR_THRESHOLD)
+      check_reg(next_addr);
+    if (held_write)
+      check_reg(ADDR_THRESHOLD);
+    if (errors != errors_before)
+      note($sformatf("held %s, next read of %s, reset of %0.2f ns released %0.2f ns after a clk_core edge, reg_req dropped after clk_reg edge %0d of the release",
+                     held_write ? "write of THRESHOLD" : "read of ID", register_name(next_addr), release_at - start,
+                     core_phase, drop_edge));
+  endtask
+
+  // A held read and a held write across core resets of six lengths and four start phases,
+  // with reg_req dropped from the third last clk_reg edge in the reset to the tenth after its
+  // release. Drop edges run outermost, so a failing log starts with the drops nearest the
+  // release, where the next access can meet a repeated perform of the held one.
+  task automatic run_held_request();
+    realtime lengths[6];
+    realtime delays[4];
+    lengths = '{62.5, 73.0, 91.0, 116.0, 138.0, 160.0};
+    delays = '{1.5, 6.7, 11.9, 17.1};
+    release_core_min = core_period;
+    release_core_max = 0;
+    release_reg_min = reg_period;
+    release_reg_max = 0;
+    /*verilator unroll_disable*/ for (int drop_edge = -2; drop_edge <= 10; drop_edge++) begin
+      /*verilator unroll_disable*/ for (int l = 0; l < 6; l++) begin
+        /*verilator unroll_disable*/ for (int d = 0; d < 4; d++) begin
+          held_across_reset(0, ADDR_BIN + 16'd3, lengths[l], delays[d], drop_edge);
+          held_across_reset(1, ADDR_BIN + 16'd3, lengths[l], delays[d], drop_edge);
+          held_across_reset(1, ADDR_THRESHOLD, lengths[l], delays[d], drop_edge);
+        end
+      end
+    end
+    note($sformatf("resets released %0.2f to %0.2f ns after a clk_core edge and %0.2f to %0.2f ns after a clk_reg edge",
+                   release_core_min, release_core_max, release_reg_min, release_reg_max));
+    align_stream();
+  endtask
+
   task automatic run_cube_read();
     config_t cfg;
     logic [31:0] data;
@@ -2832,6 +2956,7 @@
         "reset_raise": run_reset_raise();
         "reset_length": run_reset_length();
         "revision": run_revision();
+        "held_request": run_held_request();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
