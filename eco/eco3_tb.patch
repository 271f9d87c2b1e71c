diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -116,6 +116,24 @@
                                         the value from before the reset. Each reset then runs
                                         as in ``rst_fabric``, so the registers must read their
                                         reset values and the next jobs must use the defaults
+``orig_pause``          edge            pairs of jobs, each alone in the block with the second
+                                        header right behind the first job's last luma beat.
+                                        ``job_valid`` is low for 0 to 3 cycles before the
+                                        second job's last original beat. That beat must be
+                                        offered at no more than one edge with ``job_ready``
+                                        low, and the second job's first luma beat must move no
+                                        sooner than without the pause
+``count_snapshot``      edge            ``JOB_COUNT`` is read back to back for the whole run,
+                                        and every read must equal the headers moved and results
+                                        sent up to one of the last 48 ``clk`` edges. Headers
+                                        move -6 to +6 edges from a result, and results leave
+                                        while a header waits in the input register
+``status_retime``       overlap         ten ``rst_n`` pulses, each falling and rising inside
+                                        the data phase of a ``STATUS`` read. ``hrdata`` must
+                                        change only at rising ``hclk`` edges, and
+                                        ``STATUS.compute_reset`` must read 1 from the second
+                                        edge after the fall and 0 from the fourth edge after
+                                        the rise. Then the case
 ======================  ==============  ==========================================================
 
 The writes added by ``config_reset`` are never followed by a header before
@@ -141,6 +159,59 @@
 cycle later. The case's writes before each reset (``CAND_MASK`` 0x0F5 and
 0x00F) differ from the reset value and from 0x001.
 
+The jobs of ``orig_pause`` and ``count_snapshot`` are taken from the first 20
+jobs of ``edge``, which run with the register defaults, so their expected
+results hold in any order and any number of times. The source waits before
+each trial until the block holds no job.
+
+``orig_pause`` runs nine pairs: N = 16 ahead of N = 4, 8 and 16, N = 32 ahead
+of N = 4 to 32, and N = 8 ahead of N = 4 and 8. Each pair runs once without
+a pause and once with each pause of one to three cycles, where the pause is
+the number of edges at which ``job_valid`` is low. The input pipeline may hold
+the paused beat for one cycle, so it must move at the first or second edge
+that samples it. The first luma beat is timed from the first job's last luma
+beat and compared with the unpaused trial of the same pair. The run also
+fails if a paused beat was offered less than three edges before the first
+luma beat moved in the unpaused trial, because rule 2 would then not be
+holding the luma at the time of the pause.
+
+In ``count_snapshot`` the bench logs at every ``clk`` edge the headers that
+have moved at the pins and the results whose ``res_valid`` edge has passed.
+A read is checked against the log from the last ``clk`` edge before the
+``hclk`` edge that ends its data phase back over 48 edges. The status
+crossing takes a snapshot about every 20 cycles, and no read in the run
+trails the newest matching edge by more than 29 edges. A pair that never
+existed matches no edge in any window. The reads come in batches of 32 with
+two ``hclk`` cycles between batches, so every snapshot is read. The run has
+two parts:
+
+* 157 small jobs in a chain (N = 4, every fourth N = 8). Each header after
+  the first is timed to move 6 edges before to 6 edges after the result edge
+  of the job before it, 12 times for each spacing. A pause of 0 to 22 cycles
+  before the ninth beat of each job moves its result against the crossing.
+* 80 trios of one N = 8 and two N = 4 jobs, the last luma beat of the middle
+  job paused for 3 to 6 cycles. The third header then waits in the input
+  register, in the loading state, while the N = 8 result leaves.
+
+The run fails unless every spacing is reached 12 times, at least 20 results
+leave after the edge that moves a header and before the edge that moves its
+third beat (where that beat comes more than two edges after the header), and
+at least 2,000 reads are made. Back-to-back reads of one wrong snapshot are
+reported once.
+
+In ``status_retime`` each pulse falls in the first of eight ``STATUS`` reads
+back to back, 0.15, 0.6, 1.1, 1.651 or 2.25 ns after the edge that samples
+its address, at both phases of ``clk`` against that edge. Read i is sampled at
+the i-th ``hclk`` edge after the fall. Reads 0 and 1 may show either value,
+and reads 2 to 7 must show 1. Four ``hclk`` cycles after the last of them,
+the pulse rises inside the first of eight more reads. That read must show 1,
+and reads 4 to 7 must show 0 (two edges in the synchronizer of ``rst_n`` and
+two in the status register). ``STATUS`` must read 0 once ``cfg_pending`` is
+low. Every fall and rise must be at least 0.1 ns from any ``clk`` and
+``hclk`` edge, which the offsets meet at the default period of 1.0 ns, and
+the run fails if fewer than ten pulses are placed. ``hrdata`` is watched from
+the first pulse to the end of the run, and ``hresetn`` stays high.
+
 4. Running
 ==========
 
@@ -153,7 +224,7 @@
        tb/tumut_tb_pkg.sv tb/tumut_cmd_tb.sv
    build/tb/Vtumut_cmd_tb +test=stalls +seed=1 +period_ns=1.0
 
-All runs together take about four seconds. The four-state check of the control
+All runs together take about five seconds. The four-state check of the control
 outputs after reset is run with ``make -C tests/xcheck``.
 
 5. Column testbench
diff -ru a/tb/tumut_cmd_tb.sv b/tb/tumut_cmd_tb.sv
--- a/tb/tumut_cmd_tb.sv
+++ b/tb/tumut_cmd_tb.sv
@@ -188,6 +188,7 @@
   localparam byte COMMAND_BEAT  = "B";
   localparam byte COMMAND_WRITE = "W";
   localparam byte COMMAND_RESET = "H";
+  localparam byte COMMAND_QUIET = "Q";
 
   // Kinds of write, in the job field of a write command
   localparam int WRITE_FROM_CASE = -1;
@@ -342,6 +343,14 @@
   longint      last_progress     = 0;
   longint      last_count_change = 0;
 
+  // Edges of each job's header, third beat, last original, luma and result
+  longint header_edge        [int];
+  longint third_beat_edge    [int];
+  longint last_original_edge [int];
+  longint first_luma_edge    [int];
+  longint last_luma_edge     [int];
+  longint result_edge        [int];
+
   // First job accepted after the short rst_n pulse, and the mask it must use
   int          copy_pulse_job  = -1;
   logic [31:0] copy_pulse_mask = '0;
@@ -351,6 +360,7 @@
     results_checked++;
     results_since_reset++;
     last_count_change = cycle;
+    result_edge[job.job] = cycle;
     if (job.job >= 0 && job.job < job_outcome.size())
       job_outcome[job.job] = OUTCOME_RESULT;
     if (job.job < 0 || job.job >= expected.size()) begin
@@ -386,6 +396,7 @@
       headers_total++;
       headers_since_reset++;
       last_count_change = cycle;
+      header_edge[drive_job] = cycle;
       jobs_inside.push_back('{job: drive_job, n: frame_n, header_cycle: cycle,
                          last_luma_cycle: -1, due: -1, missed: 1'b0});
       if (drive_job < 0 || drive_job >= job_size.size() || job_size[drive_job] != frame_n)
@@ -402,10 +413,17 @@
       section_beats = 0;
     end
     section_beats++;
+    if (frame_beat == 2)
+      third_beat_edge[drive_job] = cycle;
+    if (section == SECTION_ORIGINALS && beat_section(frame_n, frame_beat + 1) == SECTION_LUMA)
+      last_original_edge[drive_job] = cycle;
+    if (section == SECTION_LUMA && section_beats == 1)
+      first_luma_edge[drive_job] = cycle;
     if (drive_job != jobs_inside[jobs_inside.size() - 1].job)
       fail($sformatf("beat of stimulus job %0d accepted inside job %0d", drive_job, jobs_inside[jobs_inside.size() - 1].job));
     if (frame_remaining == 0) begin
       jobs_inside[jobs_inside.size() - 1].last_luma_cycle = cycle;
+      last_luma_edge[drive_job] = cycle;
       jobs_inside[jobs_inside.size() - 1].due = cycle + longint'(result_latency(frame_n));
     end
   endfunction
@@ -507,7 +525,7 @@
   // AHB-Lite master
   // ==========================================================================
 
-  localparam int AHB_OPS = 16;
+  localparam int AHB_OPS = 32;
 
   logic [3:0]  op_sel         [AHB_OPS];
   logic        op_write       [AHB_OPS];
@@ -518,6 +536,7 @@
   int          op_other_waits [AHB_OPS];
   logic [31:0] op_rdata       [AHB_OPS];
   logic        op_error       [AHB_OPS];
+  longint      op_end_cycle   [AHB_OPS];
   int          op_count = 0;
   bit          ahb_busy = 1'b0;
 
@@ -566,6 +585,7 @@
   function automatic void complete_op(int index, int waits, bit error_cycle);
     op_rdata[index] = ahb_rsp_hrdata;
     op_error[index] = ahb_rsp_hresp;
+    op_end_cycle[index] = cycle;
     transfers_done++;
     last_progress = cycle;
     if (!op_sel[index][0])
@@ -984,6 +1004,16 @@
   bit driver_done     = 1'b0;
   int writes_done     = 0;
   int position        = 0;
+  int offered_edges   = 0;
+
+  // Timing of single beats in composed runs, by command position: idle
+  // edges before a beat, and where a header moves against the result of the
+  // job before it
+  int beat_pause     [int];
+  int header_spacing [int];
+  int pause_held     [int];
+
+  localparam int QUIET_EDGES = 20;
 
   // The source drives at falling edges and samples job_ready at rising ones
   task automatic source_idle();
@@ -1003,9 +1033,11 @@
     job_valid = 1'b1;
     job_data  = beat;
     drive_job = job;
-    do
+    offered_edges = 0;
+    do begin
       @(posedge clk);
-    while (job_ready !== 1'b1);
+      offered_edges++;
+    end while (job_ready !== 1'b1);
   endtask
 
   // Before the case's first fabric reset: one write with its copy finished,
@@ -1052,8 +1084,26 @@
         @(posedge clk);
       end
       case (commands[position].kind)
-        COMMAND_BEAT:
+        COMMAND_BEAT: begin
+          if (header_spacing.exists(position))
+            time_header(commands[position].job, header_spacing[position]);
+          if (beat_pause.exists(position) && beat_pause[position] > 0) begin
+            source_idle();
+            repeat (beat_pause[position])
+              @(posedge clk);
+          end
           send_beat(commands[position].data, commands[position].job);
+          if (beat_pause.exists(position))
+            pause_held[position] = offered_edges - 1;
+        end
+        COMMAND_QUIET: begin
+          if (job_valid)
+            source_idle();
+          while (jobs_inside.size() > 0)
+            @(posedge clk);
+          repeat (QUIET_EDGES)
+            @(posedge clk);
+        end
         COMMAND_WRITE: begin
           if (job_valid)
             source_idle();
@@ -1461,6 +1511,525 @@
   endtask
 
   // ==========================================================================
+  // Composed runs
+  // ==========================================================================
+
+  // Jobs of the loaded case that run with the register defaults, reused in
+  // any order and any number of times
+  command_t    case_commands[$];
+  logic [95:0] case_expected[$];
+  int          case_first[$];
+  int          default_jobs[$];
+  int          picks_made [int];
+
+  function automatic void keep_case_jobs();
+    bit defaults;
+    case_commands = commands;
+    case_expected = expected;
+    case_first.delete();
+    default_jobs.delete();
+    defaults = 1'b1;
+    foreach (commands[i]) begin
+      if (commands[i].kind != COMMAND_BEAT)
+        defaults = 1'b0;
+      else if (commands[i].job == case_first.size()) begin
+        case_first.push_back(i);
+        if (defaults)
+          default_jobs.push_back(commands[i].job);
+      end
+    end
+    commands.delete();
+    expected.delete();
+    job_size.delete();
+    job_outcome.delete();
+  endfunction
+
+  function automatic int case_job_size(int case_job);
+    return block_size(case_commands[case_first[case_job]].data[1:0]);
+  endfunction
+
+  // The next default job of size n, taken in turn
+  function automatic int pick_job(int n);
+    int candidates[$];
+    int case_job;
+    foreach (default_jobs[i])
+      if (case_job_size(default_jobs[i]) == n)
+        candidates.push_back(default_jobs[i]);
+    if (candidates.size() == 0) begin
+      fail($sformatf("case %s has no %0dx%0d job with the default configuration", case_name, n, n));
+      return -1;
+    end
+    if (!picks_made.exists(n))
+      picks_made[n] = 0;
+    case_job = candidates[picks_made[n] % candidates.size()];
+    picks_made[n]++;
+    return case_job;
+  endfunction
+
+  // Appends a job of the kept case as a new job, and returns the position of
+  // its header
+  function automatic int add_job(int case_job);
+    command_t command;
+    int       first;
+    int       n;
+    if (case_job < 0)
+      return -1;
+    n     = case_job_size(case_job);
+    first = commands.size();
+    for (int beat = 0; beat < job_beats(n); beat++) begin
+      command = case_commands[case_first[case_job] + beat];
+      if (command.kind != COMMAND_BEAT || command.job != case_job)
+        fail($sformatf("%s job %0d is not sent in one piece", case_name, case_job));
+      command.job = job_size.size();
+      commands.push_back(command);
+    end
+    expected.push_back(case_expected[case_job]);
+    job_size.push_back(n);
+    job_outcome.push_back(OUTCOME_WAITING);
+    return first;
+  endfunction
+
+  // The source waits here until the block holds no job
+  function automatic void add_quiet();
+    commands.push_back('{kind: COMMAND_QUIET, data: '0, job: -1});
+  endfunction
+
+  // The header of 'job' is driven so that it moves 'spacing' edges after the
+  // result edge of the job before it
+  task automatic time_header(int job, int spacing);
+    longint target;
+    source_idle();
+    if (!last_luma_edge.exists(job - 1)) begin
+      fail($sformatf("job %0d has no last luma beat to time the next header from", job - 1));
+      return;
+    end
+    target = last_luma_edge[job - 1] + longint'(result_latency(job_size[job - 1])) + longint'(spacing);
+    if (cycle > target - 2)
+      fail($sformatf("header of job %0d cannot move %0d edges from the result before it", job, spacing));
+    while (cycle < target - 2)
+      @(negedge clk);
+  endtask
+
+  // ==========================================================================
+  // Pause before the last original beat
+  // ==========================================================================
+
+  // Edges at which the last original beat may be offered with job_ready low
+  // after a pause
+  localparam int ORIGINAL_HOLD_LIMIT = 1;
+  localparam int PAUSE_LIMIT         = 3;
+
+  typedef struct {
+    int first;
+    int second;
+    int pause;
+    int position;
+  } pause_trial_t;
+
+  pause_trial_t pause_trials[$];
+  bit           orig_pause_trials = 1'b0;
+
+  // Each pair runs alone, the second job's header right behind the first
+  // job's last luma beat, once without a pause and once with each pause
+  function automatic void compose_pause_trials();
+    int           pairs [9][2];
+    pause_trial_t trial;
+    int           first;
+    int           second;
+    int           n;
+
+    pairs = '{'{16, 4}, '{16, 8}, '{16, 16}, '{32, 4}, '{32, 8}, '{32, 16}, '{32, 32}, '{8, 4}, '{8, 8}};
+    keep_case_jobs();
+    foreach (pairs[p])
+      for (int pause = 0; pause <= PAUSE_LIMIT; pause++) begin
+        add_quiet();
+        first  = add_job(pick_job(pairs[p][0]));
+        second = add_job(pick_job(pairs[p][1]));
+        if (first < 0 || second < 0)
+          return;
+        n              = pairs[p][1];
+        trial.first    = commands[first].job;
+        trial.second   = commands[second].job;
+        trial.pause    = pause;
+        trial.position = second + 4 * n + 1 + n * n / 4;
+        beat_pause[trial.position] = pause;
+        pause_trials.push_back(trial);
+      end
+  endfunction
+
+  // Each trial is judged once the second job's first luma beat has moved.
+  // The paused beat must have moved within the limit, and the first luma
+  // beat no earlier than in the same pair without the pause.
+  longint pause_reference [int];
+  int     pause_checked   = 0;
+  int     pause_held_most = 0;
+
+  function automatic void check_pause_trial(pause_trial_t trial);
+    int     pair;
+    int     held;
+    longint offset;
+    longint offered;
+    longint lead;
+
+    pair = 100 * job_size[trial.first] + job_size[trial.second];
+    if (!pause_held.exists(trial.position) || !last_luma_edge.exists(trial.first) ||
+        !last_original_edge.exists(trial.second)) begin
+      fail($sformatf("pause trial of jobs %0d and %0d did not run", trial.first, trial.second));
+      return;
+    end
+    held    = pause_held[trial.position];
+    offset  = first_luma_edge[trial.second] - last_luma_edge[trial.first];
+    offered = last_original_edge[trial.second] - longint'(held);
+    if (trial.pause == 0) begin
+      pause_reference[pair] = offset;
+      return;
+    end
+
+    if (held > pause_held_most)
+      pause_held_most = held;
+    if (held > ORIGINAL_HOLD_LIMIT)
+      fail($sformatf("job %0d (N=%0d behind N=%0d): last original beat offered after a %0d-cycle pause waited %0d edges with job_ready low, limit %0d",
+                     trial.second, job_size[trial.second], job_size[trial.first], trial.pause, held,
+                     ORIGINAL_HOLD_LIMIT));
+    if (!pause_reference.exists(pair)) begin
+      fail($sformatf("no unpaused trial of N=%0d behind N=%0d", job_size[trial.second], job_size[trial.first]));
+      return;
+    end
+    if (offset < pause_reference[pair])
+      fail($sformatf("job %0d (N=%0d behind N=%0d): first luma beat moved %0d edges after the last luma beat ahead, %0d without the pause",
+                     trial.second, job_size[trial.second], job_size[trial.first], offset, pause_reference[pair]));
+
+    // The pause must fall while the engine still runs the job ahead
+    lead = last_luma_edge[trial.first] + pause_reference[pair] - offered;
+    if (lead <= 2)
+      fail($sformatf("job %0d (N=%0d behind N=%0d): last original beat offered only %0d edges before the first luma beat could move",
+                     trial.second, job_size[trial.second], job_size[trial.first], lead));
+  endfunction
+
+  always @(negedge clk)
+    while (orig_pause_trials && pause_checked < pause_trials.size() &&
+           first_luma_edge.exists(pause_trials[pause_checked].second)) begin
+      check_pause_trial(pause_trials[pause_checked]);
+      pause_checked++;
+    end
+
+  function automatic void check_pause_trials();
+    if (pause_trials.size() != 9 * (PAUSE_LIMIT + 1) || pause_checked != pause_trials.size())
+      fail($sformatf("%0d of %0d pause trials checked", pause_checked, 9 * (PAUSE_LIMIT + 1)));
+    note($sformatf("%0d pause trials, the last original beat waited at most %0d edges", pause_checked,
+                   pause_held_most));
+  endfunction
+
+  // ==========================================================================
+  // Job count snapshots
+  // ==========================================================================
+
+  // Every read of JOB_COUNT must equal the headers moved and results sent up
+  // to one of the last COUNT_WINDOW clk edges before its data phase ends
+  localparam longint COUNT_HISTORY    = 512;
+  localparam longint COUNT_WINDOW     = 48;
+  localparam int     SPACING_LIMIT    = 6;
+  localparam int     SPACING_SWEEPS   = 12;
+  localparam int     HOLD_SWEEPS      = 20;
+  localparam int     HOLD_PAUSE_LEAST = 3;
+  localparam int     HOLD_PAUSES      = 4;
+  localparam int     HELD_HEADERS     = 20;
+  localparam int     COUNT_READS      = 2000;
+
+  logic [31:0] count_history      [COUNT_HISTORY];
+  longint      count_history_edge [COUNT_HISTORY];
+  bit          count_reader       = 1'b0;
+  int          count_reads        = 0;
+  int          count_mismatches   = 0;
+  logic [31:0] count_last_bad     = 'x;
+  longint      count_lag_most     = 0;
+
+  // The monitor has settled by the falling edge
+  always @(negedge clk) begin
+    count_history[int'(cycle % COUNT_HISTORY)]      = {16'(results_since_reset), 16'(headers_since_reset)};
+    count_history_edge[int'(cycle % COUNT_HISTORY)] = cycle;
+  end
+
+  function automatic string count_stream(longint last_edge);
+    string       text;
+    logic [31:0] previous;
+    int          slot;
+    text     = "";
+    previous = 'x;
+    for (longint edge_number = last_edge - COUNT_WINDOW + 1; edge_number <= last_edge; edge_number++) begin
+      slot = int'(edge_number % COUNT_HISTORY);
+      if (edge_number > 0 && count_history_edge[slot] == edge_number && count_history[slot] !== previous) begin
+        previous = count_history[slot];
+        text = {text, $sformatf(" %0d/%0d at %0d", previous[15:0], previous[31:16], edge_number)};
+      end
+    end
+    return text;
+  endfunction
+
+  function automatic void check_count_read(logic [31:0] value, longint end_edge);
+    int slot;
+    count_reads++;
+    for (longint edge_number = end_edge; edge_number > end_edge - COUNT_WINDOW && edge_number > 0; edge_number--) begin
+      slot = int'(edge_number % COUNT_HISTORY);
+      if (count_history_edge[slot] == edge_number && count_history[slot] === value) begin
+        if (end_edge - edge_number > count_lag_most)
+          count_lag_most = end_edge - edge_number;
+        return;
+      end
+    end
+    // Back-to-back reads of one snapshot are reported once
+    count_mismatches++;
+    if (value !== count_last_bad)
+      fail($sformatf("JOB_COUNT read 0x%08h (%0d headers, %0d results) matches the job stream at none of the last %0d clk edges; headers/results went%s",
+                     value, value[15:0], value[31:16], COUNT_WINDOW, count_stream(end_edge)));
+    count_last_bad = value;
+  endfunction
+
+  // Back-to-back reads
+  initial begin : count_read_process
+    forever begin
+      wait (count_reader);
+      ahb_lock();
+      for (int i = 0; i < AHB_OPS; i++)
+        ahb_add(1'b0, ADDR_JOB_COUNT, 32'd0);
+      ahb_run();
+      for (int i = 0; i < op_count; i++)
+        if (op_error[i] !== 1'b0)
+          fail($sformatf("read of JOB_COUNT: response %b, expected OKAY", op_error[i]));
+        else
+          check_count_read(op_rdata[i], op_end_cycle[i]);
+      ahb_unlock();
+
+      // Others waiting for the master get it at the next edge
+      repeat (2)
+        @(posedge hclk);
+    end
+  end
+
+  // A pause of 0 to 22 cycles before the ninth beat of a job moves its
+  // result against the free-running status crossing. In the trios, the
+  // pause before the middle job's last luma beat lets the third header wait
+  // in the loading state while the first job's result leaves.
+  function automatic void compose_count_trials();
+    int trial;
+    int header;
+    keep_case_jobs();
+    add_quiet();
+    void'(add_job(pick_job(4)));
+    trial = 0;
+    for (int sweep = 0; sweep < SPACING_SWEEPS; sweep++)
+      for (int spacing = -SPACING_LIMIT; spacing <= SPACING_LIMIT; spacing++) begin
+        header = add_job(pick_job(trial % 4 == 3 ? 8 : 4));
+        if (header < 0)
+          return;
+        header_spacing[header] = spacing;
+        beat_pause[header + 8] = (7 * trial) % 23;
+        trial++;
+      end
+    for (int sweep = 0; sweep < HOLD_SWEEPS; sweep++)
+      for (int pause = HOLD_PAUSE_LEAST; pause < HOLD_PAUSE_LEAST + HOLD_PAUSES; pause++) begin
+        add_quiet();
+        header = add_job(pick_job(8));
+        if (header < 0)
+          return;
+        beat_pause[header + 8] = (7 * trial) % 23;
+        trial++;
+        header = add_job(pick_job(4));
+        void'(add_job(pick_job(4)));
+        if (header < 0)
+          return;
+        beat_pause[header + job_beats(4) - 1] = pause;
+      end
+  endfunction
+
+  function automatic void check_count_trials();
+    int spacings [2 * SPACING_LIMIT + 1];
+    int held;
+    int job;
+    int spacing;
+
+    foreach (spacings[i])
+      spacings[i] = 0;
+    foreach (header_spacing[position]) begin
+      job = commands[position].job;
+      if (header_edge.exists(job) && result_edge.exists(job - 1)) begin
+        spacing = int'(header_edge[job] - result_edge[job - 1]);
+        if (spacing >= -SPACING_LIMIT && spacing <= SPACING_LIMIT)
+          spacings[spacing + SPACING_LIMIT]++;
+      end
+    end
+    foreach (spacings[i])
+      if (spacings[i] < SPACING_SWEEPS)
+        fail($sformatf("a header moved %0d edges from a result in %0d of %0d trials",
+                       i - SPACING_LIMIT, spacings[i], SPACING_SWEEPS));
+
+    // Results sent while a header waits in the input register
+    held = 0;
+    foreach (header_edge[waiting])
+      if (third_beat_edge.exists(waiting) && third_beat_edge[waiting] - header_edge[waiting] > 2)
+        foreach (result_edge[other])
+          if (result_edge[other] > header_edge[waiting] && result_edge[other] < third_beat_edge[waiting])
+            held++;
+    if (held < HELD_HEADERS)
+      fail($sformatf("%0d results sent while a header waited, expected at least %0d", held, HELD_HEADERS));
+    if (count_reads < COUNT_READS)
+      fail($sformatf("%0d reads of JOB_COUNT, expected at least %0d", count_reads, COUNT_READS));
+    note($sformatf("%0d JOB_COUNT reads, %0d of them on no edge, %0d results while a header waited, newest matching edge at most %0d edges back",
+                   count_reads, count_mismatches, held, count_lag_most));
+  endfunction
+
+  // ==========================================================================
+  // Status bit timing
+  // ==========================================================================
+
+  // Offsets of rst_n from the edge that samples the first read's address.
+  // Two edges of retiming pass before a read shows the fall, and four (two
+  // of the synchronizer) before it shows the rise.
+  localparam real RESET_OFFSETS [5] = '{0.15, 0.6, 1.1, 1.651, 2.25};
+  localparam real EDGE_CLEARANCE    = 0.1;
+  localparam int  STATUS_READS      = 8;
+  localparam int  FALL_EDGES        = 2;
+  localparam int  RELEASE_EDGES     = 4;
+  localparam int  STATUS_TRIALS     = 10;
+
+  bit   hrdata_timing    = 1'b0;
+  int   hrdata_moves     = 0;
+  bit   rst_edge_armed   = 1'b0;
+  logic rst_edge_level   = 1'b0;
+  real  rst_edge_offset  = 0.0;
+  real  rst_edge_address = 0.0;
+  int   status_trials    = 0;
+  real  hclk_rise_time   = -1.0;
+
+  always @(posedge hclk)
+    hclk_rise_time = $realtime;
+
+  // A change in the time step of a rising edge may come before the edge's
+  // own time is recorded, so the next edge counts as well
+  function automatic bit at_hclk_rise();
+    real since;
+    since = $realtime - hclk_rise_time;
+    return hclk_rise_time >= 0.0 && (since < 0.0005 || (since > HCLK_PERIOD - 0.0005 && since < HCLK_PERIOD + 0.0005));
+  endfunction
+
+  always @(ahb_rsp_hrdata)
+    if (hrdata_timing) begin
+      hrdata_moves++;
+      if (!at_hclk_rise())
+        fail($sformatf("hrdata changed to 0x%08h %0.3f ns after a rising hclk edge (rst_n %b)",
+                       ahb_rsp_hrdata, $realtime - hclk_rise_time, rst_n));
+    end
+
+  // rst_n moves a set time after the edge that samples the next address
+  // phase addressed to the block
+  always @(posedge hclk)
+    if (rst_edge_armed && ahb_in_hready === 1'b1 && ahb_in_sel[0] === 1'b1 && ahb_in_htrans[1] === 1'b1) begin
+      rst_edge_armed   = 1'b0;
+      rst_edge_address = $realtime;
+      #(rst_edge_offset) rst_n = rst_edge_level;
+    end
+
+  // Distance to the nearest rising clk edge or hclk edge
+  function automatic real edge_clearance(real t);
+    real offset;
+    real clearance;
+    offset = t - clk_rise_time;
+    offset = offset - clk_period * $floor(offset / clk_period);
+    clearance = offset < clk_period - offset ? offset : clk_period - offset;
+    offset = t - HCLK_PHASE;
+    offset = offset - (HCLK_PERIOD / 2.0) * $floor(offset / (HCLK_PERIOD / 2.0));
+    if (offset < clearance)
+      clearance = offset;
+    if (HCLK_PERIOD / 2.0 - offset < clearance)
+      clearance = HCLK_PERIOD / 2.0 - offset;
+    return clearance;
+  endfunction
+
+  // Reads of STATUS with rst_n moving inside the first one. The first
+  // address is sampled at an hclk edge of the given parity, and nothing is
+  // sent if rst_n would then move near another edge.
+  task automatic status_batch_start(real offset, int parity, logic level, output bit placed);
+    real address_time;
+    ahb_lock();
+    @(posedge hclk);
+    if (int'($floor(($realtime - HCLK_PHASE) / HCLK_PERIOD)) % 2 == parity)
+      @(posedge hclk);
+    address_time = $realtime + HCLK_PERIOD;
+    placed = edge_clearance(address_time + offset) >= EDGE_CLEARANCE;
+    if (!placed) begin
+      ahb_unlock();
+      return;
+    end
+    for (int i = 0; i < STATUS_READS; i++)
+      ahb_add(1'b0, ADDR_STATUS, 32'd0);
+    rst_edge_level  = level;
+    rst_edge_offset = offset;
+    rst_edge_armed  = 1'b1;
+    ahb_run();
+    if (rst_edge_armed || rst_edge_address < address_time - 0.001 || rst_edge_address > address_time + 0.001)
+      fail($sformatf("first STATUS read sampled at %0.3f ns, expected %0.3f ns", rst_edge_address, address_time));
+    rst_edge_armed = 1'b0;
+  endtask
+
+  // Read i is sampled at the i-th hclk edge after rst_n moves. Reads from
+  // set_from up to set_to must show compute_reset, those from clear_from on
+  // must not, and the others may show either value.
+  function automatic void check_status_reads(string what, int set_from, int set_to, int clear_from);
+    for (int i = 0; i < STATUS_READS; i++) begin
+      if (op_error[i] !== 1'b0 || op_rdata[i][31:2] !== 30'd0 || $isunknown(op_rdata[i][1:0]))
+        fail($sformatf("STATUS read %0d %s: 0x%08h, response %b", i, what, op_rdata[i], op_error[i]));
+      else if (i >= set_from && i < set_to && op_rdata[i][STATUS_COMPUTE_RESET] !== 1'b1)
+        fail($sformatf("STATUS read sampled at hclk edge %0d %s: compute_reset 0, expected 1", i, what));
+      else if (i >= clear_from && op_rdata[i][STATUS_COMPUTE_RESET] !== 1'b0)
+        fail($sformatf("STATUS read sampled at hclk edge %0d %s: compute_reset 1, expected 0", i, what));
+    end
+  endfunction
+
+  task automatic status_trial(real fall_offset, real rise_offset, int parity);
+    bit placed;
+
+    status_batch_start(fall_offset, parity, 1'b0, placed);
+    if (!placed)
+      return;
+    resets_applied++;
+    status_trials++;
+    check_status_reads($sformatf("after the rst_n fall %0.3f ns into read 0", fall_offset),
+                       FALL_EDGES, STATUS_READS, STATUS_READS);
+    ahb_unlock();
+
+    repeat (4)
+      @(posedge hclk);
+    placed = 1'b0;
+    for (int tries = 0; tries < 2 && !placed; tries++)
+      status_batch_start(rise_offset, parity ^ tries, 1'b1, placed);
+    if (!placed) begin
+      fail($sformatf("no place for the rst_n rise %0.3f ns after an hclk edge", rise_offset));
+      rst_n = 1'b1;
+      return;
+    end
+    check_status_reads($sformatf("after the rst_n rise %0.3f ns into read 0", rise_offset),
+                       0, 1, RELEASE_EDGES);
+    ahb_unlock();
+
+    wait_config_idle("after an rst_n pulse in a STATUS read");
+    read_expect(ADDR_STATUS, 32'd0, "STATUS once the copy is back");
+    repeat (100)
+      @(posedge clk);
+  endtask
+
+  task automatic status_retime_trials();
+    hrdata_timing = 1'b1;
+    repeat (100)
+      @(posedge clk);
+    foreach (RESET_OFFSETS[i])
+      for (int parity = 0; parity < 2; parity++)
+        status_trial(RESET_OFFSETS[i], RESET_OFFSETS[(i + 2) % 5], parity);
+    if (status_trials < STATUS_TRIALS)
+      fail($sformatf("%0d rst_n falls placed in STATUS reads, expected at least %0d", status_trials, STATUS_TRIALS));
+    note($sformatf("%0d rst_n pulses inside STATUS reads", status_trials));
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -1497,6 +2066,9 @@
   endtask
 
   bit traffic_start  = 1'b0;
+  bit orig_pause     = 1'b0;
+  bit count_snapshot = 1'b0;
+  bit status_retime  = 1'b0;
   bit schedule_busy   = 1'b0;
   bit compute_resets  = 1'b0;
   bit write_resets    = 1'b0;
@@ -1546,6 +2118,9 @@
         fabric_resets_expected = 1'b1;
         cut_transfers = 1'b1;
       end
+      "orig_pause":     begin case_to_run = "edge"; orig_pause = 1'b1; end
+      "count_snapshot": begin case_to_run = "edge"; count_snapshot = 1'b1; end
+      "status_retime":  begin case_to_run = "overlap"; status_retime = 1'b1; end
       default: begin
         fail({"unknown test ", test_name});
         finish_bench();
@@ -1555,17 +2130,27 @@
     release_resets(test_name == "regs");
     if (test_name == "regs")
       test_registers();
+    if (status_retime)
+      status_retime_trials();
 
     load_case(case_to_run);
+    if (orig_pause) begin
+      compose_pause_trials();
+      orig_pause_trials = 1'b1;
+    end
+    if (count_snapshot)
+      compose_count_trials();
     if (write_resets)
       inject_writes_before_reset();
     if (stalls)
       insert_stray_beats();
     watchdog_ns = $realtime + case_time_ns();
     traffic_start = 1'b1;
+    count_reader  = count_snapshot;
     wait (driver_done);
     wait (!schedule_busy);
     drain();
+    count_reader = 1'b0;
     check_outcomes(compute_resets || write_resets);
     check_counters("end");
 
@@ -1591,6 +2176,12 @@
       fail($sformatf("%0d fabric and %0d compute resets applied, expected 2 and 1", fabric_resets, resets_applied));
     if (!compute_resets && !write_resets && beats_dropped != strays_inserted)
       fail($sformatf("%0d beats dropped, %0d stray beats sent", beats_dropped, strays_inserted));
+    if (orig_pause)
+      check_pause_trials();
+    if (count_snapshot)
+      check_count_trials();
+    if (status_retime && hrdata_moves == 0)
+      fail("hrdata never moved while its timing was watched");
     if (results_checked == 0)
       fail("no result was checked");
     finish_bench();
