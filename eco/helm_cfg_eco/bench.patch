diff --git a/model/helm_model.sv b/model/helm_model.sv
index 30340cf..4f3f8c1 100644
--- a/model/helm_model.sv
+++ b/model/helm_model.sv
@@ -33,6 +33,13 @@ package helm_model_pkg;
   localparam int LOADER_STALL = 400;
   localparam int HISTORY = 4096;
 
+  // The core makes a register access at the fourth clk edge after the apb_clk edge that raises the
+  // request: the synchronizer's two flops, the capture of the held request and the access itself.
+  localparam int CORE_ACCESS_EDGES = 4;
+
+  // ERROR[3] is checked edge by edge on its own, not in the register's window
+  localparam logic [31:0] EXIT_LOST = 32'h8;
+
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
   function automatic longint later(longint a, longint b);
@@ -370,6 +377,12 @@ package helm_model_pkg;
     logic [31:0]  error_value;
     logic [31:0]  error_unsure;
     longint       error_set_latest[3];
+    bit           lost_event[HISTORY];
+    bit           lost_reset[HISTORY];
+    bit           lost_may0[HISTORY];
+    bit           lost_may1[HISTORY];
+    bit           exit_lost_now;
+    longint       lost_edges[$];
     logic [31:0]  kernels_count;
     logic [31:0]  loads_count;
     logic [31:0]  displayed_count;
@@ -464,6 +477,8 @@ package helm_model_pkg;
     int      loads_abandoned;
     int      prefetches_dropped;
     longint  last_drop_cycle;
+    int      exits_lost;
+    int      exit_lost_races;
 
     function new(logic [31:0] seed_value, int bank_count);
       seed = seed_value;
@@ -502,6 +517,14 @@ package helm_model_pkg;
       prefetches_dropped = 0;
       last_drop_cycle = -100;
       last_word_known = 0;
+      exits_lost = 0;
+      exit_lost_races = 0;
+      foreach (lost_may0[i]) begin
+        lost_event[i] = 0;
+        lost_reset[i] = 1;
+        lost_may0[i] = 1;
+        lost_may1[i] = 0;
+      end
       reset_core_state(0);
     endfunction
 
@@ -530,10 +553,10 @@ package helm_model_pkg;
       end
       ctrl_history.reset_to(0, 32'hffff_ffff, at);
       error_value = 0;
-      error_unsure = 0;
+      error_unsure = EXIT_LOST;
       foreach (error_set_latest[i])
         error_set_latest[i] = -100;
-      error_history.reset_to(0, 32'hffff_ffff, at);
+      error_history.reset_to(0, ~EXIT_LOST, at);
       kernels_count = 0;
       kernels_history.reset_to(0, 32'hffff_ffff, at);
       loads_count = 0;
@@ -739,6 +762,94 @@ package helm_model_pkg;
       error_history.change(error_value, error_value, ~error_unsure, t0, t1 + 2);
     endfunction
 
+    // ERROR[3] after each edge, as the values it may hold: set by an exit lost at that edge, 0 in reset
+    function void track_exit_lost();
+      int slot;
+      int previous;
+      slot = int'(now % HISTORY);
+      previous = int'((now + HISTORY - 1) % HISTORY);
+      lost_event[slot] = exit_lost_now;
+      lost_reset[slot] = core_state != CORE_RUN;
+      if (lost_reset[slot]) begin
+        lost_may0[slot] = 1;
+        lost_may1[slot] = 0;
+      end else if (exit_lost_now) begin
+        lost_may0[slot] = 0;
+        lost_may1[slot] = 1;
+      end else begin
+        lost_may0[slot] = lost_may0[previous];
+        lost_may1[slot] = lost_may1[previous];
+      end
+    endfunction
+
+    // A write of 1 to ERROR[3] clears it at the edge at which the core makes the write, unless an exit is
+    // lost at that same edge. The write is seen only when it completes, so the edges since are replayed.
+    // With the edge not known, every edge of the window may be the one.
+    function void clear_exit_lost(longint lo, longint hi);
+      bit merged0[$];
+      bit merged1[$];
+      bit v0;
+      bit v1;
+      int slot;
+      if (hi > now)
+        hi = now;
+      if (lo < now - HISTORY + 8)
+        lo = now - HISTORY + 8;
+      for (longint k = lo; k <= now; k++) begin
+        merged0.push_back(0);
+        merged1.push_back(0);
+      end
+      for (longint c = lo; c <= hi; c++) begin
+        v0 = 1;
+        v1 = 0;
+        for (longint k = lo; k <= now; k++) begin
+          slot = int'(k % HISTORY);
+          if (k < c) begin
+            v0 = lost_may0[slot];
+            v1 = lost_may1[slot];
+          end else if (lost_reset[slot] || (k == c && !lost_event[slot])) begin
+            v0 = 1;
+            v1 = 0;
+          end else if (lost_event[slot]) begin
+            v0 = 0;
+            v1 = 1;
+          end
+          merged0[k - lo] |= v0;
+          merged1[k - lo] |= v1;
+        end
+      end
+      for (longint k = lo; k <= now; k++) begin
+        slot = int'(k % HISTORY);
+        lost_may0[slot] = merged0[k - lo];
+        lost_may1[slot] = merged1[k - lo];
+      end
+    endfunction
+
+    // A read returns ERROR[3] as it stands before the edge at which the core takes the data, some edge
+    // from lo to hi
+    function void check_exit_lost_read(logic observed, longint lo, longint hi);
+      int slot;
+      bit can0;
+      bit can1;
+      can0 = 0;
+      can1 = 0;
+      for (longint k = lo - 1; k <= hi - 1 && k <= now; k++) begin
+        slot = int'(k % HISTORY);
+        can0 |= lost_may0[slot];
+        can1 |= lost_may1[slot];
+      end
+      if (!((observed === 1'b1 && can1) || (observed === 1'b0 && can0)))
+        fail($sformatf("ERROR[3] reads %b, expected %b (data taken at edge %0d%s)", observed, can1,
+                       hi, (lo == hi) ? "" : $sformatf(", or from edge %0d", lo)));
+    endfunction
+
+    function bit exit_lost_between(longint first, longint last);
+      foreach (lost_edges[i])
+        if (lost_edges[i] >= first && lost_edges[i] <= last)
+          return 1;
+      return 0;
+    endfunction
+
     function void count_kernel(longint earliest, longint latest);
       kernels_count++;
       kernels_history.change(kernels_count, kernels_count, 32'hffff_ffff, earliest, latest);
@@ -1533,6 +1644,7 @@ package helm_model_pkg;
             fail("array_exit or array_status unknown while a context executes");
           status_accepted = (pins.array_status !== 4'h0);
           exit_accepted = (pins.array_exit === 1'b1) && !run.exit_taken && !status_accepted;
+          exit_lost_now = (pins.array_exit === 1'b1) && !run.exit_taken && status_accepted;
         end
         behind = 0;
         for (int k = 0; k < 5; k++)
@@ -1553,6 +1665,13 @@ package helm_model_pkg;
           run.status_value = int'(pins.array_status);
           set_error_bits(32'h2, 32'h000f_0000, {12'h0, pins.array_status, 16'h0}, now + 1, now + 6);
         end
+        if (exit_lost_now) begin
+          exits_lost++;
+          lost_edges.push_back(now);
+          if (lost_edges.size() > 64)
+            void'(lost_edges.pop_front());
+          note("exit lost to an abort");
+        end
         if (upcoming.wrap)
           run.wraps++;
         if (!upcoming.valid)
@@ -1628,6 +1747,12 @@ package helm_model_pkg;
 
     // One clk edge: pins hold the values of the cycle just ended
     function void step(helm_pins_t p);
+      exit_lost_now = 0;
+      step_edge(p);
+      track_exit_lost();
+    endfunction
+
+    function void step_edge(helm_pins_t p);
       now++;
       pins = p;
 
@@ -1793,6 +1918,15 @@ package helm_model_pkg;
       return t0 >= reset_fall && (core_state != CORE_RUN || t0 < reset_out);
     endfunction
 
+    // The edge of a core register access whose request rose at an apb_clk edge after edge request_now,
+    // or -1 where resets leave it open
+    function longint access_edge(longint t0, longint t1, longint request_now, bit apb_early);
+      if (request_now < 0 || apb_early || reset_during(t0, t1) || began_in_reset(t0) || core_state != CORE_RUN ||
+          request_now < reset_out)
+        return -1;
+      return request_now + CORE_ACCESS_EDGES;
+    endfunction
+
     // A DESC_HI write begins: it lands somewhere before its completion
     function void commit_begin(int d, logic [31:0] high, longint t0);
       commit_value[d] = {high, staging};
@@ -1879,10 +2013,11 @@ package helm_model_pkg;
     // 7 CONTEXTS, 8 LOADS, 9 STAGE, 10 not in the map
     function void apb_complete(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] rdata,
                                logic error, longint t0, longint t1, int cycles, bit aborted,
-                               bit apb_early = 0);
+                               bit apb_early = 0, longint request_now = -1);
       int kind;
       int index;
       bit apb_domain;
+      longint made;
       kind = decode(address, index);
       if (aborted) begin
         if (write && kind == 1)
@@ -1945,8 +2080,17 @@ package helm_model_pkg;
       if (write) begin
         if (kind == 2)
           ctrl_history.change({28'h0, wdata[3:0]}, {28'h0, wdata[3:0]}, 32'hffff_ffff, t0, t1 + 2);
-        if (kind == 4)
+        if (kind == 4) begin
           clear_error_bits(wdata[2:0], t0, t1);
+          made = access_edge(t0, t1, request_now, apb_early);
+          if (wdata[3] && made >= 0) begin
+            clear_exit_lost(made, made);
+            if (lost_event[made % HISTORY])
+              exit_lost_races++;
+          end else if (wdata[3]) begin
+            clear_exit_lost(t0, t1 + 2);
+          end
+        end
         return;
       end
       case (kind)
@@ -1969,8 +2113,15 @@ package helm_model_pkg;
         2: if (!ctrl_history.allows(rdata, t0, t1 + 2))
              fail($sformatf("CTRL reads %h, expected%s", rdata, ctrl_history.describe(t0, t1 + 2)));
         3: defer(3, t0, t1, rdata, t1 + 4);
-        4: if (!error_history.allows(rdata, t0 - 2, t1 + 2))
-             fail($sformatf("ERROR reads %h, expected%s", rdata, error_history.describe(t0 - 2, t1 + 2)));
+        4: begin
+          if (!error_history.allows(rdata, t0 - 2, t1 + 2))
+            fail($sformatf("ERROR reads %h, expected%s", rdata, error_history.describe(t0 - 2, t1 + 2)));
+          made = access_edge(t0, t1, request_now, apb_early);
+          if (made >= 0)
+            check_exit_lost_read(rdata[3], made, made);
+          else
+            check_exit_lost_read(rdata[3], t0 - 2, t1 + 2);
+        end
         5: if (!tag_history[index].allows(rdata, t0 - 2, t1 + 2))
              fail($sformatf("TAG_%0d reads %h, expected%s", index, rdata, tag_history[index].describe(t0 - 2, t1 + 2)));
         6: if (!kernels_history.allows(rdata, t0 - 2, t1 + 2))
diff --git a/tb/helm_bench.sv b/tb/helm_bench.sv
index 3f8d0c3..6d5ccd4 100644
--- a/tb/helm_bench.sv
+++ b/tb/helm_bench.sv
@@ -32,6 +32,20 @@ package helm_bench_pkg;
     int         array_exit_iteration;
     logic [3:0] array_last_status;
 
+    // Exit and status for one edge each
+    longint     exit_edge;
+    longint     status_edge;
+    logic [3:0] edge_status;
+
+    // Share of random starts whose status comes back with the exit
+    helm_random lost_rng;
+    int         exit_lost_pct;
+
+    // Edge after which ERROR[3] was last known to be 0, and model.now at the apb_clk edge that ended the
+    // last setup cycle
+    longint     lost_low_edge;
+    longint     setup_end_now;
+
     int          starts_issued;
     int          apb_out_edges;
     int          apb_cycles;
@@ -58,6 +72,14 @@ package helm_bench_pkg;
       array_exit_index = -1;
       array_exit_iteration = 0;
       array_last_status = 0;
+      exit_edge = -1;
+      status_edge = -1;
+      edge_status = 0;
+      lost_rng = new(64'(seed_value) * 64'd6007 + 64'd29);
+      if (!$value$plusargs("exit_lost_pct=%d", exit_lost_pct))
+        exit_lost_pct = 25;
+      lost_low_edge = 0;
+      setup_end_now = -1;
       starts_issued = 0;
       foreach (kernel_version[k])
         kernel_version[k] = 0;
@@ -177,6 +199,8 @@ package helm_bench_pkg;
       status_value = 0;
       array_exit_index = -1;
       array_last_status = 0;
+      exit_edge = -1;
+      status_edge = -1;
     endtask
 
     task plan_exit(int index, int wraps);
@@ -196,6 +220,8 @@ package helm_bench_pkg;
       int     kind;
       int     index;
       bit     early;
+      longint request_now;
+      longint apb_edges[$];
       logic [31:0] r;
       if (!chained) begin
         @(posedge vif.apb_clk);
@@ -212,12 +238,15 @@ package helm_bench_pkg;
       if (write && kind == 1)
         model.commit_begin(index, wdata, t0);
       @(posedge vif.apb_clk);
+      apb_edges.push_back(model.now);
+      setup_end_now = model.now;
       #(DRIVE);
       vif.apb_penable = 1;
       cycles = 0;
       aborted = 0;
       forever begin
         @(posedge vif.apb_clk);
+        apb_edges.push_back(model.now);
         cycles++;
         if (vif.apb_rst_n !== 1'b1) begin
           aborted = 1;
@@ -241,7 +270,31 @@ package helm_bench_pkg;
       vif.apb_pwrite = r[0];
       vif.apb_paddr = r[27:16];
       vif.apb_pwdata = rng.word();
-      model.apb_complete(write, address, wdata, rdata, error, t0, model.now + 1, cycles, aborted, early);
+
+      // The request rose four apb_clk edges before the one at which apb_pready is seen high
+      request_now = (!aborted && cycles >= 4) ? apb_edges[cycles - 4] : -1;
+      model.apb_complete(write, address, wdata, rdata, error, t0, model.now + 1, cycles, aborted, early, request_now);
+      if (kind == 4 && !aborted && error === 1'b0)
+        watch_exit_lost(write, wdata, rdata, t0, model.now + 1, request_now, early);
+    endtask
+
+    // ERROR[3] never rises without an exit lost to an abort since it was last known to be 0
+    task watch_exit_lost(bit write, logic [31:0] wdata, logic [31:0] rdata, longint t0, longint t1,
+                         longint request_now, bit early);
+      longint made;
+      longint seen;
+      made = model.access_edge(t0, t1, request_now, early);
+      lost_low_edge = later(lost_low_edge, model.reset_fall);
+      if (write) begin
+        if (wdata[3])
+          lost_low_edge = later(lost_low_edge, (made >= 0) ? made - 1 : t0 - 1);
+      end else if (rdata[3] === 1'b1) begin
+        seen = (made >= 0) ? made - 1 : t1 + 1;
+        assert (model.exit_lost_between(lost_low_edge + 1, seen))
+          else $error("ERROR[3] rose between edges %0d and %0d with no exit lost to an abort", lost_low_edge, seen);
+      end else begin
+        lost_low_edge = later(lost_low_edge, (made >= 0) ? made - 1 : t0 - 3);
+      end
     endtask
 
     task apb_write(logic [11:0] address, logic [31:0] data);
@@ -1750,6 +1803,11 @@ package helm_bench_pkg;
           end else begin
             status_index = -1;
           end
+          if (status_index < 0 && lost_rng.chance(exit_lost_pct)) begin
+            status_value = 4'(lost_rng.range(1, 15));
+            status_index = exit_index;
+            status_wraps = exit_wraps;
+          end
           start(kernel);
           tick(12);
           if (rng.chance(60))
@@ -1765,6 +1823,7 @@ package helm_bench_pkg;
         end else if (action < 90) begin
           apb_peek(12'(12'h810 + 4 * rng.below(banks)));
           apb_peek(12'h824);
+          apb_peek(12'h808);
         end else if (action < 95) begin
           settle_loader();
           wait_quiet();
@@ -1785,6 +1844,148 @@ package helm_bench_pkg;
       read_all_registers();
     endtask
 
+    // A kernel whose exit and nonzero status come back at one edge
+    task lose_exit(int kernel, logic [3:0] status);
+      int lost;
+      lost = model.exits_lost;
+      plan_exit(2, 2);
+      status_value = status;
+      status_index = 2;
+      status_wraps = 2;
+      start(kernel);
+      wait_done();
+      clear_array();
+      scenario(model.exits_lost == lost + 1 && model.last_done_status == DONE_ABORT, "exit and status at one edge");
+    endtask
+
+    // Kernel 81 has II 64 and one stage, so it takes an exit or a status at any edge for a while
+    task run_long();
+      start(81);
+      wait_first_context();
+      tick(8);
+    endtask
+
+    // An ERROR access with exit and status driven for one edge, offset from the edge at which the core
+    // makes the access. That edge follows from the apb_clk edge that ends the setup cycle.
+    task error_access_at(bit write, logic [31:0] wdata, int offset, logic [3:0] status, output logic [31:0] data);
+      logic error;
+      tick(40);
+      setup_end_now = -1;
+      fork
+        apb_access(write, 12'h808, wdata, data, error);
+        begin
+          while (setup_end_now < 0)
+            @(posedge vif.clk);
+          exit_edge = setup_end_now + CORE_ACCESS_EDGES + offset;
+          status_edge = setup_end_now + CORE_ACCESS_EDGES + offset;
+          edge_status = status;
+        end
+      join
+      scenario(error === 1'b0 && apb_cycles == CORE_ACCESS_CYCLES, "ERROR access timed against an exit");
+      exit_edge = -1;
+      status_edge = -1;
+    endtask
+
+    // ERROR[3]: set by an exit lost to an abort, read, cleared, raced against its clear and reset
+    task test_exit_lost();
+      logic [31:0] data;
+      define_kernel(80, 4, 3, 1);
+      define_kernel(81, 64, 1, 0);
+
+      // the set, and a clear of bit 3 alone
+      lose_exit(80, 4'h5);
+      apb_read(12'h808, data);
+      scenario(data[3] && data[1] && data[19:16] == 4'h5, "ERROR records the exit lost to the abort");
+      apb_write(12'h808, 32'h8);
+      apb_read(12'h808, data);
+      scenario(!data[3] && data[1], "ERROR[3] clears alone");
+      apb_write(12'h808, 32'h2);
+
+      // an exit alone and an abort alone
+      plan_exit(1, 2);
+      start(80);
+      wait_done();
+      scenario(model.last_done_status == DONE_EXIT, "exit without a status");
+      clear_array();
+      apb_read(12'h808, data);
+      scenario(!data[3], "ERROR[3] after an exit without a status");
+      status_value = 4'h3;
+      status_index = 1;
+      status_wraps = 1;
+      start(80);
+      wait_done();
+      scenario(model.last_done_status == DONE_ABORT, "abort without an exit");
+      clear_array();
+      apb_read(12'h808, data);
+      scenario(!data[3] && data[1], "ERROR[3] after an abort without an exit");
+
+      // exit and status one edge apart, either way round
+      for (int order = 0; order < 2; order++) begin
+        run_long();
+        exit_edge = model.now + 3 + order;
+        status_edge = model.now + 4 - order;
+        edge_status = 4'h9;
+        wait_done();
+        clear_array();
+        scenario(model.last_done_status == DONE_ABORT, "exit and status one edge apart");
+        apb_read(12'h808, data);
+        scenario(!data[3], $sformatf("ERROR[3] after %s one edge apart", order ? "status and exit" : "exit and status"));
+      end
+
+      // a status while array_exit stays high after its exit was taken
+      exit_hold = 1;
+      run_long();
+      status_edge = model.now + 3;
+      edge_status = 4'h4;
+      wait_done();
+      clear_array();
+      apb_read(12'h808, data);
+      scenario(!data[3], "ERROR[3] after a status with an exit already taken");
+
+      // Reads against the lost exit: the read returns ERROR[3] as it stood before the edge at which the
+      // core takes the data, and ERROR[1] follows one edge after ERROR[3]
+      apb_write(12'h808, 32'ha);
+      for (int offset = -2; offset <= 0; offset++) begin
+        run_long();
+        error_access_at(0, 0, offset, 4'h6, data);
+        wait_done();
+        scenario(data[3] == (offset < 0) && data[1] == (offset < -1),
+                 $sformatf("ERROR reads %h with the exit lost at offset %0d from the read", data, offset));
+        apb_write(12'h808, 32'ha);
+      end
+
+      // W1C against the lost exit: at the edge before the write the clear wins, at the write's own edge
+      // and after it the event does
+      for (int offset = -1; offset <= 1; offset++) begin
+        lose_exit(80, 4'hc);
+        run_long();
+        error_access_at(1, 32'h8, offset, 4'h7, data);
+        wait_done();
+        apb_read(12'h808, data);
+        scenario(data[3] == (offset >= 0),
+                 $sformatf("ERROR[3] is %b after a clear with the exit lost at offset %0d from it", data[3], offset));
+      end
+      scenario(model.exit_lost_races == 1, "one clear met an exit lost at its own edge");
+
+      // a write of 1 to bits 0 to 2 leaves bit 3
+      apb_write(12'h808, 32'h7);
+      apb_read(12'h808, data);
+      scenario(data[3] && data[2:0] == 3'b000, "ERROR[3] holds through a clear of bits 0 to 2");
+
+      // core reset, long enough for the APB side to see it before vliw_cmd_ready rises again
+      vif.rst_n = 0;
+      tick(30);
+      vif.rst_n = 1;
+      while (!model.core_out() && !finished)
+        tick();
+      starts_issued = model.done_seen;
+      apb_read(12'h808, data);
+      scenario(data == 32'h0, "ERROR after a core reset");
+      lose_exit(80, 4'h1);
+      apb_read(12'h808, data);
+      scenario(data[3], "ERROR[3] after a core reset and a new exit lost");
+    endtask
+
     task finish_run();
       finished = 1;
       if (model.errors == 0) begin
@@ -1800,23 +2001,39 @@ package helm_bench_pkg;
     endtask
 
 
+    // test_name may list several tests, separated by commas, that run one after another
     task run();
+      string tests[$];
+      int    from;
       vif.watchdog_cycles = 500000;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          tests.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
       power_up();
-      case (test_name)
-        "normal":       test_normal();
-        "exits":        test_exits();
-        "abort":        test_abort();
-        "prefetch":     test_prefetch();
-        "axi_error":    test_axi_error();
-        "backpressure": test_backpressure();
-        "rewrite":      test_rewrite();
-        "apb":          test_apb();
-        "resets":       test_resets();
-        "workload":     test_workload();
-        "random":       test_random();
-        default:        model.fail($sformatf("unknown test %s", test_name));
-      endcase
+      foreach (tests[i]) begin
+        if (i > 0) begin
+          clear_array();
+          wait_quiet();
+        end
+        case (tests[i])
+          "normal":       test_normal();
+          "exits":        test_exits();
+          "abort":        test_abort();
+          "prefetch":     test_prefetch();
+          "axi_error":    test_axi_error();
+          "backpressure": test_backpressure();
+          "rewrite":      test_rewrite();
+          "apb":          test_apb();
+          "resets":       test_resets();
+          "workload":     test_workload();
+          "random":       test_random();
+          "exit_lost":    test_exit_lost();
+          default:        model.fail($sformatf("unknown test %s", tests[i]));
+        endcase
+      end
       wait_quiet();
       read_all_registers();
       tick(20);
diff --git a/tb/helm_tb.sv b/tb/helm_tb.sv
index ebdf605..cf6af84 100644
--- a/tb/helm_tb.sv
+++ b/tb/helm_tb.sv
@@ -231,6 +231,10 @@ module helm_tb;
     if (bench.array_last_status != 4'h0 && model.status_acceptable_now() && executing.valid &&
         !model.issue_at(model.now - 3).valid)
       status_drive = bench.array_last_status;
+    if (model.now + 1 == bench.exit_edge)
+      exit_drive = 1;
+    if (model.now + 1 == bench.status_edge)
+      status_drive = bench.edge_status;
     bus.array_exit = exit_drive;
     bus.array_status = status_drive;
     for (int i = 0; i < 32; i++)
