// ============================================================================
// tumut_column_tb.sv : self-checking testbench of the four-block column
// ============================================================================

`timescale 1ns/1ps

module tumut_column_tb;

  import tumut_tb_pkg::*;

  localparam int BLOCKS = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real HCLK_PERIOD = 2.5;

  // Compute clocks share one period and start at spread phases, given as
  // fractions of the period. Fabric clocks get a small skew up the column.
  // At the default period no edge of a block's clk meets one of its hclk.
  localparam real CLK_PHASE  [BLOCKS] = '{0.00, 0.23, 0.46, 0.69};
  localparam real HCLK_START [BLOCKS] = '{0.37, 0.41, 0.45, 0.49};

  real  clk_period = 1.0;
  logic clk     [BLOCKS] = '{default: 1'b0};
  logic hclk    [BLOCKS] = '{default: 1'b0};
  logic rst_n   [BLOCKS] = '{default: 1'b1};
  logic hresetn [BLOCKS] = '{default: 1'b1};

  for (genvar k = 0; k < BLOCKS; k++) begin : clocks
    initial begin
      real period;
      period = 1.0;
      void'($value$plusargs("period_ns=%f", period));
      #(CLK_PHASE[k] * period);
      forever #(period / 2.0) clk[k] = ~clk[k];
    end

    initial begin
      #(HCLK_START[k]);
      forever #(HCLK_PERIOD / 2.0) hclk[k] = ~hclk[k];
    end

    // Both resets fall just after time zero, so that the synchronizers see
    // an asserting edge whatever state they start in.
    initial begin
      #(0.05 + 0.01 * k);
      rst_n[k]   = 1'b0;
      hresetn[k] = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         job_valid [BLOCKS] = '{default: 1'b0};
  logic [127:0] job_data  [BLOCKS] = '{default: '0};
  logic         job_ready [BLOCKS];
  logic         res_valid [BLOCKS];
  logic [95:0]  res_data  [BLOCKS];
  logic [7:0]   scan_out  [BLOCKS];

  logic [31:0]  ahb_rsp_hrdata    [BLOCKS];
  logic         ahb_rsp_hreadyout [BLOCKS];
  logic         ahb_rsp_hresp     [BLOCKS];

  logic [11:0]  ahb_in_haddr  = '0;
  logic [1:0]   ahb_in_htrans = 2'b00;
  logic         ahb_in_hwrite = 1'b0;
  logic [2:0]   ahb_in_hsize  = 3'd2;
  logic [31:0]  ahb_in_hwdata = '0;
  logic [3:0]   ahb_in_sel    = 4'b0000;
  wire          ahb_in_hready;

  logic [11:0]  ahb_out_haddr;
  logic [1:0]   ahb_out_htrans;
  logic         ahb_out_hwrite;
  logic [2:0]   ahb_out_hsize;
  logic [31:0]  ahb_out_hwdata;
  logic         ahb_out_hready;
  logic [3:0]   ahb_out_sel;

  // Bus HREADY comes from the block that owns the data phase. It settles
  // 0.3 ns after that block's edge, as a real response path would, so that
  // every block samples the value of the cycle before despite the skew.
  localparam real BUS_DELAY = 0.3;

  int data_block = -1;

  assign #(BUS_DELAY) ahb_in_hready = (data_block >= 0) ? ahb_rsp_hreadyout[data_block] : 1'b1;

  tumut_column dut (
    .ahb_in_haddr        (ahb_in_haddr),
    .ahb_in_htrans       (ahb_in_htrans),
    .ahb_in_hwrite       (ahb_in_hwrite),
    .ahb_in_hsize        (ahb_in_hsize),
    .ahb_in_hwdata       (ahb_in_hwdata),
    .ahb_in_hready       (ahb_in_hready),
    .ahb_in_sel          (ahb_in_sel),
    .ahb_out_haddr       (ahb_out_haddr),
    .ahb_out_htrans      (ahb_out_htrans),
    .ahb_out_hwrite      (ahb_out_hwrite),
    .ahb_out_hsize       (ahb_out_hsize),
    .ahb_out_hwdata      (ahb_out_hwdata),
    .ahb_out_hready      (ahb_out_hready),
    .ahb_out_sel         (ahb_out_sel),

    .clk_0               (clk[0]),
    .rst_n_0             (rst_n[0]),
    .hclk_0              (hclk[0]),
    .hresetn_0           (hresetn[0]),
    .job_valid_0         (job_valid[0]),
    .job_data_0          (job_data[0]),
    .scan_en_0           (1'b0),
    .test_mode_0         (1'b0),
    .scan_in_0           (8'h00),
    .job_ready_0         (job_ready[0]),
    .ahb_rsp_hrdata_0    (ahb_rsp_hrdata[0]),
    .ahb_rsp_hreadyout_0 (ahb_rsp_hreadyout[0]),
    .ahb_rsp_hresp_0     (ahb_rsp_hresp[0]),
    .scan_out_0          (scan_out[0]),
    .res_valid_0         (res_valid[0]),
    .res_data_0          (res_data[0]),

    .clk_1               (clk[1]),
    .rst_n_1             (rst_n[1]),
    .hclk_1              (hclk[1]),
    .hresetn_1           (hresetn[1]),
    .job_valid_1         (job_valid[1]),
    .job_data_1          (job_data[1]),
    .scan_en_1           (1'b0),
    .test_mode_1         (1'b0),
    .scan_in_1           (8'h00),
    .job_ready_1         (job_ready[1]),
    .ahb_rsp_hrdata_1    (ahb_rsp_hrdata[1]),
    .ahb_rsp_hreadyout_1 (ahb_rsp_hreadyout[1]),
    .ahb_rsp_hresp_1     (ahb_rsp_hresp[1]),
    .scan_out_1          (scan_out[1]),
    .res_valid_1         (res_valid[1]),
    .res_data_1          (res_data[1]),

    .clk_2               (clk[2]),
    .rst_n_2             (rst_n[2]),
    .hclk_2              (hclk[2]),
    .hresetn_2           (hresetn[2]),
    .job_valid_2         (job_valid[2]),
    .job_data_2          (job_data[2]),
    .scan_en_2           (1'b0),
    .test_mode_2         (1'b0),
    .scan_in_2           (8'h00),
    .job_ready_2         (job_ready[2]),
    .ahb_rsp_hrdata_2    (ahb_rsp_hrdata[2]),
    .ahb_rsp_hreadyout_2 (ahb_rsp_hreadyout[2]),
    .ahb_rsp_hresp_2     (ahb_rsp_hresp[2]),
    .scan_out_2          (scan_out[2]),
    .res_valid_2         (res_valid[2]),
    .res_data_2          (res_data[2]),

    .clk_3               (clk[3]),
    .rst_n_3             (rst_n[3]),
    .hclk_3              (hclk[3]),
    .hresetn_3           (hresetn[3]),
    .job_valid_3         (job_valid[3]),
    .job_data_3          (job_data[3]),
    .scan_en_3           (1'b0),
    .test_mode_3         (1'b0),
    .scan_in_3           (8'h00),
    .job_ready_3         (job_ready[3]),
    .ahb_rsp_hrdata_3    (ahb_rsp_hrdata[3]),
    .ahb_rsp_hreadyout_3 (ahb_rsp_hreadyout[3]),
    .ahb_rsp_hresp_3     (ahb_rsp_hresp[3]),
    .scan_out_3          (scan_out[3]),
    .res_valid_3         (res_valid[3]),
    .res_data_3          (res_data[3])
  );

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  localparam int ERROR_LIMIT = 20;

  string  test_name = "column";
  longint cycle [BLOCKS] = '{default: 0};
  int     errors = 0;

  // Block -1 stands for the column as a whole
  function automatic void fail(int block, string message);
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    if (block >= 0)
      $display("ERROR %0.3f ns, block %0d cycle %0d: %s", $realtime, block, cycle[block], message);
    else
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(int block, string message);
    if (block >= 0)
      $display("NOTE  %0.3f ns, block %0d cycle %0d: %s", $realtime, block, cycle[block], message);
    else
      $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // Counters for the summary
  int results_checked [BLOCKS] = '{default: 0};
  int results_matched [BLOCKS] = '{default: 0};
  int jobs_dropped    [BLOCKS] = '{default: 0};
  int beats_dropped   [BLOCKS] = '{default: 0};
  int headers_total   [BLOCKS] = '{default: 0};
  int transfers_done  [BLOCKS] = '{default: 0};
  int compute_resets  [BLOCKS] = '{default: 0};
  int fabric_resets   [BLOCKS] = '{default: 0};
  int beats_in_fabric_reset [BLOCKS] = '{default: 0};
  int feedthrough_checks = 0;

  task automatic finish_bench();
    for (int k = 0; k < BLOCKS; k++)
      $display("SUMMARY %s block %0d: %0d results checked, %0d matched, %0d jobs dropped, %0d beats dropped, %0d AHB transfers, %0d compute and %0d fabric resets",
               test_name, k, results_checked[k], results_matched[k], jobs_dropped[k], beats_dropped[k],
               transfers_done[k], compute_resets[k], fabric_resets[k]);
    $display("SUMMARY %s column: %0d feedthrough samples", test_name, feedthrough_checks);
    if (errors > ERROR_LIMIT)
      $display("(%0d errors, the first %0d shown)", errors, ERROR_LIMIT);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk[0])
    if (errors >= ERROR_LIMIT)
      finish_bench();

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  // ==========================================================================
  // Test case files
  // ==========================================================================

  localparam byte COMMAND_BEAT  = "B";
  localparam byte COMMAND_WRITE = "W";
  localparam byte COMMAND_RESET = "H";

  typedef struct {
    byte          kind;
    logic [127:0] data;
    int           job;
  } command_t;

  localparam int OUTCOME_WAITING = 0;
  localparam int OUTCOME_LOADED  = 1;
  localparam int OUTCOME_RESULT  = 2;
  localparam int OUTCOME_DROPPED = 3;

  // Each block numbers its own jobs from 0; case_job keeps the number in
  // the case for messages
  command_t    commands    [BLOCKS][$];
  logic [95:0] expected    [BLOCKS][$];
  int          job_size    [BLOCKS][$];
  int          job_outcome [BLOCKS][$];
  int          case_job    [BLOCKS][$];
  string       case_name   [BLOCKS];

  // Takes the jobs of a case whose number is 'offset' modulo 'stride', up to
  // 'limit' jobs of the case (0 for all). Every write and fabric reset of the
  // case is kept, so each job sees the configuration that the model gave it.
  task automatic load_case(int block, string name, int offset = 0, int stride = 1, int limit = 0);
    int           file;
    string        line;
    int           remaining;
    int           fields;
    int           number;
    int           n;
    bit           taken;
    logic [127:0] beat;
    logic [11:0]  address;
    logic [31:0]  value;
    logic [95:0]  result;
    logic [95:0]  case_results[$];

    commands[block].delete();
    expected[block].delete();
    job_size[block].delete();
    job_outcome[block].delete();
    case_job[block].delete();
    case_name[block] = name;

    file = $fopen({"tests/cases/", name, "/expected.txt"}, "r");
    if (file == 0) begin
      fail(block, {"cannot open tests/cases/", name, "/expected.txt"});
      finish_bench();
    end
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && line[0] == "R") begin
        fields = $sscanf(line, "R %h", result);
        case_results.push_back(result);
      end
    $fclose(file);

    file = $fopen({"tests/cases/", name, "/stimulus.txt"}, "r");
    if (file == 0) begin
      fail(block, {"cannot open tests/cases/", name, "/stimulus.txt"});
      finish_bench();
    end
    remaining = 0;
    number    = -1;
    taken     = 1'b0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " " || line[0] == "J")
        continue;
      if (line[0] == "E")
        break;
      case (line[0])
        "B": begin
          fields = $sscanf(line, "B %h", beat);
          if (fields != 1)
            fail(block, {"bad beat line: ", line});
          if (remaining > 0)
            remaining--;
          else if (beat[127]) begin
            number++;
            if (limit > 0 && number >= limit)
              break;
            n         = block_size(beat[1:0]);
            remaining = job_beats(n) - 1;
            taken     = number % stride == offset;
            if (taken) begin
              job_size[block].push_back(n);
              job_outcome[block].push_back(OUTCOME_WAITING);
              case_job[block].push_back(number);
              expected[block].push_back(number < case_results.size() ? case_results[number] : 'x);
            end
          end else
            taken = 1'b0;
          if (taken)
            commands[block].push_back('{kind: COMMAND_BEAT, data: beat, job: job_size[block].size() - 1});
        end
        "W": begin
          fields = $sscanf(line, "W %h %h", address, value);
          if (fields != 2)
            fail(block, {"bad write line: ", line});
          commands[block].push_back('{kind: COMMAND_WRITE, data: {84'd0, address, value}, job: -1});
        end
        "H": commands[block].push_back('{kind: COMMAND_RESET, data: '0, job: -1});
        default: fail(block, {"unknown stimulus line: ", line});
      endcase
    end
    $fclose(file);

    if (remaining != 0)
      fail(block, $sformatf("%s: stimulus ends inside a job", name));
    if (limit == 0 && case_results.size() != number + 1)
      fail(block, $sformatf("%s: %0d expected results for %0d jobs", name, case_results.size(), number + 1));
    note(block, $sformatf("case %s: %0d of its jobs, %0d commands", name, job_size[block].size(),
                          commands[block].size()));
  endtask

  // Plays a loaded case from job 'first' to its end and then from its start.
  // The writes that precede job 'first' in the case are sent before it, and
  // the defaults are written back at the wrap, so that every job still sees
  // the configuration that the model gave it.
  task automatic rotate_case(int block, int first);
    command_t    head [$];
    command_t    tail [$];
    command_t    command;
    int          jobs;
    int          split;
    int          sizes    [$];
    int          outcomes [$];
    int          numbers  [$];
    logic [95:0] results  [$];

    jobs  = job_size[block].size();
    split = -1;
    for (int i = 0; i < commands[block].size(); i++)
      if (commands[block][i].kind == COMMAND_BEAT && commands[block][i].job == first) begin
        split = i;
        break;
      end
    if (first <= 0 || first >= jobs || split < 0) begin
      fail(block, $sformatf("%s: cannot start at job %0d of %0d", case_name[block], first, jobs));
      return;
    end

    for (int i = 0; i < commands[block].size(); i++) begin
      command = commands[block][i];
      if (command.kind == COMMAND_RESET)
        fail(block, $sformatf("%s: a case with fabric resets cannot be rotated", case_name[block]));
      if (command.kind == COMMAND_BEAT)
        command.job = (command.job >= first) ? command.job - first : command.job + jobs - first;
      if (i < split)
        head.push_back(command);
      else
        tail.push_back(command);
    end

    commands[block].delete();
    foreach (head[i])
      if (head[i].kind == COMMAND_WRITE)
        commands[block].push_back(head[i]);
    foreach (tail[i])
      commands[block].push_back(tail[i]);
    for (int i = 1; i <= 6; i++)
      commands[block].push_back('{kind: COMMAND_WRITE, data: {84'd0, 12'(4 * i), RESET_VALUE[i]}, job: -1});
    foreach (head[i])
      commands[block].push_back(head[i]);

    for (int i = 0; i < jobs; i++) begin
      sizes.push_back(job_size[block][(first + i) % jobs]);
      outcomes.push_back(job_outcome[block][(first + i) % jobs]);
      numbers.push_back(case_job[block][(first + i) % jobs]);
      results.push_back(expected[block][(first + i) % jobs]);
    end
    job_size[block]    = sizes;
    job_outcome[block] = outcomes;
    case_job[block]    = numbers;
    expected[block]    = results;
    note(block, $sformatf("case %s starts at its job %0d, %0d commands", case_name[block], first,
                          commands[block].size()));
  endtask

  // ==========================================================================
  // Compute-domain monitor
  // ==========================================================================

  typedef struct {
    int     job;
    int     n;
    longint last_luma_cycle;
    longint due;
    bit     missed;
  } job_record_t;

  job_record_t jobs_inside   [BLOCKS][$];
  longint      result_cycles [BLOCKS][$];

  int          frame_remaining     [BLOCKS] = '{default: 0};
  int          frame_n             [BLOCKS] = '{default: 0};
  int          frame_beat          [BLOCKS] = '{default: 0};
  int          section             [BLOCKS] = '{default: SECTION_HEADER};
  int          section_beats       [BLOCKS] = '{default: 0};
  int          headers_since_reset [BLOCKS] = '{default: 0};
  int          results_since_reset [BLOCKS] = '{default: 0};
  int          drive_job           [BLOCKS] = '{default: -1};
  int          settle_edges        [BLOCKS] = '{default: 0};
  int          reset_edges         [BLOCKS] = '{default: 0};
  bit          compute_settled     [BLOCKS] = '{default: 1'b0};
  bit          rst_low_before      [BLOCKS] = '{default: 1'b1};
  bit          result_seen         [BLOCKS] = '{default: 1'b0};
  logic [95:0] previous_result     [BLOCKS] = '{default: '0};

  // The copy sent after rst_n rises needs two hclk edges in the
  // synchronizer of rst_n, one more for the request and two clk edges on the
  // way back, so job_ready stays low up to the third hclk edge after the rise.
  bit copy_wait [BLOCKS] = '{default: 1'b0};

  for (genvar k = 0; k < BLOCKS; k++) begin : copy_windows
    always @(posedge rst_n[k]) begin
      copy_wait[k] = 1'b1;
      repeat (3) @(posedge hclk[k]);
      copy_wait[k] = 1'b0;
    end
  end

  real last_progress_ns = 0.0;

  function automatic void mark_progress();
    last_progress_ns = $realtime;
  endfunction

  function automatic string job_name(int block, int job);
    if (job < 0 || job >= case_job[block].size())
      return $sformatf("%s job ?", case_name[block]);
    return $sformatf("%s job %0d", case_name[block], case_job[block][job]);
  endfunction

  function automatic void check_result(int block, job_record_t job, logic [95:0] seen);
    logic [95:0] want;
    results_checked[block]++;
    results_since_reset[block]++;
    if (job.job < 0 || job.job >= expected[block].size()) begin
      fail(block, $sformatf("result %h for a job with no expected line", seen));
      return;
    end
    job_outcome[block][job.job] = OUTCOME_RESULT;
    want = expected[block][job.job];
    if (seen !== want)
      fail(block, $sformatf("%s (N=%0d): res_data %h, expected %h\n      seen     %s\n      expected %s",
                            job_name(block, job.job), job.n, seen, want, result_text(seen), result_text(want)));
    else
      results_matched[block]++;
  endfunction

  function automatic void accept_beat(int block);
    int last;
    int next_section;
    mark_progress();
    if (!hresetn[block])
      beats_in_fabric_reset[block]++;
    if (frame_remaining[block] == 0) begin
      if (job_data[block][127] !== 1'b1) begin
        beats_dropped[block]++;
        return;
      end
      frame_n[block]         = block_size(job_data[block][1:0]);
      frame_remaining[block] = job_beats(frame_n[block]) - 1;
      frame_beat[block]      = 0;
      section[block]         = SECTION_HEADER;
      section_beats[block]   = 1;
      headers_total[block]++;
      headers_since_reset[block]++;
      jobs_inside[block].push_back('{job: drive_job[block], n: frame_n[block], last_luma_cycle: -1,
                                     due: -1, missed: 1'b0});
      if (drive_job[block] < 0 || drive_job[block] >= job_size[block].size() ||
          job_size[block][drive_job[block]] != frame_n[block])
        fail(block, $sformatf("header accepted out of step with the stimulus (job %0d)", drive_job[block]));
      else
        job_outcome[block][drive_job[block]] = OUTCOME_LOADED;
      return;
    end

    frame_beat[block]++;
    frame_remaining[block]--;
    next_section = beat_section(frame_n[block], frame_beat[block]);
    if (next_section != section[block]) begin
      section[block]       = next_section;
      section_beats[block] = 0;
    end
    section_beats[block]++;
    last = jobs_inside[block].size() - 1;
    if (drive_job[block] != jobs_inside[block][last].job)
      fail(block, $sformatf("beat of job %0d accepted inside job %0d", drive_job[block], jobs_inside[block][last].job));
    if (frame_remaining[block] == 0) begin
      jobs_inside[block][last].last_luma_cycle = cycle[block];
      jobs_inside[block][last].due             = cycle[block] + longint'(result_latency(frame_n[block]));
    end
  endfunction

  function automatic void monitor_edge(int block);
    job_record_t head;

    cycle[block]++;

    // Outputs are judged from the third edge of a reset on, because a
    // synchronizer that starts unknown needs one edge to clear and the
    // output register one more.
    if (!rst_n[block])
      reset_edges[block]++;
    else
      reset_edges[block] = 0;

    // Result stream
    if (res_valid[block] === 1'b1 && reset_edges[block] <= 1) begin
      mark_progress();
      result_cycles[block].push_back(cycle[block]);
      result_seen[block] = 1'b1;
      if (jobs_inside[block].size() == 0 || jobs_inside[block][0].due < 0)
        fail(block, $sformatf("res_valid with no job outstanding (res_data %s)", result_text(res_data[block])));
      else begin
        head = jobs_inside[block][0];
        if (head.due > cycle[block])
          fail(block, $sformatf("res_valid with no job due: %s (N=%0d) is due in %0d cycles (res_data %s)",
                                job_name(block, head.job), head.n, head.due - cycle[block],
                                result_text(res_data[block])));
        else begin
          if (head.due != cycle[block])
            fail(block, $sformatf("%s (N=%0d): res_valid %0d cycles after its last luma beat, expected %0d",
                                  job_name(block, head.job), head.n, cycle[block] - head.last_luma_cycle,
                                  result_latency(head.n)));
          check_result(block, head, res_data[block]);
          void'(jobs_inside[block].pop_front());
        end
      end
    end else if (rst_n[block]) begin
      if (compute_settled[block] && res_valid[block] !== 1'b0)
        fail(block, "res_valid is unknown");
      for (int i = 0; i < jobs_inside[block].size(); i++)
        if (jobs_inside[block][i].due == cycle[block] && !jobs_inside[block][i].missed) begin
          jobs_inside[block][i].missed = 1'b1;
          fail(block, $sformatf("%s (N=%0d): no res_valid %0d cycles after its last luma beat",
                                job_name(block, jobs_inside[block][i].job), jobs_inside[block][i].n,
                                result_latency(jobs_inside[block][i].n)));
        end
    end

    // res_data holds between results
    if (result_seen[block] && res_valid[block] !== 1'b1 && rst_n[block] && !rst_low_before[block] &&
        res_data[block] !== previous_result[block])
      fail(block, $sformatf("res_data changed between results, %h to %h", previous_result[block], res_data[block]));
    previous_result[block] = res_data[block];

    // Compute reset
    if (!rst_n[block]) begin
      if (reset_edges[block] >= 3 && job_ready[block] !== 1'b0)
        fail(block, "job_ready is not low while rst_n is low");
      if (reset_edges[block] >= 3 && res_valid[block] !== 1'b0)
        fail(block, "res_valid is not low while rst_n is low");
      for (int i = 0; i < jobs_inside[block].size(); i++) begin
        jobs_dropped[block]++;
        if (jobs_inside[block][i].job >= 0 && jobs_inside[block][i].job < job_outcome[block].size())
          job_outcome[block][jobs_inside[block][i].job] = OUTCOME_DROPPED;
      end
      jobs_inside[block].delete();
      frame_remaining[block]     = 0;
      section[block]             = SECTION_HEADER;
      section_beats[block]       = 0;
      headers_since_reset[block] = 0;
      results_since_reset[block] = 0;
      settle_edges[block]        = 0;
      compute_settled[block]     = 1'b0;
    end else begin
      if (rst_low_before[block] && job_ready[block] !== 1'b0)
        fail(block, "job_ready is not low at the first edge after rst_n rises");
      else if (copy_wait[block] && job_ready[block] !== 1'b0)
        fail(block, "job_ready is high before the third hclk edge after rst_n rises");
      if (settle_edges[block] < 4)
        settle_edges[block]++;
      else
        compute_settled[block] = 1'b1;
      if (compute_settled[block] && job_ready[block] !== 1'b0 && job_ready[block] !== 1'b1)
        fail(block, "job_ready is unknown");
      if (job_valid[block] === 1'b1 && job_ready[block] === 1'b1)
        accept_beat(block);
    end
    rst_low_before[block] = !rst_n[block];
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int AHB_OPS = 24;

  int          op_block  [AHB_OPS];
  logic        op_write  [AHB_OPS];
  logic [11:0] op_addr   [AHB_OPS];
  logic [2:0]  op_size   [AHB_OPS];
  logic [31:0] op_wdata  [AHB_OPS];
  logic [31:0] op_rdata  [AHB_OPS];
  logic        op_error  [AHB_OPS];
  int          op_count = 0;
  bit          ahb_busy = 1'b0;

  task automatic ahb_lock();
    while (ahb_busy)
      @(posedge hclk[0]);
    ahb_busy = 1'b1;
    op_count = 0;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  function automatic void ahb_add(int block, bit write, logic [11:0] address, logic [31:0] value,
                                  logic [2:0] size = 3'd2);
    op_block[op_count] = block;
    op_write[op_count] = write;
    op_addr[op_count]  = address;
    op_size[op_count]  = size;
    op_wdata[op_count] = value;
    op_rdata[op_count] = 'x;
    op_error[op_count] = 1'bx;
    op_count++;
  endfunction

  // The select of block k is bit k at the south edge
  task automatic drive_address(int index);
    ahb_in_sel    = 4'b0001 << op_block[index];
    ahb_in_htrans = 2'b10;
    ahb_in_hwrite = op_write[index];
    ahb_in_hsize  = op_size[index];
    ahb_in_haddr  = op_addr[index];
  endtask

  task automatic drive_idle();
    ahb_in_sel    = 4'b0000;
    ahb_in_htrans = 2'b00;
    ahb_in_hwrite = 1'b0;
  endtask

  function automatic void complete_op(int index, int waits, bit error_cycle);
    int block;
    block = op_block[index];
    op_rdata[index] = ahb_rsp_hrdata[block];
    op_error[index] = ahb_rsp_hresp[block];
    transfers_done[block]++;
    mark_progress();
    if (ahb_rsp_hresp[block] === 1'b0) begin
      if (waits != 0)
        fail(block, $sformatf("OKAY to %s 0x%03h after %0d wait states",
                              op_write[index] ? "write" : "read", op_addr[index], waits));
    end else if (ahb_rsp_hresp[block] === 1'b1) begin
      if (waits != 1 || !error_cycle)
        fail(block, $sformatf("ERROR to %s 0x%03h not the two-cycle response (%0d wait states)",
                              op_write[index] ? "write" : "read", op_addr[index], waits));
    end else
      fail(block, $sformatf("hresp unknown at the end of a transfer to 0x%03h", op_addr[index]));
  endfunction

  bit ahb_start = 1'b0;
  bit ahb_done  = 1'b0;

  task automatic ahb_run();
    ahb_done  = 1'b0;
    ahb_start = 1'b1;
    wait (ahb_done);
  endtask

  // The master runs on the fabric clock of block 0, the earliest of the
  // column. It samples at rising edges and drives at falling ones.
  initial begin : master
    int address_op;
    int data_op;
    int waits;
    bit error_cycle;
    bit finished;

    forever begin
      wait (ahb_start);
      ahb_start = 1'b0;
      @(negedge hclk[0]);
      drive_address(0);
      address_op  = 0;
      data_op     = -1;
      waits       = 0;
      error_cycle = 1'b0;
      finished    = 1'b0;
      while (!finished) begin
        @(posedge hclk[0]);
        if (ahb_in_hready === 1'b1) begin
          if (data_op >= 0)
            complete_op(data_op, waits, error_cycle);
          data_op     = address_op;
          address_op  = (address_op >= 0 && address_op + 1 < op_count) ? address_op + 1 : -1;
          waits       = 0;
          error_cycle = 1'b0;
          @(negedge hclk[0]);
          data_block = (data_op >= 0) ? op_block[data_op] : -1;
          if (data_op >= 0 && op_write[data_op])
            ahb_in_hwdata = op_wdata[data_op];
          else
            ahb_in_hwdata = random_word();
          if (address_op >= 0)
            drive_address(address_op);
          else
            drive_idle();
          finished = data_op < 0;
        end else begin
          waits++;
          if (data_op >= 0 && ahb_rsp_hresp[op_block[data_op]] === 1'b1)
            error_cycle = 1'b1;
          if (waits > 32) begin
            fail(data_op >= 0 ? op_block[data_op] : -1, $sformatf("bus held by hready low for %0d cycles", waits));
            @(negedge hclk[0]);
            data_block = -1;
            drive_idle();
            finished = 1'b1;
          end
        end
      end
      ahb_done = 1'b1;
    end
  end

  task automatic ahb_read(int block, logic [11:0] address, output logic [31:0] value, output logic error,
                          input logic [2:0] size = 3'd2);
    ahb_lock();
    ahb_add(block, 1'b0, address, 32'd0, size);
    ahb_run();
    value = op_rdata[0];
    error = op_error[0];
    ahb_unlock();
  endtask

  task automatic ahb_write(int block, logic [11:0] address, logic [31:0] value, output logic error,
                           input logic [2:0] size = 3'd2);
    ahb_lock();
    ahb_add(block, 1'b1, address, value, size);
    ahb_run();
    error = op_error[0];
    ahb_unlock();
  endtask

  // Idle bus noise, so that the feedthrough sees every bit move. No block
  // is addressed: a set select bit comes with IDLE or BUSY.
  always @(negedge hclk[0])
    if (!ahb_busy) begin
      logic [3:0] sel;
      sel = 4'(random_word());
      ahb_in_sel    = sel;
      ahb_in_htrans = (sel != 4'b0000) ? {1'b0, random_word() > 32'h8000_0000} : 2'(random_word());
      ahb_in_haddr  = 12'(random_word());
      ahb_in_hwrite = random_word() > 32'h8000_0000;
      ahb_in_hsize  = 3'(random_word());
      ahb_in_hwdata = random_word();
    end

  // ==========================================================================
  // Register shadow and checked accesses
  // ==========================================================================

  logic [31:0] shadow [BLOCKS][REGISTERS];

  function automatic void shadow_reset(int block);
    for (int i = 0; i < REGISTERS; i++)
      shadow[block][i] = RESET_VALUE[i];
  endfunction

  function automatic void shadow_write(int block, logic [11:0] address, logic [31:0] value);
    int index;
    index = register_index(address);
    if (index >= 0 && is_config_register(index))
      shadow[block][index] = value & WRITE_MASK[index];
  endfunction

  task automatic write_okay(int block, logic [11:0] address, logic [31:0] value);
    logic error;
    ahb_write(block, address, value, error);
    if (error !== 1'b0)
      fail(block, $sformatf("write 0x%08h to 0x%03h: response %b, expected OKAY", value, address, error));
    shadow_write(block, address, value);
  endtask

  task automatic read_expect(int block, logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    logic        error;
    ahb_read(block, address, value, error);
    if (error !== 1'b0)
      fail(block, $sformatf("%s: read 0x%03h response %b, expected OKAY", what, address, error));
    else if (value !== want)
      fail(block, $sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, value, want));
  endtask

  task automatic check_registers(int block, string what);
    for (int i = 0; i <= 6; i++)
      read_expect(block, 12'(4 * i), shadow[block][i], {what, " ", REGISTER_NAME[i]});
  endtask

  task automatic wait_config_idle(int block, string what);
    logic [31:0] value;
    logic        error;
    for (int poll = 0; poll < 400; poll++) begin
      ahb_read(block, ADDR_STATUS, value, error);
      if (error === 1'b0 && value[31:2] !== 30'd0)
        fail(block, $sformatf("%s: STATUS 0x%08h has bits above 1 set", what, value));
      if (error === 1'b0 && value[STATUS_CFG_PENDING] === 1'b0)
        return;
    end
    fail(block, $sformatf("%s: cfg_pending still set after 400 polls (STATUS 0x%08h, response %b)",
                          what, value, error));
  endtask

  // ==========================================================================
  // Checks that run all the time
  // ==========================================================================

  // The request leaves the north edge as it entered the south edge, since
  // four rotations of the select restore it. Sampled away from the times at
  // which the master drives and the bus HREADY settles.
  function automatic void check_feedthrough();
    logic [54:0] south;
    logic [54:0] north;
    south = {ahb_in_haddr, ahb_in_htrans, ahb_in_hwrite, ahb_in_hsize, ahb_in_hwdata, ahb_in_hready, ahb_in_sel};
    north = {ahb_out_haddr, ahb_out_htrans, ahb_out_hwrite, ahb_out_hsize, ahb_out_hwdata, ahb_out_hready,
             ahb_out_sel};
    feedthrough_checks++;
    if (north !== south)
      fail(-1, $sformatf("ahb_out differs from ahb_in: north %014h, south %014h", north, south));
  endfunction

  always @(posedge hclk[0]) begin
    #(0.8);
    check_feedthrough();
  end

  always @(negedge hclk[0]) begin
    #(0.6);
    check_feedthrough();
  end

  // Each slave is quiet outside its own data phases, so a transfer to one
  // block draws a response from that block alone
  bit our_data_phase  [BLOCKS] = '{default: 1'b0};
  bit read_data_phase [BLOCKS] = '{default: 1'b0};
  int fabric_edges    [BLOCKS] = '{default: 0};
  bit fabric_started  [BLOCKS] = '{default: 1'b0};

  function automatic void slave_edge(int block);
    if (fabric_started[block] && fabric_edges[block] >= 4) begin
      if (!our_data_phase[block] && (ahb_rsp_hreadyout[block] !== 1'b1 || ahb_rsp_hresp[block] !== 1'b0))
        fail(block, $sformatf("slave response hreadyout %b hresp %b with no transfer of its own",
                              ahb_rsp_hreadyout[block], ahb_rsp_hresp[block]));
      if (!(our_data_phase[block] && read_data_phase[block]) && ahb_rsp_hrdata[block] !== 32'd0)
        fail(block, $sformatf("hrdata 0x%08h outside the data phase of its own read", ahb_rsp_hrdata[block]));
    end
    if (ahb_in_hready === 1'b1) begin
      our_data_phase[block]  = ahb_in_sel[block] === 1'b1 && ahb_in_htrans[1] === 1'b1;
      read_data_phase[block] = ahb_in_hwrite === 1'b0;
    end
    if (!hresetn[block])
      fabric_edges[block] = 0;
    else if (fabric_edges[block] < 4)
      fabric_edges[block]++;
  endfunction

  for (genvar k = 0; k < BLOCKS; k++) begin : monitors
    always @(posedge clk[k])
      monitor_edge(k);

    always @(posedge hclk[k])
      slave_edge(k);
  end

  // ==========================================================================
  // Job sources
  // ==========================================================================

  bit source_start         [BLOCKS] = '{default: 1'b0};
  bit source_done          [BLOCKS] = '{default: 1'b1};
  int source_delay         [BLOCKS] = '{default: 0};
  bit fabric_reset_request [BLOCKS] = '{default: 1'b0};
  bit fabric_reset_busy    [BLOCKS] = '{default: 1'b0};

  // A source drives at falling edges of its block's clk and samples
  // job_ready at rising ones
  task automatic source_idle(int block);
    @(negedge clk[block]);
    job_valid[block] = 1'b0;
    job_data[block]  = {random_word(), random_word(), random_word(), random_word()};
    drive_job[block] = -1;
  endtask

  task automatic send_beat(int block, logic [127:0] beat, int job);
    @(negedge clk[block]);
    job_valid[block] = 1'b1;
    job_data[block]  = beat;
    drive_job[block] = job;
    do
      @(posedge clk[block]);
    while (job_ready[block] !== 1'b1);
  endtask

  task automatic run_stimulus(int block);
    command_t command;
    @(posedge clk[block]);
    for (int position = 0; position < commands[block].size(); position++) begin
      command = commands[block][position];
      if (fabric_reset_busy[block] && (command.kind != COMMAND_BEAT || command.data[127] || command.job < 0)) begin
        if (job_valid[block])
          source_idle(block);
        wait (!fabric_reset_busy[block]);
        @(posedge clk[block]);
      end
      case (command.kind)
        COMMAND_BEAT:
          send_beat(block, command.data, command.job);
        COMMAND_WRITE: begin
          if (job_valid[block])
            source_idle(block);
          write_okay(block, command.data[43:32], command.data[31:0]);
          wait_config_idle(block, $sformatf("write 0x%08h to 0x%03h", command.data[31:0], command.data[43:32]));
          @(posedge clk[block]);
        end
        COMMAND_RESET: begin
          fabric_reset_busy[block]    = 1'b1;
          fabric_reset_request[block] = 1'b1;
        end
        default: ;
      endcase
    end
    source_idle(block);
    wait (!fabric_reset_busy[block]);
  endtask

  for (genvar k = 0; k < BLOCKS; k++) begin : sources
    initial
      forever begin
        wait (source_start[k]);
        source_start[k] = 1'b0;
        repeat (source_delay[k])
          @(posedge clk[k]);
        run_stimulus(k);
        source_done[k] = 1'b1;
      end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int traffic_checks = 0;

  // A reset of one block counts only with at least two of the others busy
  task automatic check_traffic(int block, string where);
    int busy;
    busy = 0;
    for (int k = 0; k < BLOCKS; k++)
      if (k != block && jobs_inside[k].size() > 0)
        busy++;
    traffic_checks++;
    if (busy < 2)
      fail(block, $sformatf("%s with only %0d other blocks holding jobs", where, busy));
  endtask

  // hresetn rises inside the address phase that the master drives at the
  // same falling edge
  bit release_armed [BLOCKS] = '{default: 1'b0};

  for (genvar k = 0; k < BLOCKS; k++) begin : release_points
    always @(negedge hclk[k])
      if (release_armed[k]) begin
        release_armed[k] = 1'b0;
        #(0.2 * HCLK_PERIOD) hresetn[k] = 1'b1;
      end
  end

  // Transfers to the block during the pulse and in the first cycle after it
  // end in ERROR, while its neighbour answers as usual in between.
  task automatic fabric_reset_sequence(int block);
    int other;
    other = (block + 1) % BLOCKS;
    fabric_resets[block]++;
    check_traffic(block, "hresetn pulse");
    note(block, "hresetn pulsed");
    ahb_lock();
    @(posedge hclk[block]);
    #(0.3 * HCLK_PERIOD) hresetn[block] = 1'b0;
    repeat (2) @(posedge hclk[block]);

    ahb_add(block, 1'b0, ADDR_ID, 32'd0);
    ahb_add(block, 1'b1, ADDR_CAND_MASK, 32'h0000_0000);
    ahb_add(other, 1'b0, ADDR_CAND_MASK, 32'd0);
    ahb_add(block, 1'b0, ADDR_CAND_MASK, 32'd0);
    ahb_add(other, 1'b0, ADDR_ID, 32'd0);
    ahb_run();
    for (int i = 0; i < 5; i++)
      if (op_block[i] == block && op_error[i] !== 1'b1)
        fail(block, $sformatf("transfer %0d to 0x%03h while hresetn is low: response %b, expected ERROR",
                              i, op_addr[i], op_error[i]));
    if (op_error[2] !== 1'b0 || op_rdata[2] !== shadow[other][1])
      fail(other, $sformatf("CAND_MASK while block %0d is in fabric reset: 0x%08h, response %b, expected 0x%08h",
                            block, op_rdata[2], op_error[2], shadow[other][1]));
    if (op_error[4] !== 1'b0 || op_rdata[4] !== ID_VALUE)
      fail(other, $sformatf("ID while block %0d is in fabric reset: 0x%08h, response %b",
                            block, op_rdata[4], op_error[4]));

    op_count = 0;
    ahb_add(block, 1'b0, ADDR_ID, 32'd0);
    release_armed[block] = 1'b1;
    ahb_run();
    if (op_error[0] !== 1'b1)
      fail(block, $sformatf("read of ID in the first cycle after hresetn rises: response %b, expected ERROR",
                            op_error[0]));
    ahb_unlock();

    shadow_reset(block);
    wait_config_idle(block, "fabric reset");
    check_registers(block, "after fabric reset");
  endtask

  // The source goes on with the beats of the current job while a fabric
  // reset runs, and waits for it before a header, a write or another reset.
  for (genvar k = 0; k < BLOCKS; k++) begin : fabric_reset_processes
    initial
      forever begin
        wait (fabric_reset_request[k]);
        fabric_reset_request[k] = 1'b0;
        fabric_reset_sequence(k);
        fabric_reset_busy[k] = 1'b0;
      end
  end

  // rst_n alone; the fabric side of the block and of its neighbour is read
  // while it is low
  task automatic compute_reset_pulse(int block, string where);
    logic [31:0] value;
    logic        error;
    int          other;

    other = (block + 1) % BLOCKS;
    check_traffic(block, {"rst_n pulse ", where});
    #(0.2 * clk_period) rst_n[block] = 1'b0;
    compute_resets[block]++;
    note(block, {"rst_n pulsed ", where});
    repeat (4) @(posedge hclk[block]);
    ahb_read(block, ADDR_STATUS, value, error);
    if (error !== 1'b0 || value[STATUS_COMPUTE_RESET] !== 1'b1)
      fail(block, $sformatf("STATUS while rst_n is low: 0x%08h, response %b, expected compute_reset 1 and OKAY",
                            value, error));
    ahb_read(other, ADDR_STATUS, value, error);
    if (error !== 1'b0 || value[STATUS_COMPUTE_RESET] !== 1'b0)
      fail(other, $sformatf("STATUS while block %0d is in compute reset: 0x%08h, response %b, expected compute_reset 0",
                            block, value, error));
    read_expect(block, ADDR_CAND_MASK, shadow[block][1], "CAND_MASK while rst_n is low");
    @(negedge clk[block]);
    #(0.2 * clk_period) rst_n[block] = 1'b1;
    check_registers(block, "after compute reset");
  endtask

  // Waits at falling edges, where the monitor is settled, for a job after
  // the first 'ordinal' headers to be in its luma with another result pending
  task automatic compute_reset_in_luma(int block, int ordinal);
    forever begin
      @(negedge clk[block]);
      #(0.1 * clk_period);
      if (source_done[block]) begin
        fail(block, "compute reset point not reached");
        return;
      end
      if (headers_total[block] >= ordinal && frame_remaining[block] > 0 &&
          section[block] == SECTION_LUMA && section_beats[block] >= 5 && jobs_inside[block].size() >= 2)
        break;
    end
    compute_reset_pulse(block, "in the luma with a result pending");
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  real watchdog_ns = 200000.0;

  // Simulated time of the loaded cases at full rate, with room for resets
  function automatic real phase_time_ns();
    real cycles;
    real longest;
    longest = 0.0;
    for (int k = 0; k < BLOCKS; k++) begin
      cycles = 20000.0 + source_delay[k];
      for (int i = 0; i < job_size[k].size(); i++)
        cycles += 3.0 * (job_beats(job_size[k][i]) + engine_cycles(job_size[k][i]) + 100);
      for (int i = 0; i < commands[k].size(); i++)
        if (commands[k][i].kind != COMMAND_BEAT)
          cycles += 1000.0;
      if (cycles > longest)
        longest = cycles;
    end
    return longest * clk_period;
  endfunction

  task automatic start_sources(int delay0, int delay1, int delay2, int delay3);
    source_delay = '{delay0, delay1, delay2, delay3};
    watchdog_ns  = $realtime + phase_time_ns();
    for (int k = 0; k < BLOCKS; k++) begin
      source_done[k]  = 1'b0;
      source_start[k] = 1'b1;
    end
  endtask

  task automatic wait_sources();
    for (int k = 0; k < BLOCKS; k++)
      wait (source_done[k]);
  endtask

  // Every outstanding result of every block, then a quiet stretch
  task automatic drain();
    int waited;
    int left;
    waited = 0;
    do begin
      left = 0;
      for (int k = 0; k < BLOCKS; k++)
        left += jobs_inside[k].size();
      if (left > 0)
        @(posedge clk[0]);
      waited++;
    end while (left > 0 && waited < 6000);
    for (int k = 0; k < BLOCKS; k++)
      if (jobs_inside[k].size() > 0)
        fail(k, $sformatf("%0d jobs still without a result at the end", jobs_inside[k].size()));
    repeat (300)
      @(posedge clk[0]);
  endtask

  // Every job of a block has its result, or was dropped by a compute reset
  function automatic void check_outcomes(int block, bit resets_expected);
    for (int i = 0; i < job_outcome[block].size(); i++) begin
      if (job_outcome[block][i] == OUTCOME_LOADED)
        fail(block, $sformatf("%s: no result", job_name(block, i)));
      else if (!resets_expected && job_outcome[block][i] != OUTCOME_RESULT)
        fail(block, $sformatf("%s: no result (outcome %0d)", job_name(block, i), job_outcome[block][i]));
    end
  endfunction

  // JOB_COUNT and STATUS once the column is quiet
  task automatic check_counters(string what);
    repeat (20)
      @(posedge hclk[0]);
    for (int k = 0; k < BLOCKS; k++) begin
      read_expect(k, ADDR_JOB_COUNT, {16'(results_since_reset[k]), 16'(headers_since_reset[k])}, {what, " JOB_COUNT"});
      read_expect(k, ADDR_STATUS, 32'd0, {what, " STATUS"});
    end
  endtask

  task automatic finish_phase(string what, bit compute_reset_block1);
    wait_sources();
    drain();
    for (int k = 0; k < BLOCKS; k++)
      check_outcomes(k, compute_reset_block1 && k == 1);
    check_counters(what);
  endtask

  // Fabric domains first, then STATUS with rst_n still low, then the
  // compute domains one after another
  task automatic start_column();
    for (int k = 0; k < BLOCKS; k++) begin
      #(20.13 + 3.1 * k) hresetn[k] = 1'b1;
      fabric_started[k] = 1'b1;
    end
    repeat (6)
      @(posedge hclk[3]);
    for (int k = 0; k < BLOCKS; k++)
      read_expect(k, ADDR_STATUS, 32'h0000_0003, "STATUS with rst_n low");
    for (int k = 0; k < BLOCKS; k++)
      #(4.21 + 2.7 * k) rst_n[k] = 1'b1;
    for (int k = 0; k < BLOCKS; k++)
      wait_config_idle(k, "start");
  endtask

  // ==========================================================================
  // Register test
  // ==========================================================================

  task automatic test_registers();
    // Reset values of every block
    for (int k = 0; k < BLOCKS; k++)
      for (int i = 0; i < REGISTERS; i++)
        read_expect(k, 12'(4 * i), RESET_VALUE[i], {"reset value of ", REGISTER_NAME[i]});

    // Own values, written back to back across the blocks and read back
    ahb_lock();
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_add(k, 1'b1, ADDR_CAND_MASK, 32'h0000_0101 << k);
      ahb_add(k, 1'b1, ADDR_MODE_BITS2, {8'h00, 8'h10 + 8'(k), 8'h20 + 8'(k), 8'h30 + 8'(k)});
    end
    for (int k = 0; k < BLOCKS; k++)
      ahb_add(k, 1'b0, ADDR_CAND_MASK, 32'd0);
    ahb_run();
    for (int k = 0; k < BLOCKS; k++) begin
      shadow_write(k, ADDR_CAND_MASK, op_wdata[2 * k]);
      shadow_write(k, ADDR_MODE_BITS2, op_wdata[2 * k + 1]);
      if (op_error[2 * k] !== 1'b0 || op_error[2 * k + 1] !== 1'b0)
        fail(k, "back-to-back write of its own values: ERROR response");
      if (op_error[8 + k] !== 1'b0 || op_rdata[8 + k] !== shadow[k][1])
        fail(k, $sformatf("CAND_MASK read right after the writes to all blocks: 0x%08h, expected 0x%08h",
                          op_rdata[8 + k], shadow[k][1]));
    end
    ahb_unlock();
    for (int k = 0; k < BLOCKS; k++)
      check_registers(k, "own values");

    // Halfword transfers to block 2, each followed by a transfer to block 3
    ahb_lock();
    ahb_add(2, 1'b1, ADDR_CAND_MASK, 32'h0000_07FF, 3'd1);
    ahb_add(3, 1'b0, ADDR_CAND_MASK, 32'd0);
    ahb_add(2, 1'b0, ADDR_MODE_BITS2, 32'd0, 3'd1);
    ahb_add(3, 1'b0, ADDR_MODE_BITS2, 32'd0);
    ahb_run();
    if (op_error[0] !== 1'b1)
      fail(2, $sformatf("halfword write: response %b, expected ERROR", op_error[0]));
    if (op_error[2] !== 1'b1)
      fail(2, $sformatf("halfword read: response %b, expected ERROR", op_error[2]));
    if (op_error[1] !== 1'b0 || op_rdata[1] !== shadow[3][1])
      fail(3, $sformatf("CAND_MASK after a halfword write to block 2: 0x%08h, response %b", op_rdata[1], op_error[1]));
    if (op_error[3] !== 1'b0 || op_rdata[3] !== shadow[3][5])
      fail(3, $sformatf("MODE_BITS2 after a halfword read of block 2: 0x%08h, response %b", op_rdata[3], op_error[3]));
    ahb_unlock();
    for (int k = 0; k < BLOCKS; k++)
      check_registers(k, "after halfword transfers");

    restore_defaults();
  endtask

  // Every case starts from the register defaults
  task automatic restore_defaults();
    ahb_lock();
    for (int k = 0; k < BLOCKS; k++)
      for (int i = 1; i <= 6; i++)
        ahb_add(k, 1'b1, 12'(4 * i), RESET_VALUE[i]);
    ahb_run();
    for (int i = 0; i < BLOCKS * 6; i++)
      if (op_error[i] !== 1'b0)
        fail(op_block[i], $sformatf("write of the default to 0x%03h: response %b", op_addr[i], op_error[i]));
    ahb_unlock();
    for (int k = 0; k < BLOCKS; k++) begin
      shadow_reset(k);
      wait_config_idle(k, "defaults restored");
      check_registers(k, "defaults restored");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic report_throughput();
    longint gap;
    longint largest;
    longint block_largest;
    largest = 0;
    for (int k = 0; k < BLOCKS; k++) begin
      block_largest = 0;
      for (int i = 3; i < result_cycles[k].size(); i++) begin
        gap = result_cycles[k][i] - result_cycles[k][i - 1];
        if (gap > block_largest)
          block_largest = gap;
      end
      if (result_cycles[k].size() < 5)
        fail(k, $sformatf("workload gave %0d results, too few for a steady state", result_cycles[k].size()));
      for (int i = 0; i < job_size[k].size(); i++)
        if (job_size[k][i] != 16)
          fail(k, $sformatf("workload job %0d is %0dx%0d", i, job_size[k][i], job_size[k][i]));
      note(k, $sformatf("largest gap between results after the third: %0d cycles", block_largest));
      if (block_largest > largest)
        largest = block_largest;
    end
    if (largest > SUSTAINED_CYCLES_16X16)
      fail(-1, $sformatf("16x16 jobs at full rate: %0d cycles between results, more than the sustained %0d",
                         largest, SUSTAINED_CYCLES_16X16));
    $display("FIGURE job_cycles_16x16 %0d", largest);
  endtask

  task automatic run_column();
    test_registers();

    // The overlap case on every block at once, started at different cycles
    for (int k = 0; k < BLOCKS; k++)
      load_case(k, "overlap");
    start_sources(0, 37, 74, 111);
    finish_phase("overlap", 1'b0);

    // The jobs of mix dealt to the blocks in turn, every write to every block
    restore_defaults();
    for (int k = 0; k < BLOCKS; k++)
      load_case(k, "mix", k, BLOCKS);
    start_sources(0, 13, 26, 39);
    finish_phase("mix", 1'b0);
  endtask

  task automatic run_workload();
    for (int k = 0; k < BLOCKS; k++)
      load_case(k, "workload");
    start_sources(0, 53, 106, 159);
    finish_phase("workload", 1'b0);
    report_throughput();
  endtask

  // Block 1 takes a compute reset and block 2 the fabric resets of its
  // case, while blocks 0 and 3 carry on with 16 x 16 jobs
  task automatic run_resets();
    load_case(0, "workload", 0, 1, 8);
    load_case(1, "mix", 0, 1, 7);
    load_case(2, "fabric_reset");
    load_case(3, "workload", 0, 1, 8);
    start_sources(0, 20, 40, 60);
    compute_reset_in_luma(1, 3);
    finish_phase("resets", 1'b1);

    if (compute_resets[1] != 1 || jobs_dropped[1] < 2)
      fail(1, $sformatf("%0d compute resets and %0d jobs dropped, expected 1 and at least 2",
                        compute_resets[1], jobs_dropped[1]));
    if (fabric_resets[2] != 2)
      fail(2, $sformatf("%0d fabric resets applied, expected 2", fabric_resets[2]));
    if (beats_in_fabric_reset[2] == 0)
      fail(2, "no beat was accepted while hresetn was low");
    if (traffic_checks != 3)
      fail(-1, $sformatf("%0d resets checked for traffic on the other blocks, expected 3", traffic_checks));
    for (int k = 0; k < BLOCKS; k++)
      if (k != 1 && jobs_dropped[k] != 0)
        fail(k, $sformatf("%0d jobs dropped without a compute reset of this block", jobs_dropped[k]));
  endtask

  // Every block plays the whole far_reference case from its own first job.
  // An odd start puts each job in the other bank of the memories.
  localparam int FAR_FIRST [BLOCKS] = '{0, 11, 5, 16};

  task automatic run_far_reference();
    for (int k = 0; k < BLOCKS; k++) begin
      load_case(k, "far_reference");
      if (FAR_FIRST[k] > 0)
        rotate_case(k, FAR_FIRST[k]);
    end
    start_sources(0, 17, 41, 73);
    finish_phase("far_reference", 1'b0);
  endtask

  // Short rst_n pulses against a configuration copy in flight. Each pulse
  // spans one clk edge and ends a half period before the next, and it falls
  // so that the hclk side drops the request between the second and third clk
  // edges after the rise. A clk side that left reset early would take the
  // dropped request as a copy.
  localparam int PULSE_DELAYS = 8;

  task automatic reset_pulse_in_copy(int block, int delay);
    real hclk_edge;
    real clk_edge;
    real phase;
    bit  found;

    write_okay(block, ADDR_CAND_MASK, shadow[block][1]);
    repeat (delay)
      @(posedge hclk[block]);

    // hclk edge with a clk edge close behind
    found = 1'b0;
    phase = (CLK_PHASE[block] + 0.5) * clk_period;
    for (int tries = 0; tries < 8 && !found; tries++) begin
      @(posedge hclk[block]);
      hclk_edge = $realtime;
      clk_edge  = phase + $ceil((hclk_edge - phase) / clk_period) * clk_period;
      if (clk_edge <= hclk_edge)
        clk_edge += clk_period;
      found = clk_edge - hclk_edge < HCLK_PERIOD - 2.0 * clk_period;
    end
    if (!found) begin
      fail(block, "no hclk edge with the clk alignment that the short rst_n pulse needs");
      return;
    end

    #((clk_edge - hclk_edge) / 2.0) rst_n[block] = 1'b0;
    compute_resets[block]++;
    #((clk_edge - $realtime) + clk_period / 2.0) rst_n[block] = 1'b1;

    // cfg_pending is set once the hclk side sees the reset
    repeat (4)
      @(posedge hclk[block]);
    wait_config_idle(block, $sformatf("rst_n pulse %0d hclk cycles after a write", delay));
    @(posedge clk[block]);
    if (job_ready[block] !== 1'b1)
      fail(block, $sformatf("rst_n pulse %0d hclk cycles after a write: job_ready is low once the copy has arrived",
                            delay));
  endtask

  task automatic run_reset_pulses();
    for (int k = 0; k < BLOCKS; k++)
      for (int delay = 0; delay < PULSE_DELAYS; delay++)
        reset_pulse_in_copy(k, delay);
    for (int k = 0; k < BLOCKS; k++)
      if (compute_resets[k] != PULSE_DELAYS)
        fail(k, $sformatf("%0d short rst_n pulses applied, expected %0d", compute_resets[k], PULSE_DELAYS));

    for (int k = 0; k < BLOCKS; k++)
      load_case(k, "overlap");
    start_sources(0, 37, 74, 111);
    finish_phase("reset_pulses", 1'b0);
  endtask

  initial begin : main
    int seed;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = xorshift32(32'(seed) ^ 32'h2545_F491);
    for (int k = 0; k < BLOCKS; k++)
      shadow_reset(k);
    note(-1, $sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));

    if (test_name != "column" && test_name != "workload" && test_name != "resets" &&
        test_name != "far_reference" && test_name != "reset_pulses") begin
      fail(-1, {"unknown test ", test_name});
      finish_bench();
    end

    start_column();
    case (test_name)
      "column":        run_column();
      "workload":      run_workload();
      "resets":        run_resets();
      "far_reference": run_far_reference();
      "reset_pulses":  run_reset_pulses();
      default: ;
    endcase

    for (int k = 0; k < BLOCKS; k++)
      if (results_checked[k] == 0)
        fail(k, "no result was checked");
    finish_bench();
  end

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  always #1000 begin
    real now;
    now = $realtime;
    if (now > watchdog_ns) begin
      fail(-1, $sformatf("watchdog: simulation passed %0.0f ns", watchdog_ns));
      finish_bench();
    end
    if (now - last_progress_ns > 30000.0 * clk_period) begin
      fail(-1, "no beat, result or transfer for 30000 cycles");
      finish_bench();
    end
  end

endmodule
