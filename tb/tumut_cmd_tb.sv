// ============================================================================
// tumut_cmd_tb.sv : self-checking testbench of the block
// ============================================================================

`timescale 1ns/1ps

module tumut_cmd_tb;

  import tumut_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real HCLK_PERIOD = 2.5;

  // The fabric clock starts off the compute grid, so no edge of one clock
  // ever meets an edge of the other.
  localparam real HCLK_PHASE = 0.37;

  real  clk_period = 1.0;
  logic clk        = 1'b0;
  logic hclk       = 1'b0;
  logic rst_n      = 1'b1;
  logic hresetn    = 1'b1;

  // Both resets fall just after time zero, so that the synchronizers see an
  // asserting edge before the first clock edge, whatever state they start in.
  initial begin
    #0.05;
    rst_n   = 1'b0;
    hresetn = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [127:0] job_data  = '0;
  logic         res_valid;
  logic [95:0]  res_data;

  logic [11:0]  ahb_in_haddr  = '0;
  logic [1:0]   ahb_in_htrans = 2'b00;
  logic         ahb_in_hwrite = 1'b0;
  logic [2:0]   ahb_in_hsize  = 3'd2;
  logic [31:0]  ahb_in_hwdata = '0;
  logic         ahb_in_hready;
  logic [3:0]   ahb_in_sel    = 4'b0000;

  logic [11:0]  ahb_out_haddr;
  logic [1:0]   ahb_out_htrans;
  logic         ahb_out_hwrite;
  logic [2:0]   ahb_out_hsize;
  logic [31:0]  ahb_out_hwdata;
  logic         ahb_out_hready;
  logic [3:0]   ahb_out_sel;

  logic [31:0]  ahb_rsp_hrdata;
  logic         ahb_rsp_hreadyout;
  logic         ahb_rsp_hresp;

  logic [7:0]   scan_out;

  // Bus HREADY comes from the slave that owns the data phase
  logic other_data_phase = 1'b0;
  logic other_ready      = 1'b1;

  assign ahb_in_hready = other_data_phase ? other_ready : ahb_rsp_hreadyout;

  tumut_cmd dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_data          (job_data),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .ahb_in_haddr      (ahb_in_haddr),
    .ahb_in_htrans     (ahb_in_htrans),
    .ahb_in_hwrite     (ahb_in_hwrite),
    .ahb_in_hsize      (ahb_in_hsize),
    .ahb_in_hwdata     (ahb_in_hwdata),
    .ahb_in_hready     (ahb_in_hready),
    .ahb_in_sel        (ahb_in_sel),
    .ahb_out_haddr     (ahb_out_haddr),
    .ahb_out_htrans    (ahb_out_htrans),
    .ahb_out_hwrite    (ahb_out_hwrite),
    .ahb_out_hsize     (ahb_out_hsize),
    .ahb_out_hwdata    (ahb_out_hwdata),
    .ahb_out_hready    (ahb_out_hready),
    .ahb_out_sel       (ahb_out_sel),
    .ahb_rsp_hrdata    (ahb_rsp_hrdata),
    .ahb_rsp_hreadyout (ahb_rsp_hreadyout),
    .ahb_rsp_hresp     (ahb_rsp_hresp),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  localparam int ERROR_LIMIT = 20;

  string  test_name = "mix";
  longint cycle     = 0;
  int     errors    = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Counters for the summary
  int results_checked = 0;
  int results_matched = 0;
  int jobs_dropped    = 0;
  int beats_dropped   = 0;
  int headers_total   = 0;
  int transfers_done  = 0;
  int feedthrough_checks = 0;
  int resets_applied  = 0;
  int fabric_resets   = 0;
  int beats_in_fabric_reset = 0;
  int release_offers  = 0;

  task automatic finish_bench();
    $display("SUMMARY %s: %0d results checked, %0d matched, %0d jobs dropped, %0d beats dropped, %0d AHB transfers, %0d feedthrough samples, %0d compute and %0d fabric resets",
             test_name, results_checked, results_matched, jobs_dropped, beats_dropped,
             transfers_done, feedthrough_checks, resets_applied, fabric_resets);
    if (errors > ERROR_LIMIT)
      $display("(%0d errors, the first %0d shown)", errors, ERROR_LIMIT);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk)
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

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // ==========================================================================
  // Test case files
  // ==========================================================================

  localparam byte COMMAND_BEAT  = "B";
  localparam byte COMMAND_WRITE = "W";
  localparam byte COMMAND_RESET = "H";

  // Kinds of write, in the job field of a write command
  localparam int WRITE_FROM_CASE = -1;
  localparam int WRITE_INJECTED  = -2;
  localparam int WRITE_NO_WAIT   = -3;

  typedef struct {
    byte          kind;
    logic [127:0] data;
    int           job;
  } command_t;

  command_t    commands[$];
  logic [95:0] expected[$];
  int          job_size[$];
  int          job_outcome[$];
  string       case_name = "";

  localparam int OUTCOME_WAITING = 0;
  localparam int OUTCOME_LOADED  = 1;
  localparam int OUTCOME_RESULT  = 2;
  localparam int OUTCOME_DROPPED = 3;

  // Jobs are framed here as the block frames them: a beat without bit 127
  // where a header is expected belongs to no job.
  task automatic load_case(string name);
    int           file;
    string        line;
    int           remaining;
    int           declared[$];
    int           declared_tag[$];
    int           header_tag[$];
    int           fields;
    logic [127:0] beat;
    logic [11:0]  address;
    logic [31:0]  value;
    logic [95:0]  result;
    int           n;
    int           tag;
    int           job;

    commands.delete();
    expected.delete();
    job_size.delete();
    job_outcome.delete();
    case_name = name;
    remaining = 0;

    file = $fopen({"tests/cases/", name, "/stimulus.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, "/stimulus.txt"});
      finish_bench();
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ")
        continue;
      case (line[0])
        "J": begin
          fields = $sscanf(line, "J %d %d", n, tag);
          declared.push_back(n);
          declared_tag.push_back(tag);
        end
        "B": begin
          fields = $sscanf(line, "B %h", beat);
          if (fields != 1)
            fail({"bad beat line: ", line});
          job = -1;
          if (remaining > 0) begin
            job = job_size.size() - 1;
            remaining--;
          end else if (beat[127]) begin
            n = block_size(beat[1:0]);
            job_size.push_back(n);
            header_tag.push_back(int'(beat[30:25]));
            job_outcome.push_back(OUTCOME_WAITING);
            job = job_size.size() - 1;
            remaining = job_beats(n) - 1;
          end
          commands.push_back('{kind: COMMAND_BEAT, data: beat, job: job});
        end
        "W": begin
          fields = $sscanf(line, "W %h %h", address, value);
          if (fields != 2)
            fail({"bad write line: ", line});
          commands.push_back('{kind: COMMAND_WRITE, data: {84'd0, address, value}, job: -1});
        end
        "H": commands.push_back('{kind: COMMAND_RESET, data: '0, job: -1});
        "E": break;
        default: fail({"unknown stimulus line: ", line});
      endcase
    end
    $fclose(file);
    if (remaining != 0)
      fail($sformatf("%s: stimulus ends inside a job", name));
    if (declared.size() != job_size.size())
      fail($sformatf("%s: %0d J lines but %0d framed jobs", name, declared.size(), job_size.size()));
    else
      foreach (declared[i])
        if (declared[i] != job_size[i] || declared_tag[i] != header_tag[i])
          fail($sformatf("%s: job %0d declared N=%0d tag %0d, header says N=%0d tag %0d",
                         name, i, declared[i], declared_tag[i], job_size[i], header_tag[i]));

    file = $fopen({"tests/cases/", name, "/expected.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, "/expected.txt"});
      finish_bench();
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] != "R")
        continue;
      fields = $sscanf(line, "R %h", result);
      expected.push_back(result);
    end
    $fclose(file);
    if (expected.size() != job_size.size())
      fail($sformatf("%s: %0d expected results for %0d jobs", name, expected.size(), job_size.size()));
    note($sformatf("case %s: %0d commands, %0d jobs", name, commands.size(), job_size.size()));
  endtask

  // ==========================================================================
  // Compute-domain monitor
  // ==========================================================================

  typedef struct {
    int     job;
    int     n;
    longint header_cycle;
    longint last_luma_cycle;
    longint due;
    bit     missed;
  } job_record_t;

  job_record_t jobs_inside[$];
  longint      result_cycles[$];
  int          frame_remaining   = 0;
  int          frame_n           = 0;
  int          frame_beat        = 0;
  int          section           = SECTION_HEADER;
  int          section_beats     = 0;
  int          headers_since_reset = 0;
  int          results_since_reset = 0;
  int          drive_job         = -1;
  bit          compute_settled   = 1'b0;
  int          settle_edges      = 0;
  bit          rst_low_before    = 1'b1;
  int          reset_edges       = 0;
  bit          result_seen       = 1'b0;
  logic        previous_valid    = 1'b0;
  logic        previous_ready    = 1'b0;
  logic [127:0] previous_data    = '0;
  logic [95:0] previous_result   = '0;
  longint      last_progress     = 0;
  longint      last_count_change = 0;

  function automatic void check_result(job_record_t job, logic [95:0] seen);
    logic [95:0] want;
    results_checked++;
    results_since_reset++;
    last_count_change = cycle;
    if (job.job >= 0 && job.job < job_outcome.size())
      job_outcome[job.job] = OUTCOME_RESULT;
    if (job.job < 0 || job.job >= expected.size()) begin
      fail($sformatf("result %h for a job with no expected line", seen));
      return;
    end
    want = expected[job.job];
    if (seen !== want)
      fail($sformatf("%s job %0d (N=%0d): res_data %h, expected %h\n      seen     %s\n      expected %s",
                     case_name, job.job, job.n, seen, want, result_text(seen), result_text(want)));
    else
      results_matched++;
  endfunction

  function automatic void accept_beat();
    int next_section;
    last_progress = cycle;
    if (!hresetn)
      beats_in_fabric_reset++;
    if (frame_remaining == 0) begin
      if (job_data[127] !== 1'b1) begin
        beats_dropped++;
        return;
      end
      frame_n         = block_size(job_data[1:0]);
      frame_remaining = job_beats(frame_n) - 1;
      frame_beat      = 0;
      section         = SECTION_HEADER;
      section_beats   = 1;
      headers_total++;
      headers_since_reset++;
      last_count_change = cycle;
      jobs_inside.push_back('{job: drive_job, n: frame_n, header_cycle: cycle,
                         last_luma_cycle: -1, due: -1, missed: 1'b0});
      if (drive_job < 0 || drive_job >= job_size.size() || job_size[drive_job] != frame_n)
        fail($sformatf("header accepted out of step with the stimulus (stimulus job %0d)", drive_job));
      else
        job_outcome[drive_job] = OUTCOME_LOADED;
      return;
    end
    frame_beat++;
    frame_remaining--;
    next_section = beat_section(frame_n, frame_beat);
    if (next_section != section) begin
      section       = next_section;
      section_beats = 0;
    end
    section_beats++;
    if (drive_job != jobs_inside[jobs_inside.size() - 1].job)
      fail($sformatf("beat of stimulus job %0d accepted inside job %0d", drive_job, jobs_inside[jobs_inside.size() - 1].job));
    if (frame_remaining == 0) begin
      jobs_inside[jobs_inside.size() - 1].last_luma_cycle = cycle;
      jobs_inside[jobs_inside.size() - 1].due = cycle + longint'(result_latency(frame_n));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Outputs are judged from the third edge of a reset on, because a
    // synchronizer that starts unknown needs one edge to clear and the
    // output register one more.
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;

    // Result stream
    if (res_valid === 1'b1 && reset_edges <= 1) begin
      last_progress = cycle;
      result_cycles.push_back(cycle);
      result_seen = 1'b1;
      if (jobs_inside.size() == 0 || jobs_inside[0].due < 0)
        fail($sformatf("res_valid with no job outstanding (res_data %s)", result_text(res_data)));
      else if (jobs_inside[0].due > cycle)
        fail($sformatf("res_valid with no job due: %s job %0d (N=%0d) is due in %0d cycles (res_data %s)",
                       case_name, jobs_inside[0].job, jobs_inside[0].n, jobs_inside[0].due - cycle,
                       result_text(res_data)));
      else begin
        if (jobs_inside[0].due != cycle)
          fail($sformatf("%s job %0d (N=%0d): res_valid %0d cycles after its last luma beat, expected %0d",
                         case_name, jobs_inside[0].job, jobs_inside[0].n, cycle - jobs_inside[0].last_luma_cycle,
                         result_latency(jobs_inside[0].n)));
        check_result(jobs_inside[0], res_data);
        void'(jobs_inside.pop_front());
      end
    end else if (rst_n) begin
      if (compute_settled && res_valid !== 1'b0)
        fail("res_valid is unknown");
      foreach (jobs_inside[i])
        if (jobs_inside[i].due == cycle && !jobs_inside[i].missed) begin
          jobs_inside[i].missed = 1'b1;
          fail($sformatf("%s job %0d (N=%0d): no res_valid %0d cycles after its last luma beat",
                         case_name, jobs_inside[i].job, jobs_inside[i].n, result_latency(jobs_inside[i].n)));
        end
    end

    // res_data holds between results
    if (result_seen && res_valid !== 1'b1 && rst_n && !rst_low_before && res_data !== previous_result)
      fail($sformatf("res_data changed between results, %h to %h", previous_result, res_data));
    previous_result = res_data;

    // Compute reset
    if (!rst_n) begin
      if (reset_edges >= 3 && job_ready !== 1'b0)
        fail("job_ready is not low while rst_n is low");
      if (reset_edges >= 3 && res_valid !== 1'b0)
        fail("res_valid is not low while rst_n is low");
      foreach (jobs_inside[i]) begin
        jobs_dropped++;
        if (jobs_inside[i].job >= 0 && jobs_inside[i].job < job_outcome.size())
          job_outcome[jobs_inside[i].job] = OUTCOME_DROPPED;
      end
      jobs_inside.delete();
      frame_remaining     = 0;
      section             = SECTION_HEADER;
      section_beats       = 0;
      headers_since_reset = 0;
      results_since_reset = 0;
      settle_edges        = 0;
      compute_settled     = 1'b0;
    end else begin
      if (rst_low_before) begin
        if (job_ready !== 1'b0)
          fail("job_ready is not low at the first edge after rst_n rises");
        if (job_valid === 1'b1)
          release_offers++;
      end
      if (settle_edges < 4)
        settle_edges++;
      else
        compute_settled = 1'b1;
      if (compute_settled && job_ready !== 1'b0 && job_ready !== 1'b1)
        fail("job_ready is unknown");

      // Stream rule on the source
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && !rst_low_before &&
          (job_valid !== 1'b1 || job_data !== previous_data))
        fail("job_data or job_valid changed while job_valid was high and job_ready low");

      if (job_valid === 1'b1 && job_ready === 1'b1)
        accept_beat();
    end
    previous_valid = job_valid;
    previous_ready = job_ready;
    previous_data  = job_data;
    rst_low_before = !rst_n;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int AHB_OPS = 16;

  logic [3:0]  op_sel         [AHB_OPS];
  logic        op_write       [AHB_OPS];
  logic [11:0] op_addr        [AHB_OPS];
  logic [2:0]  op_size        [AHB_OPS];
  logic [31:0] op_wdata       [AHB_OPS];
  bit          op_modify      [AHB_OPS];
  int          op_other_waits [AHB_OPS];
  logic [31:0] op_rdata       [AHB_OPS];
  logic        op_error       [AHB_OPS];
  int          op_count = 0;
  bit          ahb_busy = 1'b0;

  task automatic ahb_lock();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    op_count = 0;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  // Transfers to other slaves use another select bit; 'modify' writes the
  // previous read data XOR the given value.
  function automatic void ahb_add(bit write, logic [11:0] address, logic [31:0] value,
                                  logic [2:0] size = 3'd2, logic [3:0] sel = 4'b0001,
                                  bit modify = 1'b0, int other_waits = 0);
    op_sel[op_count]         = sel;
    op_write[op_count]       = write;
    op_addr[op_count]        = address;
    op_size[op_count]        = size;
    op_wdata[op_count]       = value;
    op_modify[op_count]      = modify;
    op_other_waits[op_count] = other_waits;
    op_rdata[op_count]       = 'x;
    op_error[op_count]       = 1'bx;
    op_count++;
  endfunction

  task automatic drive_address(int index);
    ahb_in_sel    = op_sel[index];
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
    op_rdata[index] = ahb_rsp_hrdata;
    op_error[index] = ahb_rsp_hresp;
    transfers_done++;
    last_progress = cycle;
    if (!op_sel[index][0])
      return;
    if (ahb_rsp_hresp === 1'b0) begin
      if (waits != 0)
        fail($sformatf("OKAY to %s 0x%03h after %0d wait states",
                       op_write[index] ? "write" : "read", op_addr[index], waits));
    end else if (ahb_rsp_hresp === 1'b1) begin
      if (waits != 1 || !error_cycle)
        fail($sformatf("ERROR to %s 0x%03h not the two-cycle response (%0d wait states)",
                       op_write[index] ? "write" : "read", op_addr[index], waits));
    end else
      fail($sformatf("hresp unknown at the end of a transfer to 0x%03h", op_addr[index]));
  endfunction

  // Runs the listed transfers back to back; the caller holds the lock.
  // One process owns the master, so that the simulator builds its loop
  // once and not at every call.
  bit ahb_start = 1'b0;
  bit ahb_done  = 1'b0;

  task automatic ahb_run();
    ahb_done  = 1'b0;
    ahb_start = 1'b1;
    wait (ahb_done);
  endtask

  // The master samples at rising edges and drives at falling ones, so no
  // input of the block changes in the time step of an edge it samples.
  initial begin : master
    int address_op;
    int data_op;
    int waits;
    bit error_cycle;
    bit finished;

    forever begin
      wait (ahb_start);
      ahb_start = 1'b0;
      @(negedge hclk);
      drive_address(0);
      address_op  = 0;
      data_op     = -1;
      waits       = 0;
      error_cycle = 1'b0;
      finished    = 1'b0;
      while (!finished) begin
        @(posedge hclk);
        if (ahb_in_hready === 1'b1) begin
          if (data_op >= 0)
            complete_op(data_op, waits, error_cycle);
          data_op     = address_op;
          address_op  = (address_op >= 0 && address_op + 1 < op_count) ? address_op + 1 : -1;
          waits       = 0;
          error_cycle = 1'b0;
          @(negedge hclk);
          other_data_phase = data_op >= 0 && !op_sel[data_op][0];
          other_ready      = !(data_op >= 0 && !op_sel[data_op][0] && op_other_waits[data_op] > 0);
          if (data_op >= 0 && op_write[data_op])
            ahb_in_hwdata = (op_modify[data_op] && data_op > 0) ? op_rdata[data_op - 1] ^ op_wdata[data_op]
                                                                : op_wdata[data_op];
          else
            ahb_in_hwdata = random_word();
          if (address_op >= 0)
            drive_address(address_op);
          else
            drive_idle();
          finished = data_op < 0;
        end else begin
          waits++;
          if (ahb_rsp_hresp === 1'b1)
            error_cycle = 1'b1;
          if (waits > 32) begin
            fail($sformatf("bus held by hready low for %0d cycles", waits));
            @(negedge hclk);
            other_data_phase = 1'b0;
            drive_idle();
            finished = 1'b1;
          end else if (data_op >= 0 && !op_sel[data_op][0] && waits >= op_other_waits[data_op]) begin
            @(negedge hclk);
            other_ready = 1'b1;
          end
        end
      end
      ahb_done = 1'b1;
    end
  end

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value, output logic error,
                          input logic [2:0] size = 3'd2);
    ahb_lock();
    ahb_add(1'b0, address, 32'd0, size);
    ahb_run();
    value = op_rdata[0];
    error = op_error[0];
    ahb_unlock();
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, output logic error,
                           input logic [2:0] size = 3'd2);
    ahb_lock();
    ahb_add(1'b1, address, value, size);
    ahb_run();
    error = op_error[0];
    ahb_unlock();
  endtask

  // Idle bus noise, so that the feedthrough sees every bit move
  always @(negedge hclk)
    if (!ahb_busy) begin
      logic [3:0] sel;
      sel = 4'(random_word());
      ahb_in_sel    = sel;
      ahb_in_htrans = sel[0] ? 2'b00 : 2'(random_word());
      ahb_in_haddr  = 12'(random_word());
      ahb_in_hwrite = random_word() > 32'h8000_0000;
      ahb_in_hsize  = 3'(random_word());
      ahb_in_hwdata = random_word();
    end

  // ==========================================================================
  // Register shadow and checked accesses
  // ==========================================================================

  logic [31:0] shadow [REGISTERS];

  function automatic void shadow_reset();
    for (int i = 0; i < REGISTERS; i++)
      shadow[i] = RESET_VALUE[i];
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] value);
    int index;
    index = register_index(address);
    if (index >= 0 && is_config_register(index))
      shadow[index] = value & WRITE_MASK[index];
  endfunction

  task automatic write_okay(logic [11:0] address, logic [31:0] value);
    logic error;
    ahb_write(address, value, error);
    if (error !== 1'b0)
      fail($sformatf("write 0x%08h to 0x%03h: response %b, expected OKAY", value, address, error));
    shadow_write(address, value);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    logic        error;
    ahb_read(address, value, error);
    if (error !== 1'b0)
      fail($sformatf("%s: read 0x%03h response %b, expected OKAY", what, address, error));
    else if (value !== want)
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, value, want));
  endtask

  // Every configuration register and ID against the shadow
  task automatic check_registers(string what);
    for (int i = 0; i <= 6; i++)
      read_expect(12'(4 * i), shadow[i], {what, " ", REGISTER_NAME[i]});
  endtask

  // Polls STATUS until an OKAY read shows cfg_pending low
  task automatic wait_config_idle(string what);
    logic [31:0] value;
    logic        error;
    for (int poll = 0; poll < 400; poll++) begin
      ahb_read(ADDR_STATUS, value, error);
      if (error === 1'b0 && value[31:2] !== 30'd0)
        fail($sformatf("%s: STATUS 0x%08h has bits above 1 set", what, value));
      if (error === 1'b0 && value[STATUS_CFG_PENDING] === 1'b0)
        return;
    end
    fail($sformatf("%s: cfg_pending still set after 400 polls (STATUS 0x%08h, response %b)", what, value, error));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // hresetn rises inside the address phase that the master drives at the
  // same falling edge
  bit release_armed = 1'b0;

  always @(negedge hclk)
    if (release_armed) begin
      release_armed = 1'b0;
      #(0.2 * HCLK_PERIOD) hresetn = 1'b1;
    end

  // Transfers during the pulse and in the first cycle after it must end in
  // the two-cycle ERROR. The last one is placed in its address phase before
  // hresetn rises, so the first edge after the rise samples it.
  task automatic fabric_reset_sequence();
    fabric_resets++;
    ahb_lock();
    @(posedge hclk);
    #(0.3 * HCLK_PERIOD) hresetn = 1'b0;
    repeat (2) @(posedge hclk);

    ahb_add(1'b0, ADDR_ID, 32'd0);
    ahb_add(1'b1, ADDR_CAND_MASK, 32'h0000_0000);
    ahb_add(1'b0, ADDR_CAND_MASK, 32'd0);
    ahb_run();
    for (int i = 0; i < 3; i++)
      if (op_error[i] !== 1'b1)
        fail($sformatf("transfer %0d to 0x%03h while hresetn is low: response %b, expected ERROR",
                       i, op_addr[i], op_error[i]));

    op_count = 0;
    ahb_add(1'b0, ADDR_ID, 32'd0);
    release_armed = 1'b1;
    ahb_run();
    if (op_error[0] !== 1'b1)
      fail($sformatf("read of ID in the first cycle after hresetn rises: response %b, expected ERROR", op_error[0]));
    ahb_unlock();

    shadow_reset();
    wait_config_idle("fabric reset");
    check_registers("after fabric reset");
  endtask

  // The source goes on with the beats of the current job while a fabric
  // reset runs, and waits for it before a header, a write or another reset.
  bit fabric_reset_request = 1'b0;
  bit fabric_reset_busy    = 1'b0;

  initial begin : fabric_reset_process
    forever begin
      wait (fabric_reset_request);
      fabric_reset_request = 1'b0;
      fabric_reset_sequence();
      fabric_reset_busy = 1'b0;
    end
  end

  // rst_n alone; STATUS and the configuration are read while it is low
  task automatic compute_reset_pulse(string where);
    logic [31:0] value;
    logic        error;

    #(0.2 * clk_period) rst_n = 1'b0;
    resets_applied++;
    note($sformatf("rst_n pulsed %s", where));
    repeat (4) @(posedge hclk);
    ahb_read(ADDR_STATUS, value, error);
    if (error !== 1'b0 || value[STATUS_COMPUTE_RESET] !== 1'b1)
      fail($sformatf("STATUS while rst_n is low: 0x%08h, response %b, expected compute_reset 1 and OKAY", value, error));
    read_expect(ADDR_CAND_MASK, shadow[1], "CAND_MASK while rst_n is low");
    @(negedge clk);
    #(0.2 * clk_period) rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Job source
  // ==========================================================================

  bit stalls          = 1'b0;
  bit driver_done     = 1'b0;
  int writes_done     = 0;
  int position        = 0;

  // The source drives at falling edges and samples job_ready at rising ones
  task automatic source_idle();
    @(negedge clk);
    job_valid = 1'b0;
    job_data  = {random_word(), random_word(), random_word(), random_word()};
    drive_job = -1;
  endtask

  task automatic send_beat(logic [127:0] beat, int job);
    if (stalls && random_below(4) == 0) begin
      source_idle();
      repeat (1 + random_below(6))
        @(posedge clk);
    end
    @(negedge clk);
    job_valid = 1'b1;
    job_data  = beat;
    drive_job = job;
    do
      @(posedge clk);
    while (job_ready !== 1'b1);
  endtask

  // Before the case's first fabric reset: one write with its copy finished,
  // a fabric reset, then two writes whose copy is still in flight when the
  // case's own reset falls. No header is accepted in between, so the model
  // results stay valid.
  // Beats without bit 127 where a header is expected are dropped by the
  // block and skipped by the model, so they can go between any two jobs.
  int strays_inserted = 0;

  function automatic void insert_stray_beats();
    logic [127:0] stray;
    for (int i = commands.size() - 1; i >= 0; i--)
      if (commands[i].kind == COMMAND_BEAT && commands[i].data[127] && random_below(3) == 0)
        repeat (1 + random_below(3)) begin
          stray = {random_word(), random_word(), random_word(), random_word()};
          stray[127] = 1'b0;
          commands.insert(i, '{kind: COMMAND_BEAT, data: stray, job: -1});
          strays_inserted++;
        end
  endfunction

  function automatic void inject_writes_before_reset();
    foreach (commands[i])
      if (commands[i].kind == COMMAND_RESET) begin
        commands.insert(i, '{kind: COMMAND_WRITE, data: {84'd0, ADDR_CODING_BITS, 32'h0707_0707}, job: WRITE_NO_WAIT});
        commands.insert(i, '{kind: COMMAND_WRITE, data: {84'd0, ADDR_JOINT_CTRL, 32'h0000_0001}, job: WRITE_NO_WAIT});
        commands.insert(i, '{kind: COMMAND_RESET, data: '0, job: 0});
        commands.insert(i, '{kind: COMMAND_WRITE, data: {84'd0, ADDR_CAND_MASK, 32'h0000_0015}, job: WRITE_INJECTED});
        return;
      end
    fail("the case has no fabric reset to add writes before");
  endfunction

  task automatic run_stimulus();
    driver_done = 1'b0;
    @(posedge clk);
    for (position = 0; position < commands.size(); position++) begin
      if (fabric_reset_busy && (commands[position].kind != COMMAND_BEAT ||
                                commands[position].data[127] || commands[position].job < 0)) begin
        if (job_valid)
          source_idle();
        wait (!fabric_reset_busy);
        @(posedge clk);
      end
      case (commands[position].kind)
        COMMAND_BEAT:
          send_beat(commands[position].data, commands[position].job);
        COMMAND_WRITE: begin
          if (job_valid)
            source_idle();
          write_okay(commands[position].data[43:32], commands[position].data[31:0]);
          if (commands[position].job != WRITE_NO_WAIT)
            wait_config_idle($sformatf("write 0x%08h to 0x%03h", commands[position].data[31:0],
                                       commands[position].data[43:32]));
          if (commands[position].job == WRITE_FROM_CASE)
            writes_done++;
          @(posedge clk);
        end
        COMMAND_RESET: begin
          fabric_reset_busy    = 1'b1;
          fabric_reset_request = 1'b1;
        end
        default: ;
      endcase
    end
    source_idle();
    wait (!fabric_reset_busy);
    driver_done = 1'b1;
  endtask

  // Waits for every outstanding result, then for a quiet stretch. While a
  // result is still far off, JOB_COUNT is read once with its two halves
  // different.
  bit counts_in_flight = 1'b0;

  task automatic drain();
    int waited;
    waited = 0;
    while (jobs_inside.size() > 0 && waited < 6000) begin
      @(posedge clk);
      waited++;
      if (!counts_in_flight && jobs_inside.size() > 0 && jobs_inside[0].due > cycle + 60 &&
          cycle - last_count_change > 100) begin
        counts_in_flight = 1'b1;
        read_expect(ADDR_JOB_COUNT, {16'(results_since_reset), 16'(headers_since_reset)},
                    "JOB_COUNT with a job inside");
      end
    end
    if (jobs_inside.size() > 0)
      fail($sformatf("%0d jobs still without a result at the end", jobs_inside.size()));
    repeat (300)
      @(posedge clk);
  endtask

  // Every job of the case has its result, or was dropped by a compute reset
  task automatic check_outcomes(bit resets_expected);
    int waiting;
    waiting = 0;
    foreach (job_outcome[i]) begin
      if (job_outcome[i] == OUTCOME_LOADED)
        fail($sformatf("%s job %0d: no result", case_name, i));
      if (job_outcome[i] == OUTCOME_WAITING)
        waiting++;
      if (!resets_expected && job_outcome[i] != OUTCOME_RESULT)
        fail($sformatf("%s job %0d: no result (outcome %0d)", case_name, i, job_outcome[i]));
    end
    if (waiting > 0)
      note($sformatf("%0d jobs lost their header to a compute reset", waiting));
  endtask

  // JOB_COUNT and STATUS once the block is quiet
  task automatic check_counters(string what);
    repeat (20)
      @(posedge hclk);
    read_expect(ADDR_JOB_COUNT, {16'(results_since_reset), 16'(headers_since_reset)}, {what, " JOB_COUNT"});
    read_expect(ADDR_STATUS, 32'd0, {what, " STATUS"});
  endtask

  // ==========================================================================
  // Checks that run all the time
  // ==========================================================================

  // Feedthrough of the AHB request
  function automatic void check_feedthrough();
    logic [54:0] want;
    logic [54:0] seen;
    want = {ahb_in_haddr, ahb_in_htrans, ahb_in_hwrite, ahb_in_hsize, ahb_in_hwdata, ahb_in_hready,
            ahb_in_sel[0], ahb_in_sel[3:1]};
    seen = {ahb_out_haddr, ahb_out_htrans, ahb_out_hwrite, ahb_out_hsize, ahb_out_hwdata, ahb_out_hready,
            ahb_out_sel};
    feedthrough_checks++;
    if (seen !== want)
      fail($sformatf("ahb_out differs from ahb_in: out %014h, expected %014h", seen, want));
  endfunction

  // Sampled away from the edges at which the bench drives and the block
  // updates, twice in every fabric cycle
  always @(posedge hclk) begin
    #(0.12 * HCLK_PERIOD);
    check_feedthrough();
  end

  always @(negedge hclk) begin
    #(0.12 * HCLK_PERIOD);
    check_feedthrough();
  end

  // Slave response outside its own data phases
  bit our_data_phase   = 1'b0;
  bit read_data_phase  = 1'b0;
  int fabric_edges     = 0;
  bit fabric_started   = 1'b0;

  always @(posedge hclk) begin
    if (fabric_started && fabric_edges >= 4) begin
      if (!our_data_phase && (ahb_rsp_hreadyout !== 1'b1 || ahb_rsp_hresp !== 1'b0))
        fail($sformatf("slave response hreadyout %b hresp %b with no transfer of its own",
                       ahb_rsp_hreadyout, ahb_rsp_hresp));
      if (!(our_data_phase && read_data_phase) && ahb_rsp_hrdata !== 32'd0)
        fail($sformatf("hrdata 0x%08h outside the data phase of a read", ahb_rsp_hrdata));
    end
    if (ahb_in_hready === 1'b1) begin
      our_data_phase  = ahb_in_sel[0] === 1'b1 && ahb_in_htrans[1] === 1'b1;
      read_data_phase = ahb_in_hwrite === 1'b0;
    end
    if (!hresetn)
      fabric_edges = 0;
    else if (fabric_edges < 4)
      fabric_edges++;
  end

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  real watchdog_ns = 200000.0;

  always #1000
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: simulation passed %0.0f ns", watchdog_ns));
      finish_bench();
    end

  always @(posedge clk)
    if (cycle - last_progress > 30000) begin
      fail("no beat, result or transfer for 30000 cycles");
      finish_bench();
    end

  // Simulated time of a case at full rate, with room for stalls and resets
  function automatic real case_time_ns();
    real cycles;
    cycles = 20000.0;
    foreach (job_size[i])
      cycles += 3.0 * (job_beats(job_size[i]) + engine_cycles(job_size[i]) + 100);
    foreach (commands[i])
      if (commands[i].kind != COMMAND_BEAT)
        cycles += 1000.0;
    return cycles * clk_period;
  endfunction

  // ==========================================================================
  // Register test
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic        error;
    logic [11:0] address;
    logic [31:0] patterns [5];
    logic [11:0] unlisted [7];

    // Reset values
    for (int i = 0; i < REGISTERS; i++)
      read_expect(12'(4 * i), RESET_VALUE[i], {"reset value of ", REGISTER_NAME[i]});
    unlisted = '{12'h024, 12'h028, 12'h040, 12'h1FC, 12'h404, 12'h800, 12'hFFC};
    foreach (unlisted[i])
      read_expect(unlisted[i], 32'd0, "unlisted address");

    // Write and read back every RW register
    for (int i = 1; i <= 6; i++) begin
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, random_word()};
      address = 12'(4 * i);
      foreach (patterns[p]) begin
        write_okay(address, patterns[p]);
        read_expect(address, patterns[p] & WRITE_MASK[i], {"write and read of ", REGISTER_NAME[i]});
      end
      check_registers({"after writes to ", REGISTER_NAME[i]});
    end
    wait_config_idle("register writes");

    // cfg_pending rises with a write and falls once copied
    write_okay(ADDR_CAND_MASK, 32'h0000_0123);
    ahb_read(ADDR_STATUS, value, error);
    if (error !== 1'b0 || value !== 32'h0000_0002)
      fail($sformatf("STATUS after a write: 0x%08h, response %b, expected cfg_pending 1", value, error));
    wait_config_idle("cfg_pending after a write");
    read_expect(ADDR_STATUS, 32'd0, "STATUS once copied");

    // Read-only and unlisted writes are ignored with OKAY
    write_okay(ADDR_ID, 32'h0000_0000);
    write_okay(ADDR_STATUS, 32'hFFFF_FFFF);
    write_okay(ADDR_JOB_COUNT, 32'hFFFF_FFFF);
    foreach (unlisted[i])
      write_okay(unlisted[i], 32'hFFFF_FFFF);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    read_expect(ADDR_JOB_COUNT, 32'd0, "JOB_COUNT after a write");
    foreach (unlisted[i])
      read_expect(unlisted[i], 32'd0, "unlisted address after a write");
    check_registers("after read-only writes");

    // Write directly followed by a read of the same register
    for (int i = 1; i <= 6; i++) begin
      pattern = random_word() | 32'h0000_0001;
      ahb_lock();
      ahb_add(1'b1, 12'(4 * i), pattern);
      ahb_add(1'b0, 12'(4 * i), 32'd0);
      ahb_run();
      value = op_rdata[1];
      error = op_error[1];
      ahb_unlock();
      shadow_write(12'(4 * i), pattern);
      if (error !== 1'b0 || value !== shadow[i])
        fail($sformatf("read right after a write of %s: 0x%08h, expected 0x%08h", REGISTER_NAME[i], value, shadow[i]));
    end
    check_registers("after back-to-back writes and reads");

    // Two writes in consecutive transfers, the second one stays
    ahb_lock();
    ahb_add(1'b1, ADDR_MODE_BITS1, 32'h0102_0304);
    ahb_add(1'b1, ADDR_MODE_BITS1, 32'h0A0B_0C0D);
    ahb_add(1'b0, ADDR_MODE_BITS1, 32'd0);
    ahb_run();
    value = op_rdata[2];
    ahb_unlock();
    shadow_write(ADDR_MODE_BITS1, 32'h0A0B_0C0D);
    if (value !== shadow[4])
      fail($sformatf("second of two writes: MODE_BITS1 read 0x%08h, expected 0x%08h", value, shadow[4]));

    // Read-modify-write by back-to-back transfers
    ahb_lock();
    ahb_add(1'b1, ADDR_CODING_BITS, 32'h1122_3344);
    ahb_add(1'b0, ADDR_CODING_BITS, 32'd0);
    ahb_add(1'b1, ADDR_CODING_BITS, 32'h0000_0F00, 3'd2, 4'b0001, 1'b1);
    ahb_add(1'b0, ADDR_CODING_BITS, 32'd0);
    ahb_run();
    ahb_unlock();
    shadow_write(ADDR_CODING_BITS, (32'h1122_3344 & WRITE_MASK[6]) ^ 32'h0000_0F00);
    if (op_rdata[1] !== (32'h1122_3344 & WRITE_MASK[6]))
      fail($sformatf("read of a read-modify-write: 0x%08h, expected 0x%08h", op_rdata[1], 32'h1122_3344 & WRITE_MASK[6]));
    if (op_rdata[3] !== shadow[6])
      fail($sformatf("after a read-modify-write CODING_BITS read 0x%08h, expected 0x%08h", op_rdata[3], shadow[6]));
    wait_config_idle("pipelined writes");

    // Byte and halfword transfers get ERROR and change nothing
    for (int size = 0; size < 2; size++)
      for (int i = 1; i <= 6; i += 5) begin
        address = 12'(4 * i);
        ahb_write(address, ~shadow[i], error, 3'(size));
        if (error !== 1'b1)
          fail($sformatf("write of size %0d to %s: response %b, expected ERROR", size, REGISTER_NAME[i], error));
        ahb_read(address, value, error, 3'(size));
        if (error !== 1'b1)
          fail($sformatf("read of size %0d from %s: response %b, expected ERROR", size, REGISTER_NAME[i], error));
      end
    check_registers("after byte and halfword transfers");
    read_expect(ADDR_STATUS, 32'd0, "STATUS after byte and halfword transfers");

    // Transfers to the other slaves of the column, with wait states there
    ahb_lock();
    ahb_add(1'b1, ADDR_CAND_MASK, 32'h0000_0000, 3'd2, 4'b0010, 1'b0, 2);
    ahb_add(1'b0, ADDR_CAND_MASK, 32'd0);
    ahb_add(1'b1, ADDR_JOINT_CTRL, 32'h0000_0000, 3'd2, 4'b1000, 1'b0, 1);
    ahb_add(1'b1, ADDR_MODE_BITS2, 32'h0000_0000, 3'd2, 4'b0100);
    ahb_add(1'b0, ADDR_JOINT_CTRL, 32'd0);
    ahb_run();
    ahb_unlock();
    if (op_rdata[1] !== shadow[1] || op_error[1] !== 1'b0)
      fail($sformatf("CAND_MASK after a write to another slave: 0x%08h, expected 0x%08h", op_rdata[1], shadow[1]));
    if (op_rdata[4] !== shadow[2] || op_error[4] !== 1'b0)
      fail($sformatf("JOINT_CTRL after a write to another slave: 0x%08h, expected 0x%08h", op_rdata[4], shadow[2]));
    check_registers("after transfers to other slaves");

    // Defaults again by back-to-back writes, the first of two to CAND_MASK
    // overwritten at once, then jobs that must see the defaults
    ahb_lock();
    ahb_add(1'b1, ADDR_CAND_MASK, 32'h0000_0001);
    for (int i = 1; i <= 6; i++)
      ahb_add(1'b1, 12'(4 * i), RESET_VALUE[i]);
    ahb_run();
    for (int i = 0; i < op_count; i++)
      if (op_error[i] !== 1'b0)
        fail($sformatf("back-to-back write %0d of the defaults: response %b", i, op_error[i]));
    ahb_unlock();
    shadow_reset();
    wait_config_idle("defaults restored");
    check_registers("defaults restored");
  endtask

  // ==========================================================================
  // Compute reset points
  // ==========================================================================

  // Waits at falling edges, where the monitor is settled, for job 'ordinal'
  // (counted in accepted headers) to reach 'beats' beats of 'in_section'.
  task automatic reset_in_section(int ordinal, int in_section, int beats, string where);
    forever begin
      @(negedge clk);
      #(0.1 * clk_period);
      if (driver_done) begin
        fail($sformatf("compute reset point not reached: %s", where));
        return;
      end
      if (headers_total > ordinal) begin
        fail($sformatf("compute reset point passed: %s", where));
        return;
      end
      if (headers_total == ordinal && frame_remaining > 0 && section == in_section && section_beats >= beats)
        break;
    end
    compute_reset_pulse(where);
  endtask

  task automatic reset_with_results_pending(int ordinal, int delay, string where);
    forever begin
      @(negedge clk);
      #(0.1 * clk_period);
      if (driver_done || headers_total > ordinal) begin
        fail($sformatf("compute reset point not reached: %s", where));
        return;
      end
      if (headers_total == ordinal && frame_remaining == 0 && jobs_inside.size() > 0)
        break;
    end
    repeat (delay)
      @(negedge clk);
    #(0.1 * clk_period);
    if (jobs_inside.size() == 0)
      fail($sformatf("no result pending at %s", where));
    compute_reset_pulse(where);
  endtask

  task automatic reset_header_offered(int ordinal, string where);
    forever begin
      @(negedge clk);
      #(0.1 * clk_period);
      if (driver_done || headers_total > ordinal) begin
        fail($sformatf("compute reset point not reached: %s", where));
        return;
      end
      if (headers_total == ordinal && frame_remaining == 0 && job_valid === 1'b1 && job_data[127] === 1'b1)
        break;
    end
    compute_reset_pulse(where);
  endtask

  // Configuration after a compute reset is the one written before it
  task automatic after_compute_reset();
    wait (rst_n === 1'b1);
    check_registers("after compute reset");
  endtask

  task automatic compute_reset_schedule();
    int jobs;
    int step;
    jobs = job_size.size();
    step = (jobs - 2) / 6;
    if (step < 2)
      step = 2;
    reset_in_section(1 * step, SECTION_HEADER, 1, "right after a header");
    after_compute_reset();
    reset_in_section(2 * step, SECTION_NEIGHBOURS, 3, "in the neighbours");
    after_compute_reset();
    reset_in_section(3 * step, SECTION_ORIGINALS, 2, "in the originals");
    after_compute_reset();
    reset_in_section(4 * step, SECTION_LUMA, 5, "in the luma");
    after_compute_reset();
    reset_with_results_pending(5 * step, 40, "with a result pending");
    after_compute_reset();
    reset_header_offered(6 * step, "with a header offered");
    after_compute_reset();
  endtask

  // In mid-traffic once two configuration writes have been made
  task automatic reset_after_writes(int count);
    int ordinal;
    wait (writes_done >= count || driver_done);
    if (writes_done < count) begin
      fail($sformatf("the case has fewer than %0d configuration writes", count));
      return;
    end
    ordinal = headers_total + 1;
    reset_in_section(ordinal, SECTION_NEIGHBOURS, 5, $sformatf("after %0d configuration writes", count));
    after_compute_reset();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic release_resets(bit read_status);
    #(20.13) hresetn = 1'b1;
    fabric_started = 1'b1;
    if (read_status) begin
      repeat (6)
        @(posedge hclk);
      read_expect(ADDR_STATUS, 32'h0000_0003, "STATUS with rst_n low");
    end
    #(10.21) rst_n = 1'b1;
    wait_config_idle("start");
  endtask

  task automatic report_throughput();
    longint gap;
    longint largest;
    largest = 0;
    for (int i = 3; i < result_cycles.size(); i++) begin
      gap = result_cycles[i] - result_cycles[i - 1];
      if (gap > largest)
        largest = gap;
    end
    foreach (job_size[i])
      if (job_size[i] != 16)
        fail($sformatf("workload job %0d is %0dx%0d", i, job_size[i], job_size[i]));
    if (result_cycles.size() < 5)
      fail($sformatf("workload gave %0d results, too few for a steady state", result_cycles.size()));
    if (largest > SUSTAINED_CYCLES_16X16)
      fail($sformatf("16x16 jobs at full rate: %0d cycles between results, more than the sustained %0d",
                     largest, SUSTAINED_CYCLES_16X16));
    $display("FIGURE job_cycles_16x16 %0d", largest);
  endtask

  bit traffic_start  = 1'b0;
  bit schedule_busy   = 1'b0;
  bit compute_resets  = 1'b0;
  bit write_resets    = 1'b0;

  initial begin : driver
    wait (traffic_start);
    run_stimulus();
  end

  initial begin : reset_schedule
    wait (traffic_start);
    schedule_busy = 1'b1;
    if (compute_resets)
      compute_reset_schedule();
    if (write_resets)
      reset_after_writes(2);
    schedule_busy = 1'b0;
  end

  initial begin : main
    int    seed;
    string case_to_run;
    bit    fabric_resets_expected;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = xorshift32(32'(seed) ^ 32'h2545_F491);
    shadow_reset();
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));

    fabric_resets_expected = 1'b0;
    case (test_name)
      "mix":           case_to_run = "mix";
      "stalls":        begin case_to_run = "mix"; stalls = 1'b1; end
      "workload":      case_to_run = "workload";
      "overlap":       case_to_run = "overlap";
      "edge":          case_to_run = "edge";
      "far_reference": case_to_run = "far_reference";
      "rst_compute":   begin case_to_run = "mix"; compute_resets = 1'b1; end
      "rst_fabric":    begin case_to_run = "fabric_reset"; fabric_resets_expected = 1'b1; end
      "config_reset":  begin case_to_run = "fabric_reset"; write_resets = 1'b1; end
      "regs":          case_to_run = "overlap";
      default: begin
        fail({"unknown test ", test_name});
        finish_bench();
      end
    endcase

    release_resets(test_name == "regs");
    if (test_name == "regs")
      test_registers();

    load_case(case_to_run);
    if (write_resets)
      inject_writes_before_reset();
    if (stalls)
      insert_stray_beats();
    watchdog_ns = $realtime + case_time_ns();
    traffic_start = 1'b1;
    wait (driver_done);
    wait (!schedule_busy);
    drain();
    check_outcomes(compute_resets || write_resets);
    check_counters("end");

    if (test_name == "workload")
      report_throughput();
    if (compute_resets) begin
      if (resets_applied < 6)
        fail($sformatf("%0d of 6 compute resets applied", resets_applied));
      if (release_offers < 4)
        fail($sformatf("a beat was offered at only %0d of the edges after rst_n rose", release_offers));
      if (jobs_dropped < 4)
        fail($sformatf("only %0d jobs dropped by compute resets", jobs_dropped));
    end
    if (fabric_resets_expected && fabric_resets == 0)
      fail("the case has no fabric reset");
    if ((fabric_resets_expected || write_resets) && beats_in_fabric_reset == 0)
      fail("no beat was accepted while hresetn was low");
    if (write_resets && (fabric_resets < 2 || resets_applied != 1))
      fail($sformatf("%0d fabric and %0d compute resets applied, expected 2 and 1", fabric_resets, resets_applied));
    if (!compute_resets && !write_resets && beats_dropped != strays_inserted)
      fail($sformatf("%0d beats dropped, %0d stray beats sent", beats_dropped, strays_inserted));
    if (results_checked == 0)
      fail("no result was checked");
    finish_bench();
  end

endmodule
