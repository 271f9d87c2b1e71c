diff --git a/tb/README.rst b/tb/README.rst
index 704ab0c..4568552 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,10 +21,11 @@ result latencies.
 runs at 2.5 ns with a phase of 0.37 ns, so the two clocks never share an
 edge. The bench drives its inputs on falling edges and samples on rising
 edges. Both resets fall 50 ps after time zero, so the synchronizers see an
-asserting edge whatever state they start in. It prints ``BENCH PASS`` as its last line when every check held, and
-``BENCH FAIL`` otherwise. It stops early after 20 errors, after 30,000
-cycles without a beat, result or transfer, or when the simulated time passes
-an estimate of three times the case at full rate.
+asserting edge whatever state they start in. It prints ``BENCH PASS`` as its
+last line when every check held, and ``BENCH FAIL`` otherwise, after which it
+stops with a nonzero exit status. It stops early after 20 errors, after
+30,000 cycles without a beat, result or transfer, or when the simulated time
+passes an estimate of three times the case at full rate.
 
 2. Checks
 =========
@@ -67,44 +68,79 @@ End of run             every job has its result or was dropped by a compute rese
 
 Each run is selected by ``+test=NAME``. The runs are listed below.
 
-==================  ==============  ==========================================================
-Run                 Case            Added checks
-==================  ==============  ==========================================================
-``mix``             mix             none, full rate
-``stalls``          mix             ``job_valid`` falls before one beat in four for one to six
-                                    cycles, and one to three stray beats without bit 127 go
-                                    before one header in three, from ``+seed=N``. Every
-                                    stray beat must be dropped
-``workload``        workload        prints ``FIGURE job_cycles_16x16 N``, the largest gap
-                                    between results after the third, which must not exceed
-                                    the sustained limit of 760 cycles
-``overlap``         overlap         none
-``edge``            edge            none
-``far_reference``   far_reference   none
-``rst_compute``     mix             six ``rst_n`` pulses: after a header, in the neighbours,
-                                    originals and luma, with a result pending, and with a
-                                    header offered. ``STATUS.compute_reset`` and
-                                    ``CAND_MASK`` are read during each pulse and every
-                                    configuration register after it. The source keeps
-                                    sending, and dropped jobs are skipped
-``rst_fabric``      fabric_reset    the two fabric resets of the case, with beats of the
-                                    current job accepted while ``hresetn`` is low
-``config_reset``    fabric_reset    before the case's first fabric reset, one write then a
-                                    fabric reset, and two writes then the case's reset
-                                    with the copy in flight. ``rst_n`` is pulsed in the
-                                    next job after the case's second write
-``regs``            overlap         ``STATUS`` with ``rst_n`` low, reset values, masks of
-                                    every RW register, ignored writes to read-only and
-                                    unlisted addresses, a read right after a write, two
-                                    writes back to back, a read-modify-write, byte and
-                                    halfword ERROR, transfers to the other slaves of the
-                                    column with wait states, then the case
-==================  ==============  ==========================================================
+======================  ==============  ==========================================================
+Run                     Case            Added checks
+======================  ==============  ==========================================================
+``mix``                 mix             none, full rate
+``stalls``              mix             ``job_valid`` falls before one beat in four for one to six
+                                        cycles, and one to three stray beats without bit 127 go
+                                        before one header in three, from ``+seed=N``. Every
+                                        stray beat must be dropped
+``workload``            workload        prints ``FIGURE job_cycles_16x16 N``, the largest gap
+                                        between results after the third, which must not exceed
+                                        the sustained limit of 760 cycles
+``overlap``             overlap         none
+``edge``                edge            none
+``far_reference``       far_reference   none
+``rst_compute``         mix             six ``rst_n`` pulses: after a header, in the neighbours,
+                                        originals and luma, with a result pending, and with a
+                                        header offered. ``STATUS.compute_reset`` and
+                                        ``CAND_MASK`` are read during each pulse and every
+                                        configuration register after it. The source keeps
+                                        sending, and dropped jobs are skipped
+``rst_fabric``          fabric_reset    the two fabric resets of the case, with beats of the
+                                        current job accepted while ``hresetn`` is low
+``config_reset``        fabric_reset    before the case's first fabric reset, one write then a
+                                        fabric reset, and two writes then the case's reset
+                                        with the copy in flight. ``rst_n`` is pulsed in the
+                                        next job after the case's second write
+``regs``                overlap         ``STATUS`` with ``rst_n`` low, reset values, masks of
+                                        every RW register, ignored writes to read-only and
+                                        unlisted addresses, a read right after a write, two
+                                        writes back to back, a read-modify-write, byte and
+                                        halfword ERROR, transfers to the other slaves of the
+                                        column with wait states, then the case
+``rst_copy_pulse``      mix             the case's first ``CAND_MASK`` write becomes two writes
+                                        back to back, 0x001 then the case's value, and a short
+                                        ``rst_n`` pulse with no ``clk`` edge inside falls while
+                                        the copy of the first is in flight. ``job_ready`` must
+                                        be low at the first ``clk`` edge after the pulse and up
+                                        to the third ``hclk`` edge after it. The next header is
+                                        offered from the pulse on, must be waiting when
+                                        ``job_ready`` rises, and its job must return the result
+                                        of the case's value. No job is dropped
+``write_fabric_reset``  fabric_reset    the case's first fabric reset falls in the data phase
+                                        of a ``CAND_MASK`` write of 0x001, which must end with
+                                        the two-cycle ERROR, and the second in the data phase
+                                        of a ``CAND_MASK`` read, which must end with OKAY and
+                                        the value from before the reset. Each reset then runs
+                                        as in ``rst_fabric``, so the registers must read their
+                                        reset values and the next jobs must use the defaults
+======================  ==============  ==========================================================
 
 The writes added by ``config_reset`` are never followed by a header before
 the case's own fabric reset, so the expected results of the case still
 apply.
 
+The pulse of ``rst_copy_pulse`` repeats a trial that failed on release 1.0
+in the reset pulse probe (``tests/reset_probe``, ``clk`` phase 0). The two
+writes start once every result is out and the crossing is idle, and the
+pulse falls 0.113 ns after the third ``hclk`` edge behind them and lasts
+0.2 ns. The first write's copy is then requested, and the first ``clk`` edge
+after the pulse comes less than 0.5 ns after that ``hclk`` edge. A compute
+side that took the request again after the pulse would raise ``job_ready``
+about 6 ns after it, take the header with mask 0x001 and fail both the
+window and the result. The start of the writes is picked so that this edge
+falls as required, and the run fails if no such edge is found, so it needs
+the default period of 1.0 ns. The monitor sees no ``clk`` edge with
+``rst_n`` low, so the run restarts the job counts itself at the pulse.
+
+In ``write_fabric_reset``, ``hresetn`` falls 0.3 of a cycle after the edge
+that samples the address. The response must be low ``hreadyout`` with high
+``hresp`` at the next edge and high ``hreadyout`` with high ``hresp`` one
+cycle later. The case's writes before each reset (``CAND_MASK`` 0x0F5 and
+0x00F) differ from the reset value and from 0x001.
+
 4. Running
 ==========
 
@@ -112,7 +148,7 @@ The bench is built once and run from the repository root:
 
 .. code-block:: sh
 
-   verilator --binary --timing -j 2 --top-module tumut_cmd_tb -Mdir build/tb \
+   verilator --binary --timing -Wno-fatal -j 2 --top-module tumut_cmd_tb -Mdir build/tb \
        $(grep -v '^#' rtl/files.f) sim/macros/*.sv sim/cells/*.sv \
        tb/tumut_tb_pkg.sv tb/tumut_cmd_tb.sv
    build/tb/Vtumut_cmd_tb +test=stalls +seed=1 +period_ns=1.0
diff --git a/tb/tumut_cmd_tb.sv b/tb/tumut_cmd_tb.sv
index 4b0b752..d75521c 100644
--- a/tb/tumut_cmd_tb.sv
+++ b/tb/tumut_cmd_tb.sv
@@ -152,11 +152,14 @@ module tumut_cmd_tb;
              transfers_done, feedthrough_checks, resets_applied, fabric_resets);
     if (errors > ERROR_LIMIT)
       $display("(%0d errors, the first %0d shown)", errors, ERROR_LIMIT);
-    if (errors == 0)
+    // A failed run also ends with a nonzero exit, for scripts that read it
+    if (errors == 0) begin
       $display("BENCH PASS");
-    else
+      $finish;
+    end else begin
       $display("BENCH FAIL");
-    $finish;
+      $fatal(0, "bench failed with %0d errors", errors);
+    end
   endtask
 
   always @(posedge clk)
@@ -339,6 +342,10 @@ module tumut_cmd_tb;
   longint      last_progress     = 0;
   longint      last_count_change = 0;
 
+  // First job accepted after the short rst_n pulse, and the mask it must use
+  int          copy_pulse_job  = -1;
+  logic [31:0] copy_pulse_mask = '0;
+
   function automatic void check_result(job_record_t job, logic [95:0] seen);
     logic [95:0] want;
     results_checked++;
@@ -351,6 +358,9 @@ module tumut_cmd_tb;
       return;
     end
     want = expected[job.job];
+    if (job.job == copy_pulse_job && seen !== want)
+      fail($sformatf("%s job %0d, the first after the short rst_n pulse, ran without the last written CAND_MASK 0x%03h",
+                     case_name, job.job, copy_pulse_mask));
     if (seen !== want)
       fail($sformatf("%s job %0d (N=%0d): res_data %h, expected %h\n      seen     %s\n      expected %s",
                      case_name, job.job, job.n, seen, want, result_text(seen), result_text(want)));
@@ -747,14 +757,47 @@ module tumut_cmd_tb;
       #(0.2 * HCLK_PERIOD) hresetn = 1'b1;
     end
 
+  bit data_phase_fall_armed = 1'b0;
+
+  // A write cut by the reset in its data phase ends in the two-cycle ERROR
+  // and leaves the register at its reset value. A read in the same place
+  // ends in OKAY with the value from before the reset.
+  localparam logic [31:0] CUT_WRITE_MASK = 32'h0000_0001;
+
+  task automatic cut_transfer(bit write);
+    logic [31:0] previous;
+    previous = shadow[1];
+    ahb_add(write, ADDR_CAND_MASK, CUT_WRITE_MASK);
+    data_phase_fall_armed = 1'b1;
+    ahb_run();
+    if (write && op_error[0] !== 1'b1)
+      fail($sformatf("write to CAND_MASK cut by hresetn in its data phase: response %b, expected ERROR",
+                     op_error[0]));
+    if (!write && op_error[0] !== 1'b0)
+      fail($sformatf("read of CAND_MASK cut by hresetn in its data phase: response %b, expected OKAY",
+                     op_error[0]));
+    if (!write && op_error[0] === 1'b0 && op_rdata[0] !== previous)
+      fail($sformatf("read of CAND_MASK cut by hresetn in its data phase gave 0x%08h, expected 0x%08h",
+                     op_rdata[0], previous));
+    op_count = 0;
+  endtask
+
+  localparam int CUT_NONE  = 0;
+  localparam int CUT_WRITE = 1;
+  localparam int CUT_READ  = 2;
+
   // Transfers during the pulse and in the first cycle after it must end in
   // the two-cycle ERROR. The last one is placed in its address phase before
   // hresetn rises, so the first edge after the rise samples it.
-  task automatic fabric_reset_sequence();
+  task automatic fabric_reset_sequence(int cut);
     fabric_resets++;
     ahb_lock();
-    @(posedge hclk);
-    #(0.3 * HCLK_PERIOD) hresetn = 1'b0;
+    if (cut == CUT_NONE) begin
+      @(posedge hclk);
+      #(0.3 * HCLK_PERIOD) hresetn = 1'b0;
+    end else begin
+      cut_transfer(cut == CUT_WRITE);
+    end
     repeat (2) @(posedge hclk);
 
     ahb_add(1'b0, ADDR_ID, 32'd0);
@@ -781,14 +824,23 @@ module tumut_cmd_tb;
 
   // The source goes on with the beats of the current job while a fabric
   // reset runs, and waits for it before a header, a write or another reset.
+  // With cut transfers, the first reset of a case cuts a write and the
+  // second a read.
   bit fabric_reset_request = 1'b0;
   bit fabric_reset_busy    = 1'b0;
+  bit cut_transfers        = 1'b0;
+  int cuts_done            = 0;
 
   initial begin : fabric_reset_process
     forever begin
       wait (fabric_reset_request);
       fabric_reset_request = 1'b0;
-      fabric_reset_sequence();
+      if (cut_transfers && cuts_done < 2) begin
+        cuts_done++;
+        fabric_reset_sequence(cuts_done == 1 ? CUT_WRITE : CUT_READ);
+      end else begin
+        fabric_reset_sequence(CUT_NONE);
+      end
       fabric_reset_busy = 1'b0;
     end
   end
@@ -810,6 +862,120 @@ module tumut_cmd_tb;
     #(0.2 * clk_period) rst_n = 1'b1;
   endtask
 
+  // ==========================================================================
+  // Short rst_n pulse with a configuration copy in flight
+  // ==========================================================================
+
+  // Placed as in a trial of the reset pulse probe that failed on release
+  // 1.0 at clk phase 0: two CAND_MASK writes back to back, the pulse 0.113 ns
+  // after the third hclk edge behind them and 0.2 ns wide. It then falls
+  // while the copy of the first write is requested, and ends before a clk
+  // edge that comes less than 0.5 ns after that hclk edge.
+  localparam logic [31:0] PULSE_FIRST_MASK = 32'h0000_0001;
+  localparam int          PULSE_EDGES      = 3;
+  localparam real         PULSE_OFFSET     = 0.113;
+  localparam real         PULSE_WIDTH      = 0.2;
+  localparam real         PULSE_LEAD_MAX   = 0.5;
+
+  bit  copy_pulse        = 1'b0;
+  bit  copy_pulse_done   = 1'b0;
+  bit  copy_window       = 1'b0;
+  bit  copy_first_edge   = 1'b0;
+  int  copy_hclk_edges   = 0;
+  real clk_rise_time     = 0.0;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // job_ready stays low at the first clk edge after the pulse and up to the
+  // third hclk edge, and a header is offered when it rises
+  always @(posedge clk)
+    if (copy_window) begin
+      if (copy_first_edge && job_ready !== 1'b0)
+        fail("job_ready is not low at the first clk edge after the short rst_n pulse");
+      copy_first_edge = 1'b0;
+      if (copy_hclk_edges < 3 && job_ready !== 1'b0)
+        fail($sformatf("job_ready rose %0d hclk edges after the short rst_n pulse, before a fresh copy can arrive",
+                       copy_hclk_edges));
+      if (job_ready === 1'b1) begin
+        copy_window = 1'b0;
+        if (job_valid !== 1'b1 || job_data[127] !== 1'b1)
+          fail("no header offered when job_ready rose after the short rst_n pulse");
+        else
+          copy_pulse_job = drive_job;
+      end
+    end
+
+  always @(posedge hclk)
+    if (copy_window)
+      copy_hclk_edges++;
+
+  // The pair ends three hclk cycles after the edge that starts it. That edge
+  // is picked so that the first clk edge after the pulse's hclk edge comes
+  // after the pulse ends and less than PULSE_LEAD_MAX after that hclk edge.
+  task automatic copy_pulse_write(logic [11:0] address, logic [31:0] value);
+    real    lead;
+    longint edge_at_fall;
+    bit     placed;
+
+    while (jobs_inside.size() > 0)
+      @(posedge clk);
+    wait_config_idle("before the short rst_n pulse");
+    repeat (8)
+      @(posedge hclk);
+
+    ahb_lock();
+    ahb_add(1'b1, address, PULSE_FIRST_MASK);
+    ahb_add(1'b1, address, value);
+    placed = 1'b0;
+    for (int tries = 0; tries < 8 && !placed; tries++) begin
+      @(posedge hclk);
+      lead = clk_rise_time + clk_period - $realtime - (3 + PULSE_EDGES) * HCLK_PERIOD;
+      while (lead <= 0.0)
+        lead += clk_period;
+      placed = lead > PULSE_OFFSET + PULSE_WIDTH && lead < PULSE_LEAD_MAX;
+    end
+    if (!placed) begin
+      fail($sformatf("no hclk edge with a clk edge less than %0.2f ns after it for the short rst_n pulse",
+                     PULSE_LEAD_MAX));
+      ahb_unlock();
+      return;
+    end
+
+    // Two writes, address phases from the next falling edge
+    ahb_run();
+    for (int i = 0; i < 2; i++)
+      if (op_error[i] !== 1'b0)
+        fail($sformatf("write %0d of the pair before the short rst_n pulse: response %b", i, op_error[i]));
+    shadow_write(address, PULSE_FIRST_MASK);
+    shadow_write(address, value);
+    copy_pulse_mask = value;
+
+    repeat (PULSE_EDGES)
+      @(posedge hclk);
+    #(PULSE_OFFSET);
+    edge_at_fall = cycle;
+    rst_n = 1'b0;
+    #(PULSE_WIDTH);
+    rst_n = 1'b1;
+    if (cycle != edge_at_fall)
+      fail("the short rst_n pulse spanned a clk edge");
+    resets_applied++;
+    copy_pulse_done = 1'b1;
+    note($sformatf("rst_n pulsed for %0.3f ns, %0.3f ns after an hclk edge, copy of CAND_MASK 0x%03h in flight, 0x%03h written last",
+                   PULSE_WIDTH, PULSE_OFFSET, PULSE_FIRST_MASK, value));
+
+    // The monitor sees no clk edge with rst_n low, so the counts restart here
+    headers_since_reset = 0;
+    results_since_reset = 0;
+    settle_edges        = 0;
+    compute_settled     = 1'b0;
+    copy_hclk_edges     = 0;
+    copy_first_edge     = 1'b1;
+    copy_window         = 1'b1;
+    ahb_unlock();
+  endtask
+
   // ==========================================================================
   // Job source
   // ==========================================================================
@@ -891,10 +1057,15 @@ module tumut_cmd_tb;
         COMMAND_WRITE: begin
           if (job_valid)
             source_idle();
-          write_okay(commands[position].data[43:32], commands[position].data[31:0]);
-          if (commands[position].job != WRITE_NO_WAIT)
-            wait_config_idle($sformatf("write 0x%08h to 0x%03h", commands[position].data[31:0],
-                                       commands[position].data[43:32]));
+          if (copy_pulse && !copy_pulse_done && commands[position].job == WRITE_FROM_CASE &&
+              commands[position].data[43:32] == ADDR_CAND_MASK) begin
+            copy_pulse_write(commands[position].data[43:32], commands[position].data[31:0]);
+          end else begin
+            write_okay(commands[position].data[43:32], commands[position].data[31:0]);
+            if (commands[position].job != WRITE_NO_WAIT)
+              wait_config_idle($sformatf("write 0x%08h to 0x%03h", commands[position].data[31:0],
+                                         commands[position].data[43:32]));
+          end
           if (commands[position].job == WRITE_FROM_CASE)
             writes_done++;
           @(posedge clk);
@@ -1012,6 +1183,17 @@ module tumut_cmd_tb;
       fabric_edges++;
   end
 
+  // hresetn falls in the data phase of the next transfer addressed to the
+  // block, 0.3 of a cycle after the edge that samples its address
+  always @(posedge hclk)
+    if (data_phase_fall_armed && ahb_in_hready === 1'b1 && ahb_in_sel[0] === 1'b1 &&
+        ahb_in_htrans[1] === 1'b1) begin
+      data_phase_fall_armed = 1'b0;
+      if (hresetn !== 1'b1 || fabric_edges < 4)
+        fail("address phase of the cut transfer sampled with the fabric domain in reset");
+      #(0.3 * HCLK_PERIOD) hresetn = 1'b0;
+    end
+
   // ==========================================================================
   // Watchdogs
   // ==========================================================================
@@ -1358,6 +1540,12 @@ module tumut_cmd_tb;
       "rst_fabric":    begin case_to_run = "fabric_reset"; fabric_resets_expected = 1'b1; end
       "config_reset":  begin case_to_run = "fabric_reset"; write_resets = 1'b1; end
       "regs":          case_to_run = "overlap";
+      "rst_copy_pulse": begin case_to_run = "mix"; copy_pulse = 1'b1; end
+      "write_fabric_reset": begin
+        case_to_run = "fabric_reset";
+        fabric_resets_expected = 1'b1;
+        cut_transfers = 1'b1;
+      end
       default: begin
         fail({"unknown test ", test_name});
         finish_bench();
@@ -1393,6 +1581,10 @@ module tumut_cmd_tb;
     end
     if (fabric_resets_expected && fabric_resets == 0)
       fail("the case has no fabric reset");
+    if (copy_pulse && (!copy_pulse_done || copy_pulse_job < 0))
+      fail("the short rst_n pulse was not placed, or no header followed it");
+    if (cut_transfers && cuts_done < 2)
+      fail($sformatf("%0d of 2 fabric resets cut a transfer", cuts_done));
     if ((fabric_resets_expected || write_resets) && beats_in_fabric_reset == 0)
       fail("no beat was accepted while hresetn was low");
     if (write_resets && (fabric_resets < 2 || resets_applied != 1))
diff --git a/tests/reset_probe/README.rst b/tests/reset_probe/README.rst
index c416cd6..6939a2e 100644
--- a/tests/reset_probe/README.rst
+++ b/tests/reset_probe/README.rst
@@ -30,27 +30,55 @@ one-candidate mask shows in the first entry of ``res_data`` which copy a job
 used. Each trial prints a ``TRIAL`` line with its verdict against the
 compute reset of the specification, section 9.2.
 
+A trial fails when a job after the pulse does not use the last written mask,
+when ``job_ready`` is high at the first ``clk`` edge after the pulse or
+before the third ``hclk`` edge after it, and when the counters or the port
+outputs are wrong. Two checks read the crossing inside the block. A copy
+taken after the pulse before the ``hclk`` side has loaded its holding
+register again can only be the request from before the pulse
+(``stale_take``), and ``job_ready`` must not rise before a copy loaded after
+the pulse has been taken (``job_ready_before_fresh_copy``).
+
 1.2 Running
 -----------
 
 ``tests/reset_probe/run.sh`` builds the bench, sweeps ten ``clk`` phases 0.1
 ns apart on two threads (about five minutes), and writes the counts of
-``summary.py`` to ``build/reset_probe/summary.txt``. The committed
-summary.txt was written by that script on the RTL as frozen.
+``summary.py`` to ``build/reset_probe/summary.txt``. Its first line names
+the script and the RTL, taken from ``RTL_NAME`` or else given as a checksum
+of the sources. The committed summary.txt was written by that script on the
+release 1.1 RTL.
 
 1.3 Result
 ----------
 
-Of 84,000 trials, 604 fail, all of them copy trials with a pulse of 0.45 ns
-or less and no rising ``clk`` edge inside it. In each, the compute side
-leaves reset at the third ``clk`` edge after the pulse, before the ``hclk``
-side has dropped the request of the copy that was in flight, and takes that
-copy again. ``job_ready`` then rises about 6 ns after the pulse instead of
-after a fresh copy (21.6 ns or more), and in the back-to-back trials the next
-job uses the first of the two written masks. A pulse with a ``clk`` edge
-inside it, or of 0.5 ns or more, was handled as specified in every trial.
-The library's minimum pulse width on the synchronizer flops' reset pins is
-16 to 33 ps, so every width tried reaches them.
+Release 1.1 handles every pulse as specified. The totals of both releases
+are listed below.
+
+===========  =======  =====  ===========================================
+Release      Trials   Fails  ``job_ready`` after the pulse, copy trials
+===========  =======  =====  ===========================================
+1.1 (ECO)    84,000   0      21.6 to 25.0 ns
+1.0          84,000   604    6.0 to 25.0 ns
+===========  =======  =====  ===========================================
+
+In release 1.1 no copy was taken after a pulse before the ``hclk`` side had
+loaded its holding register again, and every job after a pulse used the last
+written mask. The request synchronizer and the acknowledge of the ``clk``
+side leave reset high, so a request that was in flight at the pulse is not
+taken again.
+
+In release 1.0 all 604 fails were copy trials with a pulse of 0.45 ns or
+less and no rising ``clk`` edge inside it. In each, the compute side left
+reset at the third ``clk`` edge after the pulse, before the ``hclk`` side
+had dropped the request of the copy that was in flight, and took that copy
+again. ``job_ready`` then rose about 6 ns after the pulse instead of after a
+fresh copy, and in 352 back-to-back trials the next job used the first of
+the two written masks. A pulse with a ``clk`` edge inside it, or of 0.5 ns
+or more, was handled as specified in every trial. The same counts were
+found again with the checks of section 1.1. The library's minimum pulse
+width on the synchronizer flops' reset pins is 16 to 33 ps, so every width
+tried reaches them.
 
 A copy of the reset synchronizer without asynchronous assertion, applied by
 hand, failed all 27 job trials that were run on it before the run was
@@ -117,8 +145,11 @@ the reason words of the ``TRIAL`` line.
      - ``read_<register>``
    * - A transfer whose address phase is sampled from the fall to the
        second rising ``hclk`` edge after the rise ends with the two-cycle
-       ERROR response, and every other transfer with OKAY
-     - ``okay_at_edge_<n>_after_rise``, ``error_at_edge_<n>_after_rise``
+       ERROR response, and so does a write whose address phase precedes
+       the fall and whose data phase ends after it. Every other transfer
+       ends with OKAY, a read in the data phase at the fall included
+     - ``okay_at_edge_<n>_after_rise``, ``error_at_edge_<n>_after_rise``,
+       ``write_okay_after_fall``
    * - No wait state without ERROR, no response without a transfer,
        ``hrdata`` 0 outside the data phase of a read, and no transfer
        longer than eight cycles
@@ -158,8 +189,9 @@ other checks use the ports.
 ``tests/reset_probe/run_fabric.sh`` builds the bench, sweeps twenty ``clk``
 phases 0.05 ns apart, four at a time (about five minutes), and writes the
 counts of ``summary_fabric.py`` to ``build/reset_probe_fabric/summary.txt``.
-The summary fails on a log with a bench error or without its end. The
-committed fabric_summary.txt was written by that script on the RTL as frozen.
+The summary fails on a log with a bench error or without its end. Its first
+line names the script and the RTL as in section 1.2. The committed
+fabric_summary.txt was written by that script on the release 1.1 RTL.
 
 ``run_fabric.sh mutants`` builds the three broken copies of the RTL of
 section 2.4 under ``build/reset_probe_fabric`` and runs each at one ``clk``
@@ -169,8 +201,8 @@ them passes.
 2.3 Result
 ----------
 
-Of 162,500 trials, none fail. The trials are counted below by the rising
-``hclk`` edges inside the pulse.
+Of 162,500 trials on release 1.1, none fail. The trials are counted below by
+the rising ``hclk`` edges inside the pulse.
 
 =====  =======  =======  =======  =====
 Kind   0 edges  1 edge   2 edges  Fails
@@ -184,18 +216,30 @@ A pulse with no ``hclk`` edge inside was handled like a longer one. Both
 fabric synchronizers clear asynchronously, so the ``hclk`` domain is in
 reset at the first two rising edges after the rise whatever the width, and
 the ``clk`` side at its first two. Every transfer sampled from the fall to
-the second ``hclk`` edge after the rise ended with ERROR, and all 92,200
+the second ``hclk`` edge after the rise ended with ERROR, and all 96,080
 sampled at the third edge ended with OKAY. The first read after the pulse
 always returned the reset value.
 
-A transfer whose address phase was sampled before the fall completes with
-OKAY (26,000 reads and 13,000 writes). The read returns the value from
-before the reset. The write is lost with the reset, because its commit is
-held in reset, so the register reads its reset value afterwards. The bench
-counts these trials as passing, since it checks the behaviour as built, but
-the lost write breaks the rule that no port accepts a transfer while the
-logic behind it is in reset. It is listed as finding R5 of the design review
-with these counts.
+The transfers of the read and write trials end as listed below for both
+releases. The fall lies in the address phase when it comes before the edge
+that samples the address, and in the data phase otherwise.
+
+=====  ===================  ==============  =========================
+Kind   Phase at the fall    Release 1.1     Release 1.0
+=====  ===================  ==============  =========================
+read   address              ERROR 13,000    ERROR 13,000
+read   data                 OKAY 26,000     OKAY 26,000
+write  address              ERROR 6,500     ERROR 6,500
+write  data                 ERROR 13,000    OKAY 13,000, write lost
+=====  ===================  ==============  =========================
+
+A read in its data phase at the fall returns the value from before the
+reset. In release 1.1 a write in the same place ends with the two-cycle
+ERROR, and the register reads its reset value afterwards. In release 1.0
+that write completed with OKAY and was lost with the reset, because its
+commit is held in reset (finding R5 of the design review). The probe as it
+stands fails these 13,000 trials on release 1.0 with
+``write_okay_after_fall`` alone.
 
 The defaults were taken in ``clk`` 19.6 to 23.0 ns after the rise, and
 ``cfg_pending`` read 1 in the first ``STATUS`` read after the pulse in every
@@ -204,41 +248,37 @@ the reset, 23.0 to 26.4 ns after the rise, and then the counts of the
 ``clk`` domain, which ``hresetn`` does not reset. Jobs kept their spacing and
 latency through every pulse.
 
-The copy in flight at the fall was taken in ``clk`` after the fall in 2,987
-copy trials, and jobs whose header came before the defaults used it, as the
-specification allows. In 45 of them it was taken twice. Each of these had a
-pulse of 0.45 ns or less with no ``clk`` or ``hclk`` edge inside, at four
-edges after the write. In the trial traced, the ``clk`` side was taking the
-request at its first edge after the fall (0.37 ns), with its acknowledge
-held in reset. It left reset at its third edge (2.37 ns) while the ``hclk``
-side, with no edge yet, still held the request (dropped at 2.49 ns), and
-took the same holding register again at 4.37 ns. This is the mechanism of
-section 1.3, but here it does no harm. The holding register cannot change
-until four ``hclk`` cycles after the fabric synchronizer releases, at least
-10 ns after the second take, and ``hresetn`` leaves the ``clk`` side's copy
-and ``job_ready`` as they are. A fix would be the one of section 1.3 and is
-not needed.
+The copy in flight at the fall was taken in ``clk`` after the fall in 2,467
+copy trials, once each, and jobs whose header came before the defaults used
+it, as the specification allows. In release 1.0 it was taken in 2,987
+trials, and twice in 45 of them by the mechanism of section 1.3. There the
+second take did no harm, because the holding register cannot change until
+four ``hclk`` cycles after the fabric synchronizer releases.
 
 2.4 Checks that fail
 --------------------
 
-Each copy of the RTL below was patched under ``build/reset_probe_fabric``
-and run at a ``clk`` phase of 0.35 ns on every seventh pulse offset (1,261
-trials). Every copy failed, with the reason words listed.
+Each copy of the release 1.1 RTL below was patched under
+``build/reset_probe_fabric`` and run at a ``clk`` phase of 0.35 ns on every
+seventh pulse offset (1,261 trials). Every copy failed, with the reason words
+listed. The same copies of release 1.0 failed 988, 1,070 and 801 trials.
 
 ===================  ============================================  =====  =========================================
 Copy                 Change                                        Fails  Leading reasons
 ===================  ============================================  =====  =========================================
-response_no_reset    the response machine ignores the fabric       988    ``hrdata_outside_read``,
+response_no_reset    the response machine ignores the fabric       881    ``hrdata_outside_read``,
                      reset                                                ``okay_at_edge_<n>_after_rise``
-copy_follows_reset   the ``clk`` copy returns to the defaults      1,070  ``header_gap``,
+copy_follows_reset   the ``clk`` copy returns to the defaults      1,073  ``header_gap``,
                      with the fabric reset                                ``copy_D_not_delivered``,
                                                                           ``defaults_before_reset``
-sync_no_async        reset synchronizers without asynchronous      801    ``cfg_pending_low_before_copy``,
+sync_no_async        reset synchronizers without asynchronous      808    ``cfg_pending_low_before_copy``,
                      assertion                                            ``read_CAND_MASK``,
                                                                           ``defaults_never_taken``
 ===================  ============================================  =====  =========================================
 
+Release 1.0 itself fails the probe on the 13,000 writes of section 2.3, so
+an RTL that answers such a write with OKAY is caught as well.
+
 2.5 Not tried
 -------------
 
@@ -251,4 +291,8 @@ reset values. The master sends single word transfers with an idle cycle
 after each OKAY, so bursts, back-to-back transfers and byte or halfword
 transfers around the pulse were not tried. Jobs larger than 4 x 4 were not
 sent. The bench is two-state, so the flops without reset (the response
-machine and the holding registers) were not checked for unknown values.
+machine and the holding registers) were not checked for unknown values. In
+release 1.1 the ERROR to a write cut by the reset follows ``hresetn``
+through the synchronizer's asynchronous clear with no register on the way,
+so a fall just before the edge that ends the data phase was judged only
+without delays.
diff --git a/tests/reset_probe/fabric_probe_tb.sv b/tests/reset_probe/fabric_probe_tb.sv
index ffb9cb7..5d16a5d 100644
--- a/tests/reset_probe/fabric_probe_tb.sv
+++ b/tests/reset_probe/fabric_probe_tb.sv
@@ -474,10 +474,18 @@ module fabric_probe_tb;
     endcase
   endfunction
 
-  // A write cut by the reset in its data phase is dropped with it
+  // Address sampled before the fall, data phase ending after it
+  function automatic bit cut_by_fall(longint n);
+    return pulse_placed && bus_edge <= fall_hclk && n > fall_hclk;
+  endfunction
+
+  // A write cut by the reset in its data phase must end in ERROR, so an
+  // OKAY is flagged and the write left out of the model
   function automatic void apply_write(longint n, logic [31:0] value);
-    if (pulse_placed && bus_edge <= fall_hclk && n > fall_hclk)
+    if (cut_by_fall(n)) begin
+      flag("write_okay_after_fall");
       return;
+    end
     if (bus_index < REGISTERS)
       model[bus_index] = value & WRITE_MASK[bus_index];
   endfunction
@@ -503,7 +511,7 @@ module fabric_probe_tb;
       if (ready === 1'b0) begin
         if (resp !== 1'b1)
           flag("wait_state_without_error");
-        if (bus_cycles == 1 && !bus_refuse)
+        if (bus_cycles == 1 && !bus_refuse && !(bus_write && cut_by_fall(n)))
           flag($sformatf("error_at_edge_%0d_after_rise", bus_edge - rise_hclk));
         if (bus_cycles > 1)
           flag("hreadyout_low_twice");
@@ -708,6 +716,7 @@ module fabric_probe_tb;
   int  first_trial_job;
   int  trial_read_address;
   byte trial_response;
+  bit  trial_cut;
 
   function automatic string judge_jobs(int first, int last);
     string copies;
@@ -788,6 +797,7 @@ module fabric_probe_tb;
     wait_config_idle();
     first_trial_job = jobs.size();
     trial_response  = "-";
+    trial_cut       = 1'b0;
   endtask
 
   // Registers after the reset, then the copy, the next job and the counters
@@ -818,10 +828,10 @@ module fabric_probe_tb;
     trials++;
     if (reasons != "")
       trial_fails++;
-    $display("TRIAL kind=%s phase=%0.3f w=%0.3f d=%0.3f k=%0d s=%0d lead=%0.1f header_ns=%0.3f reg=%0s response=%c clk_in=%0d hclk_in=%0d inflight=%0d edges=%c%c%c status0=%0d count0=%0d copy_ns=%0.3f count_ns=%0.3f copies=%s takes=%s verdict=%s %s",
+    $display("TRIAL kind=%s phase=%0.3f w=%0.3f d=%0.3f k=%0d s=%0d lead=%0.1f header_ns=%0.3f reg=%0s response=%c cut=%0d clk_in=%0d hclk_in=%0d inflight=%0d edges=%c%c%c status0=%0d count0=%0d copy_ns=%0.3f count_ns=%0.3f copies=%s takes=%s verdict=%s %s",
              kind, clk_phase, width, offset, delay, start, lead, header_near_fall(),
              trial_read_address == ADDR_STATUS ? "STATUS" : (trial_read_address == ADDR_JOB_COUNT ? "JOB_COUNT" : "-"),
-             trial_response,
+             trial_response, trial_cut,
              rise_clk - fall_clk, rise_hclk - fall_hclk, written_in_flight,
              edge_marks[0], edge_marks[1], edge_marks[2],
              first_status, first_count,
@@ -893,6 +903,7 @@ module fabric_probe_tb;
       end
     join
     trial_response = error ? "E" : "O";
+    trial_cut      = offset > HCLK_PERIOD / 2.0;
     @(negedge hclk);
     access(1'b0, ADDR_CAND_MASK, 32'd0, value);
     close_trial(write ? "write" : "read", width, offset, -1, 0, lead);
diff --git a/tests/reset_probe/fabric_summary.txt b/tests/reset_probe/fabric_summary.txt
index 8d0e014..9f33f6c 100644
--- a/tests/reset_probe/fabric_summary.txt
+++ b/tests/reset_probe/fabric_summary.txt
@@ -1,4 +1,4 @@
-# written by tests/reset_probe/summary_fabric.py from the probe logs
+# written by tests/reset_probe/run_fabric.sh (summary_fabric.py) on the release 1.1 RTL (release 1.0 with eco/eco1_rtl.patch)
 trials 162500 fails 0 clk phases 20
 
 kind   width  hclk_edges_inside  clk_edges_inside  trials  fails
@@ -150,27 +150,26 @@ fail kinds
 none
 
 coverage
-read in flight at the fall, ERROR: 13000
-read in flight at the fall, OKAY: 26000
-write in flight at the fall, ERROR: 6500
-write in flight at the fall, OKAY: 13000
-address sampled at the first hclk edge after the rise: ERROR 54080, OKAY 0
-address sampled at the second hclk edge after the rise: ERROR 62380, OKAY 0
-address sampled at the third hclk edge after the rise: ERROR 0, OKAY 92200
+read in its address phase at the fall: ERROR 13000, OKAY 0
+read in its data phase at the fall: ERROR 0, OKAY 26000
+write in its address phase at the fall: ERROR 6500, OKAY 0
+write in its data phase at the fall: ERROR 13000, OKAY 0
+address sampled at the first hclk edge after the rise: ERROR 50260, OKAY 0
+address sampled at the second hclk edge after the rise: ERROR 58500, OKAY 0
+address sampled at the third hclk edge after the rise: ERROR 0, OKAY 96080
 copy trials with the written copy in flight at the fall: 58618 of 104000
-copies taken in clk from the fall on, D: 159513
-copies taken in clk from the fall on, WD: 2942
-copies taken in clk from the fall on, WWD: 45
+copies taken in clk from the fall on, D: 160033
+copies taken in clk from the fall on, WD: 2467
 job header nearest the fall after the defaults arrive: 42321
 job header nearest the fall before the defaults arrive: 84872
 job header nearest the fall before the fall: 28726
 job header nearest the fall inside the pulse: 6581
 copies used by the trial's jobs, DD: 35068
-copies used by the trial's jobs, OD: 77648
+copies used by the trial's jobs, OD: 77731
 copies used by the trial's jobs, ODD: 12544
 copies used by the trial's jobs, OWD: 994
-copies used by the trial's jobs, WD: 36246
+copies used by the trial's jobs, WD: 36163
 first STATUS read after the rise, cfg_pending 1: 162500, 0: 0
-first JOB_COUNT read after the rise, 0: 127617, a snapshot: 34883
+first JOB_COUNT read after the rise, 0: 127523, a snapshot: 34977
 defaults taken in clk after the rise: 19.567 to 22.967 ns
 JOB_COUNT back after the rise: 23.037 to 26.437 ns
diff --git a/tests/reset_probe/reset_probe_tb.sv b/tests/reset_probe/reset_probe_tb.sv
index 01d6fbd..edb2560 100644
--- a/tests/reset_probe/reset_probe_tb.sv
+++ b/tests/reset_probe/reset_probe_tb.sv
@@ -295,6 +295,8 @@ module reset_probe_tb;
   longint ready_hclk    = -1;
   real    ready_time    = -1.0;
   bit     stale_take    = 1'b0;
+  bit     fresh_take    = 1'b0;
+  bit     ready_early   = 1'b0;
   bit     inflight_fall = 1'b0;
   bit     hold_differs  = 1'b0;
 
@@ -308,23 +310,29 @@ module reset_probe_tb;
     end
     if (rst_n === 1'b1 && watch_ready && job_ready === 1'b1) begin
       watch_ready = 1'b0;
+      ready_early = !fresh_take;
       ready_hclk  = hclk_rises - rise_hclk;
       ready_time  = $realtime - rise_time;
     end
   end
 
-  // Diagnostic only: a copy taken before the fabric side has reloaded its
-  // holding register after the reset can only be the request from before it
+  // A copy taken before the fabric side has reloaded its holding register
+  // after the reset can only be the request from before it. job_ready must
+  // wait for a copy loaded after the reset.
   bit fabric_reloaded = 1'b0;
 
   always @(posedge hclk)
     if (dut.u_ahb_regs.config_load === 1'b1 && rst_n === 1'b1)
       fabric_reloaded = 1'b1;
 
-  always @(posedge clk)
-    if (dut.u_ahb_regs.config_take === 1'b1 && dut.compute_rst_n === 1'b1 && !fabric_reloaded &&
-        watch_ready === 1'b1)
-      stale_take = 1'b1;
+  always @(posedge clk) begin
+    if (dut.u_ahb_regs.config_take === 1'b1 && dut.compute_rst_n === 1'b1 && watch_ready === 1'b1) begin
+      if (fabric_reloaded)
+        fresh_take = 1'b1;
+      else
+        stale_take = 1'b1;
+    end
+  end
 
   task automatic pulse(real width);
     fall_time     = $realtime;
@@ -333,6 +341,8 @@ module reset_probe_tb;
     inflight_fall = dut.u_ahb_regs.config_request === 1'b1 || dut.u_ahb_regs.config_loaded === 1'b1;
     hold_differs  = dut.u_ahb_regs.config_hold.cand_mask !== dut.u_ahb_regs.config_registers.cand_mask;
     fabric_reloaded = 1'b0;
+    fresh_take    = 1'b0;
+    ready_early   = 1'b0;
     stale_take    = 1'b0;
     low_violation = 1'b0;
     rst_n = 1'b0;
@@ -438,6 +448,10 @@ module reset_probe_tb;
       flag("res_valid_high_at_first_edge");
     if (ready_hclk >= 0 && ready_hclk < 3)
       flag($sformatf("job_ready_before_third_hclk_edge_%0d", ready_hclk));
+    if (stale_take)
+      flag("stale_take");
+    if (ready_early)
+      flag("job_ready_before_fresh_copy");
   endfunction
 
   function automatic void report(string kind, real width, real offset, int delay, int index_seen);
diff --git a/tests/reset_probe/run.sh b/tests/reset_probe/run.sh
index 6021bd8..dfc0527 100755
--- a/tests/reset_probe/run.sh
+++ b/tests/reset_probe/run.sh
@@ -25,5 +25,10 @@ for pair in "0.0 0.1" "0.2 0.3" "0.4 0.5" "0.6 0.7" "0.8 0.9"; do
     wait $first
 done
 
-python3 tests/reset_probe/summary.py $out/runs/phase_*.log > $out/summary.txt
+# First line names the script and the RTL, given by RTL_NAME or a checksum
+rtl_name=${RTL_NAME:-"rtl/ sha1 $(cat $(grep -v '^#' rtl/files.f) | sha1sum | cut -c1-12)"}
+{
+    echo "# written by tests/reset_probe/run.sh (summary.py) on $rtl_name"
+    python3 tests/reset_probe/summary.py $out/runs/phase_*.log
+} > $out/summary.txt
 cat $out/summary.txt
diff --git a/tests/reset_probe/run_fabric.sh b/tests/reset_probe/run_fabric.sh
index 888ea6c..1c5784f 100755
--- a/tests/reset_probe/run_fabric.sh
+++ b/tests/reset_probe/run_fabric.sh
@@ -66,7 +66,7 @@ if [ "${1:-}" = mutants ]; then
 fi
 
 # ----------------------------------------------------------------------------
-# Frozen RTL, twenty clk phases 0.05 ns apart, four at a time
+# RTL of this tree, twenty clk phases 0.05 ns apart, four at a time
 # ----------------------------------------------------------------------------
 
 build "$(grep -v '^#' rtl/files.f)" $out/obj
@@ -78,5 +78,10 @@ for phase in $(seq -f %.2f 0 0.05 0.95); do
 done | xargs -P 4 -I PHASE sh -c \
     "$out/obj/Vfabric_probe_tb +clk_phase_ns=PHASE > $out/runs/phase_PHASE.log 2>&1"
 
-python3 tests/reset_probe/summary_fabric.py $out/runs/phase_*.log > $out/summary.txt
+# First line names the script and the RTL, given by RTL_NAME or a checksum
+rtl_name=${RTL_NAME:-"rtl/ sha1 $(cat $(grep -v '^#' rtl/files.f) | sha1sum | cut -c1-12)"}
+{
+    echo "# written by tests/reset_probe/run_fabric.sh (summary_fabric.py) on $rtl_name"
+    python3 tests/reset_probe/summary_fabric.py $out/runs/phase_*.log
+} > $out/summary.txt
 cat $out/summary.txt
diff --git a/tests/reset_probe/summary.txt b/tests/reset_probe/summary.txt
index e552cc5..99d0437 100644
--- a/tests/reset_probe/summary.txt
+++ b/tests/reset_probe/summary.txt
@@ -1,17 +1,18 @@
-trials 84000 fails 604
+# written by tests/reset_probe/run.sh (summary.py) on the release 1.1 RTL (release 1.0 with eco/eco1_rtl.patch)
+trials 84000 fails 0
 kind width clk_edges_inside trials fails stale_takes
-copy 0.05 0 7584 230 230
-copy 0.05 1 416 0 0
-copy 0.1 0 7200 192 192
+copy 0.05 0 7624 0 0
+copy 0.05 1 376 0 0
+copy 0.1 0 7200 0 0
 copy 0.1 1 800 0 0
-copy 0.2 0 6400 108 108
+copy 0.2 0 6400 0 0
 copy 0.2 1 1600 0 0
-copy 0.3 0 5600 52 52
+copy 0.3 0 5600 0 0
 copy 0.3 1 2400 0 0
-copy 0.4 0 4800 16 16
+copy 0.4 0 4800 0 0
 copy 0.4 1 3200 0 0
-copy 0.45 0 4384 6 6
-copy 0.45 1 3616 0 0
+copy 0.45 0 4360 0 0
+copy 0.45 1 3640 0 0
 copy 0.5 0 4000 0 0
 copy 0.5 1 4000 0 0
 copy 0.6 0 3200 0 0
diff --git a/tests/reset_probe/summary_fabric.py b/tests/reset_probe/summary_fabric.py
index dcc571f..b33c202 100755
--- a/tests/reset_probe/summary_fabric.py
+++ b/tests/reset_probe/summary_fabric.py
@@ -16,7 +16,7 @@ import sys
 from collections import Counter
 
 FIELDS = ("kind", "w", "hclk_in", "clk_in", "verdict", "edges", "response",
-          "inflight", "takes", "copies", "status0", "count0", "copy_ns",
+          "cut", "inflight", "takes", "copies", "status0", "count0", "copy_ns",
           "count_ns", "header_ns", "phase")
 
 
@@ -84,7 +84,6 @@ def main():
                 kinds[(reason_kind(reason),) + key] += 1
 
     phases = sorted({trial["phase"] for trial in trials})
-    print("# written by tests/reset_probe/summary_fabric.py from the probe logs")
     print(f"trials {len(trials)} fails {sum(fails.values())} clk phases {len(phases)}")
     print()
     print("kind   width  hclk_edges_inside  clk_edges_inside  trials  fails")
@@ -103,10 +102,11 @@ def main():
     # Coverage
     print()
     print("coverage")
-    responses = Counter((t["kind"], t["response"]) for t in trials if t["kind"] != "copy")
-    for (kind, response), number in sorted(responses.items()):
-        word = "ERROR" if response == "E" else "OKAY"
-        print(f"{kind} in flight at the fall, {word}: {number}")
+    responses = Counter((t["kind"], t["cut"], t["response"]) for t in trials if t["kind"] != "copy")
+    for kind in ("read", "write"):
+        for cut, place in (("0", "address"), ("1", "data")):
+            print(f"{kind} in its {place} phase at the fall: "
+                  f"ERROR {responses[(kind, cut, 'E')]}, OKAY {responses[(kind, cut, 'O')]}")
     for position, name in enumerate(("first", "second", "third")):
         seen = Counter(t["edges"][position] for t in trials)
         print(f"address sampled at the {name} hclk edge after the rise: "
