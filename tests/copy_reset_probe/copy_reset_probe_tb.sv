// ============================================================================
// copy_reset_probe_tb.sv : hresetn fall against each stage of a copy
// ============================================================================

`timescale 1ns/1ps

module copy_reset_probe_tb;

  import tumut_pkg::*;
  import tumut_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE  = 0.37;

  real  clk_phase = 0.0;
  logic clk       = 1'b0;
  logic hclk      = 1'b0;
  logic rst_n     = 1'b1;
  logic hresetn   = 1'b1;

  initial begin
    #0.05;
    rst_n   = 1'b0;
    hresetn = 1'b0;
  end

  initial begin
    void'($value$plusargs("clk_phase_ns=%f", clk_phase));
    #(clk_phase);
    forever #0.5 clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint clk_rises = 0;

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
    .ahb_in_hready     (ahb_rsp_hreadyout),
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
  // Trial record
  // ==========================================================================

  int    bench_errors = 0;
  int    trial_fails  = 0;
  int    trials       = 0;
  bit    trial_open   = 1'b0;
  string reasons      = "";
  real   progress     = 0.0;

  function automatic void bench_error(string reason);
    bench_errors++;
    $display("BENCH ERROR %s at %0.3f ns", reason, $realtime);
  endfunction

  function automatic void flag(string reason);
    if (!trial_open) begin
      bench_error(reason);
      return;
    end
    reasons = (reasons == "") ? reason : {reasons, ",", reason};
  endfunction

  // A hung handshake ends the run instead of passing by time-out
  always @(posedge hclk)
    if ($realtime - progress > 20000.0) begin
      bench_error("watchdog");
      $display("SUMMARY trials %0d failing %0d bench_errors %0d", trials, trial_fails, bench_errors);
      $finish;
    end

  // ==========================================================================
  // Configurations
  // ==========================================================================

  localparam logic [31:0] MASK_DC     = 32'h008;
  localparam logic [31:0] MASK_PLANAR = 32'h001;
  localparam logic [31:0] MASK_ALL    = 32'h7FF;

  // Ten bits for candidates 0 to 3, so that a copy that takes CAND_MASK
  // from one write and MODE_BITS0 from another shows in the costs
  localparam logic [31:0] BITS_WIDE   = 32'h0A0A0A0A;

  localparam int COPY_DEFAULT = 0;
  localparam int COPY_OLD     = 1;
  localparam int COPY_WRITTEN = 2;
  localparam int SIGNATURES   = 6;

  localparam string COPY_LETTER = "DOWabc";

  function automatic config_t config_of(logic [31:0] mask, logic [31:0] bits0);
    config_t value;
    value.cand_mask  = mask[10:0];
    value.joint_sign = RESET_VALUE[2][0];
    for (int c = 0; c < 4; c++) begin
      value.mode_bits[c]     = bits0[8*c +: 6];
      value.mode_bits[4 + c] = RESET_VALUE[4][8*c +: 6];
      value.coding_bits[c]   = RESET_VALUE[6][8*c +: 6];
    end
    for (int c = 0; c < 3; c++)
      value.mode_bits[8 + c] = RESET_VALUE[5][8*c +: 6];
    return value;
  endfunction

  logic [31:0] signature_mask [SIGNATURES] = '{MASK_ALL, MASK_DC, MASK_PLANAR, MASK_ALL, MASK_PLANAR, MASK_DC};
  logic [31:0] signature_bits [SIGNATURES] = '{RESET_VALUE[3], BITS_WIDE, BITS_WIDE, BITS_WIDE,
                                               RESET_VALUE[3], RESET_VALUE[3]};

  function automatic int copy_class(config_t value);
    for (int c = 0; c < SIGNATURES; c++)
      if (value === config_of(signature_mask[c], signature_bits[c]))
        return c;
    return -1;
  endfunction

  // Result of the calibration job under each configuration, tag removed
  logic [89:0] signature [SIGNATURES];

  function automatic int result_class(logic [95:0] data);
    for (int c = 0; c < SIGNATURES; c++)
      if (data[95:6] === signature[c])
        return c;
    return -1;
  endfunction

  function automatic string letter(int c);
    return (c < 0) ? "?" : COPY_LETTER.substr(c, c);
  endfunction

  // ==========================================================================
  // Job stream
  // ==========================================================================

  localparam int JOB_BEATS   = 30;
  localparam int JOBS_KEPT   = 32;

  // 4 x 4 jobs with flat content and no neighbours available, so that a
  // mask with one candidate decides the first entry of the result
  function automatic logic [127:0] job_beat(int tag, int index);
    logic [127:0] beat;
    beat = '0;
    if (index == 0) begin
      beat[127]   = 1'b1;
      beat[1:0]   = 2'd0;
      beat[8:2]   = 7'd18;
      beat[24:9]  = 16'h0100;
      beat[30:25] = 6'(tag);
    end else if (index <= 17) begin
      beat = {{6{16'd512}}, 16'd520, 16'd500};
    end else if (index <= 21) begin
      beat = {{4{16'(600 + 3 * (index - 18))}}, {4{16'(480 + 5 * (index - 18))}}};
    end else begin
      beat = {8{16'(500 + 7 * (index - 22))}};
    end
    return beat;
  endfunction

  typedef struct {
    int          tag;
    longint      header_edge;
    real         header_time;
    bit          complete;
    logic [95:0] data;
    int          results;
  } job_t;

  job_t jobs[$];
  bit   stream_on  = 1'b0;
  int   beat_index = 0;
  int   stream_tag = 1;

  always @(negedge clk)
    if (stream_on) begin
      job_valid = 1'b1;
      job_data  = job_beat(stream_tag, beat_index);
    end

  function automatic void beat_taken();
    job_t job;
    if (beat_index == 0) begin
      job.tag         = stream_tag;
      job.header_edge = clk_rises;
      job.header_time = $realtime;
      job.complete    = 1'b0;
      job.data        = 'x;
      job.results     = 0;
      jobs.push_back(job);
      if (jobs.size() > JOBS_KEPT)
        void'(jobs.pop_front());
    end
    if (beat_index == JOB_BEATS - 1) begin
      jobs[$].complete = 1'b1;
      beat_index = 0;
      stream_tag = (stream_tag % 60) + 1;
    end else begin
      beat_index++;
    end
  endfunction

  // A result belongs to the oldest job with its tag and no result yet
  function automatic void result_taken(logic [95:0] data);
    int found;
    found = -1;
    for (int i = jobs.size() - 1; i >= 0; i--)
      if (jobs[i].tag == int'(data[5:0]) && jobs[i].results == 0 && jobs[i].complete)
        found = i;
    if (found < 0) begin
      flag("result_without_job");
      return;
    end
    jobs[found].results++;
    jobs[found].data = data;
  endfunction

  // ==========================================================================
  // Crossing observer
  // ==========================================================================

  typedef struct {
    real time_ns;
    int  copy;
  } take_t;

  take_t  takes[$];
  bit     armed         = 1'b0;
  bit     arrived       = 1'b0;
  real    write_time    = -1.0;
  real    fall_time     = -1.0;
  real    rise_time     = -1.0;
  real    arrival_time  = -1.0;
  longint arrival_edge  = -1;
  real    default_time  = -1.0;
  real    last_clk_rise = -1.0;
  string  stage         = "";
  string  copy_letters  = "";

  // Copy in effect in clk, taken at the edge after it changed
  always @(posedge clk) begin
    clk_rises++;
    last_clk_rise = $realtime;
    if (armed && arrived && $realtime == arrival_time)
      bench_error("fall_on_clk_edge");
    if (job_valid === 1'b1 && job_ready === 1'b1)
      beat_taken();
    if (res_valid === 1'b1)
      result_taken(res_data);
    // The time goes through a real variable because inside the struct
    // pattern the simulator truncated $realtime to whole nanoseconds
    if (dut.u_ahb_regs.config_take === 1'b1 && dut.compute_rst_n === 1'b1) begin
      take_t take;
      take.time_ns = $realtime;
      take.copy    = copy_class(dut.u_ahb_regs.config_hold);
      takes.push_back(take);
      if (takes.size() > 64)
        void'(takes.pop_front());
      if (arrived && default_time < 0.0 && takes[$].copy == COPY_DEFAULT)
        default_time = $realtime;
    end
    if (arrived && clk_rises >= arrival_edge + 2) begin
      string now_letter;
      now_letter = letter(copy_class(dut.u_ahb_regs.config_copy));
      if (copy_letters.len() == 0 || copy_letters.substr(copy_letters.len() - 1, copy_letters.len() - 1) != now_letter)
        copy_letters = {copy_letters, now_letter};
    end
  end

  function automatic bit written_taken();
    foreach (takes[i])
      if (takes[i].time_ns > write_time && takes[i].copy == COPY_WRITTEN)
        return 1'b1;
    return 1'b0;
  endfunction

  // Stage of the written copy when the fabric reset reaches clk. The clk
  // side's reset synchronizer asserts without a clock, so this is the fall
  // itself; the request synchronizer clears only at the next clk edge.
  function automatic string stage_now();
    logic first_clk;
    first_clk = dut.u_ahb_regs.u_config_request_sync.first_stage;
    if (written_taken()) begin
      if (!dut.u_ahb_regs.config_request && !first_clk && !dut.u_ahb_regs.config_request_clk &&
          !dut.u_ahb_regs.config_ack && !dut.u_ahb_regs.config_ack_hclk)
        return "idle";
      if (dut.u_ahb_regs.config_ack_hclk || !dut.u_ahb_regs.config_request)
        return "acknowledged";
      return "taken";
    end
    if (dut.u_ahb_regs.config_request_clk)
      return "second";
    if (first_clk)
      return "first";
    if (dut.u_ahb_regs.config_request)
      return "request";
    if (dut.u_ahb_regs.config_loaded)
      return "loaded";
    return "commit";
  endfunction

  always @(negedge dut.fabric_rst_n_in_clk)
    if (armed && !arrived) begin
      arrived      = 1'b1;
      arrival_time = $realtime;
      arrival_edge = clk_rises;
      stage        = stage_now();
      if ($realtime == last_clk_rise)
        bench_error("fall_on_clk_edge");
    end

  function automatic bit completes(string name);
    return name == "second" || name == "taken" || name == "acknowledged" || name == "idle";
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int BUS_WATCHDOG = 8;

  // One transfer from now. An OKAY returns at its last edge, an ERROR
  // inside its second cycle, so that a retry driven at once is sampled at
  // the first edge the slave can take it.
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] value,
                          output logic [31:0] rdata, output bit error);
    int cycles;
    ahb_in_sel    = 4'b0001;
    ahb_in_htrans = 2'b10;
    ahb_in_hwrite = write;
    ahb_in_haddr  = address;
    ahb_in_hsize  = 3'd2;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_rsp_hreadyout !== 1'b1 && cycles < BUS_WATCHDOG);
    @(negedge hclk);
    ahb_in_sel    = 4'b0000;
    ahb_in_htrans = 2'b00;
    ahb_in_hwdata = value;
    @(posedge hclk);
    rdata = ahb_rsp_hrdata;
    error = ahb_rsp_hresp;
    if (ahb_rsp_hreadyout === 1'b1)
      return;
    error = 1'b1;
    @(negedge hclk);
    if (ahb_rsp_hreadyout !== 1'b1) begin
      flag("bus_hang");
      repeat (BUS_WATCHDOG) @(negedge hclk);
    end
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] value,
                        output logic [31:0] rdata);
    bit error;
    for (int attempt = 0; attempt < 6; attempt++) begin
      transfer(write, address, value, rdata, error);
      if (!error)
        return;
    end
    flag($sformatf("retries_exhausted_%03h", address));
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    @(negedge hclk);
    access(1'b1, address, value, rdata);
  endtask

  real pending_low_time = -1.0;

  // cfg_pending must not read 0 before the defaults have been taken in clk
  task automatic wait_config_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      @(negedge hclk);
      access(1'b0, ADDR_STATUS, 32'd0, value);
      if (value[STATUS_CFG_PENDING] === 1'b0) begin
        pending_low_time = $realtime;
        if (arrived && default_time < 0.0)
          flag("cfg_pending_low_before_defaults");
        return;
      end
    end
    flag("cfg_pending_stuck");
  endtask

  // ==========================================================================
  // Job lookup
  // ==========================================================================

  // First job whose header comes after 'limit', once its result is back
  task automatic job_after(real limit, output int found);
    found = -1;
    for (int cycle = 0; cycle < 600 && found < 0; cycle++) begin
      @(posedge clk);
      for (int i = jobs.size() - 1; i >= 0 && jobs[i].header_time > limit; i--)
        if (jobs[i].results > 0 && (i == 0 || jobs[i - 1].header_time <= limit))
          found = i;
    end
    if (found < 0)
      flag("no_job_after");
  endtask

  real job_period = -1.0;

  task automatic calibrate();
    logic [31:0] value;
    int          found;
    int          first_job;
    longint      gap;

    @(negedge hclk);
    access(1'b0, ADDR_ID, 32'd0, value);
    if (value !== ID_VALUE)
      bench_error($sformatf("id_reads_%08h", value));

    for (int c = 0; c < SIGNATURES; c++) begin
      write_word(ADDR_CAND_MASK, signature_mask[c]);
      write_word(ADDR_MODE_BITS0, signature_bits[c]);
      wait_config_idle();
      job_after($realtime, found);
      if (found >= 0)
        signature[c] = jobs[found].data[95:6];
      progress = $realtime;
    end
    for (int a = 0; a < SIGNATURES; a++)
      for (int b = a + 1; b < SIGNATURES; b++)
        if (signature[a] === signature[b])
          bench_error($sformatf("signatures_%s_%s_equal", letter(a), letter(b)));

    // Header spacing of the free-running stream
    first_job = jobs.size();
    wait (jobs.size() >= first_job + 4);
    gap = jobs[$].header_edge - jobs[$ - 1].header_edge;
    for (int i = jobs.size() - 3; i < jobs.size(); i++)
      if (jobs[i].header_edge - jobs[i - 1].header_edge != gap)
        bench_error("header_gap_not_steady");
    job_period = real'(gap);
    $display("NOTE header gap %0d clk cycles", gap);
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  localparam real HEADER_LEAD = 3.0;

  // Waits so that the next header comes HEADER_LEAD ns, or up to one hclk
  // period more, after a fall 'to_fall' ns after the next falling hclk edge
  task automatic line_up(real to_fall);
    real start;
    start = jobs[$].header_time + job_period - HEADER_LEAD - to_fall - HCLK_PERIOD;
    while (start < $realtime + 0.01)
      start += job_period;
    #(start - $realtime);
  endtask

  task automatic pulse(real width);
    fall_time = $realtime;
    armed     = 1'b1;
    hresetn   = 1'b0;
    #(width);
    hresetn   = 1'b1;
    rise_time = $realtime;
  endtask

  // The old copy is in effect in clk before every write
  task automatic open_trial();
    reasons      = "";
    trial_open   = 1'b1;
    armed        = 1'b0;
    arrived      = 1'b0;
    stage        = "";
    copy_letters = "";
    default_time = -1.0;
    write_word(ADDR_CAND_MASK, MASK_DC);
    write_word(ADDR_MODE_BITS0, BITS_WIDE);
    wait_config_idle();
    repeat (3) @(posedge clk);
    if (copy_class(dut.u_ahb_regs.config_copy) != COPY_OLD)
      bench_error("old_copy_not_in_effect");
  endtask

  // Job whose header falls between the copy's take and the defaults
  function automatic int job_between(output real header_offset);
    header_offset = -99.0;
    foreach (jobs[i])
      if (jobs[i].header_time > arrival_time + 2.0 &&
          (default_time < 0.0 || jobs[i].header_time < default_time - 3.0)) begin
        header_offset = jobs[i].header_time - fall_time;
        if (jobs[i].results != 1)
          return -2;
        return result_class(jobs[i].data);
      end
    return -3;
  endfunction

  function automatic string takes_since_arrival();
    string seen;
    seen = "";
    foreach (takes[i])
      if (takes[i].time_ns > arrival_time)
        seen = {seen, letter(takes[i].copy)};
    return seen;
  endfunction

  task automatic trial_copy(real width, int delay, real offset);
    logic [31:0] value;
    logic [11:0] order [7] = '{ADDR_CAND_MASK, ADDR_JOINT_CTRL, ADDR_MODE_BITS0, ADDR_MODE_BITS1,
                               ADDR_MODE_BITS2, ADDR_CODING_BITS, ADDR_ID};
    int          found;
    int          between;
    int          after;
    real         header_offset;
    string       predict;
    string       expect_copy;
    string       expect_takes;
    string       taken;
    string       outcome;

    open_trial();
    progress = $realtime;

    // Write of the copy under test, then the fall
    line_up(1.5 * HCLK_PERIOD + delay * HCLK_PERIOD + offset);
    @(negedge hclk);
    write_time = $realtime;
    access(1'b1, ADDR_CAND_MASK, MASK_PLANAR, value);
    #(delay * HCLK_PERIOD + offset);
    pulse(width);

    // Registers after the reset, then the defaults and a job under them
    foreach (order[i]) begin
      @(negedge hclk);
      access(1'b0, order[i], 32'd0, value);
      if (value !== RESET_VALUE[register_index(order[i])])
        flag($sformatf("read_%s_%08h", REGISTER_NAME[register_index(order[i])], value));
    end
    wait_config_idle();
    job_after(pending_low_time, found);
    after = (found >= 0) ? result_class(jobs[found].data) : -1;
    repeat (3) @(posedge clk);

    if (!arrived)
      bench_error("reset_never_reached_clk");
    predict      = completes(stage) ? "complete" : "dropped";
    expect_copy  = completes(stage) ? "WD" : "OD";
    expect_takes = (stage == "second") ? "WD" : "D";
    between      = job_between(header_offset);
    taken        = takes_since_arrival();

    if (copy_letters != expect_copy)
      flag($sformatf("copy_%s_not_%s", copy_letters, expect_copy));
    if (between == -3)
      flag("no_job_between");
    else if (between == -2)
      flag("job_between_without_result");
    else if (between != (completes(stage) ? COPY_WRITTEN : COPY_OLD))
      flag($sformatf("job_between_%s", letter(between)));
    if (taken != expect_takes)
      flag($sformatf("takes_%s_not_%s", taken == "" ? "none" : taken, expect_takes));
    if (default_time < 0.0)
      flag("defaults_never_taken");
    else if (default_time <= rise_time)
      flag("defaults_before_rise");
    if (after != COPY_DEFAULT)
      flag($sformatf("job_after_%s", letter(after)));

    outcome = (copy_letters == "WD" && between == COPY_WRITTEN) ? "complete" :
              (copy_letters == "OD" && between == COPY_OLD) ? "dropped" : "other";

    trials++;
    if (reasons != "")
      trial_fails++;
    $display("TRIAL phase=%0.3f w=%0.3f k=%0d d=%0.3f stage=%s predict=%s outcome=%s copy=%s job=%s after=%s takes=%s arrival_ns=%0.3f header_ns=%0.3f default_ns=%0.3f verdict=%s %s",
             clk_phase, width, delay, offset, stage, predict, outcome, copy_letters,
             between >= 0 ? letter(between) : "-", letter(after), taken == "" ? "-" : taken,
             arrival_time - fall_time, header_offset,
             default_time < 0.0 ? -1.0 : default_time - rise_time,
             reasons == "" ? "PASS" : "FAIL", reasons);
    trial_open = 1'b0;
    armed      = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam int WIDTHS = 4;
  real widths [WIDTHS] = '{0.3, 2.0, 5.0, 12.5};

  initial begin : main
    int last_delay;
    int offsets;
    int offset_step;
    last_delay  = 9;
    offsets     = 100;
    offset_step = 1;
    void'($value$plusargs("last_delay=%d", last_delay));
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("offset_step=%d", offset_step));

    #20.13 hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    #10.21 rst_n = 1'b1;
    wait_config_idle();
    wait (job_ready === 1'b1);
    @(negedge clk);
    stream_on = 1'b1;
    calibrate();
    $display("NOTE start at %0.3f ns, clk phase %0.3f ns", $realtime, clk_phase);

    // Offsets 25 ps apart from 13 ps keep every fall 8 ps or more from a clk edge
    if (bench_errors == 0)
      for (int w = 0; w < WIDTHS; w++)
        for (int k = 0; k <= last_delay; k++)
          for (int i = (w + k) % offset_step; i < offsets; i += offset_step)
            trial_copy(widths[w], k, 0.013 + 0.025 * i);

    $display("SUMMARY trials %0d failing %0d bench_errors %0d", trials, trial_fails, bench_errors);
    $finish;
  end

endmodule
