// ============================================================================
// reset_probe_tb.sv : short rst_n pulses against jobs and copies
// ============================================================================

`timescale 1ns/1ps

module reset_probe_tb;

  import tumut_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE  = 0.37;

  real  clk_period = 1.0;
  real  clk_phase  = 0.0;
  logic clk        = 1'b0;
  logic hclk       = 1'b0;
  logic rst_n      = 1'b1;
  logic hresetn    = 1'b1;

  initial begin
    #0.05;
    rst_n   = 1'b0;
    hresetn = 1'b0;
  end

  initial begin
    void'($value$plusargs("clk_phase_ns=%f", clk_phase));
    #(clk_phase);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint clk_rises  = 0;
  longint clk_falls  = 0;
  longint hclk_rises = 0;

  // Beats and results are counted by falling edges, which are stable at
  // the rising edge that moves them
  always @(posedge clk)  clk_rises++;
  always @(negedge clk)  clk_falls++;
  always @(posedge hclk) hclk_rises++;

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
  string reasons      = "";

  function automatic void flag(string reason);
    reasons = (reasons == "") ? reason : {reasons, ",", reason};
  endfunction

  // ==========================================================================
  // AHB-Lite master, one transfer or two writes back to back
  // ==========================================================================

  task automatic ahb_single(bit write, logic [11:0] address, logic [31:0] value,
                            output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_in_sel    = 4'b0001;
    ahb_in_htrans = 2'b10;
    ahb_in_hwrite = write;
    ahb_in_haddr  = address;
    ahb_in_hsize  = 3'd2;
    do @(posedge hclk); while (ahb_rsp_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_in_sel    = 4'b0000;
    ahb_in_htrans = 2'b00;
    ahb_in_hwdata = value;
    do @(posedge hclk); while (ahb_rsp_hreadyout !== 1'b1);
    rdata = ahb_rsp_hrdata;
    error = ahb_rsp_hresp;
  endtask

  task automatic write_pair(logic [11:0] address, logic [31:0] first, logic [31:0] second);
    logic error;
    @(negedge hclk);
    ahb_in_sel    = 4'b0001;
    ahb_in_htrans = 2'b10;
    ahb_in_hwrite = 1'b1;
    ahb_in_haddr  = address;
    @(posedge hclk);
    @(negedge hclk);
    ahb_in_hwdata = first;
    @(posedge hclk);
    error = ahb_rsp_hresp;
    @(negedge hclk);
    ahb_in_sel    = 4'b0000;
    ahb_in_htrans = 2'b00;
    ahb_in_hwdata = second;
    @(posedge hclk);
    if (error !== 1'b0 || ahb_rsp_hresp !== 1'b0) begin
      bench_errors++;
      $display("BENCH ERROR back-to-back write not OKAY");
    end
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    ahb_single(1'b1, address, value, rdata, error);
    if (error !== 1'b0) begin
      bench_errors++;
      $display("BENCH ERROR write 0x%03h not OKAY", address);
    end
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_single(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0) begin
      bench_errors++;
      $display("BENCH ERROR read 0x%03h not OKAY", address);
    end
  endtask

  task automatic wait_config_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      read_word(ADDR_STATUS, value);
      if (value[STATUS_CFG_PENDING] === 1'b0)
        return;
    end
    bench_errors++;
    $display("BENCH ERROR cfg_pending stuck");
  endtask

  // ==========================================================================
  // Job source and result monitor
  // ==========================================================================

  // One 4 x 4 job with flat content and no neighbours available, so that a
  // mask with one candidate decides the first entry of the result.
  function automatic void build_job(int tag, ref logic [127:0] beats[$]);
    logic [127:0] beat;
    beats.delete();
    beat = '0;
    beat[127]   = 1'b1;
    beat[1:0]   = 2'd0;
    beat[8:2]   = 7'd18;
    beat[24:9]  = 16'h0100;
    beat[30:25] = 6'(tag);
    beats.push_back(beat);
    for (int k = 0; k < 17; k++)
      beats.push_back({{6{16'd512}}, 16'd520, 16'd500});
    for (int b = 0; b < 4; b++)
      beats.push_back({{4{16'(600 + 3 * b)}}, {4{16'(480 + 5 * b)}}});
    for (int b = 0; b < 8; b++)
      beats.push_back({8{16'(500 + 7 * b)}});
  endfunction

  logic [127:0] send_queue[$];
  int           send_tag          = -1;
  bit           source_abort      = 1'b0;
  bit           source_busy       = 1'b0;
  int           beats_accepted    = 0;
  longint       last_luma_rise    = -1;
  longint       header_rise       = -1;
  int           header_tag_taken  = -1;
  logic         header_bank_taken = 1'bx;

  // Drives at falling edges, counts a beat taken at a rising edge
  task automatic send_job(int tag);
    logic [127:0] beats[$];
    build_job(tag, beats);
    send_tag    = tag;
    source_busy = 1'b1;
    foreach (beats[i]) begin
      @(negedge clk);
      if (source_abort)
        break;
      job_valid = 1'b1;
      job_data  = beats[i];
      do @(posedge clk); while (job_ready !== 1'b1 && !source_abort);
      if (source_abort)
        break;
      beats_accepted++;
      if (i == 0) begin
        header_rise       = clk_falls;
        header_tag_taken  = tag;
      end
      if (i == beats.size() - 1)
        last_luma_rise = clk_falls;
    end
    @(negedge clk);
    job_valid   = 1'b0;
    source_busy = 1'b0;
  endtask

  // Diagnostic only: bank parity given to each header the input takes
  always @(posedge clk)
    if (dut.u_job_input.header_take === 1'b1 && dut.compute_rst_n === 1'b1)
      header_bank_taken = dut.u_job_input.next_bank;

  typedef struct {
    longint rise;
    logic [95:0] data;
  } result_t;

  result_t results[$];

  always @(posedge clk)
    if (res_valid === 1'b1)
      results.push_back('{rise: clk_falls, data: res_data});

  // ==========================================================================
  // Port checks around a pulse
  // ==========================================================================

  real    fall_time;
  real    rise_time;
  longint fall_clk;
  longint rise_clk;
  longint fall_hclk;
  longint rise_hclk;
  bit     watch_first   = 1'b0;
  logic   first_ready   = 1'bx;
  logic   first_valid   = 1'bx;
  bit     low_violation = 1'b0;
  bit     watch_ready   = 1'b0;
  longint ready_hclk    = -1;
  real    ready_time    = -1.0;
  bit     stale_take    = 1'b0;
  bit     inflight_fall = 1'b0;
  bit     hold_differs  = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && (job_ready !== 1'b0 || res_valid !== 1'b0))
      low_violation = 1'b1;
    if (rst_n === 1'b1 && watch_first) begin
      watch_first = 1'b0;
      first_ready = job_ready;
      first_valid = res_valid;
    end
    if (rst_n === 1'b1 && watch_ready && job_ready === 1'b1) begin
      watch_ready = 1'b0;
      ready_hclk  = hclk_rises - rise_hclk;
      ready_time  = $realtime - rise_time;
    end
  end

  // Diagnostic only: a copy taken before the fabric side has reloaded its
  // holding register after the reset can only be the request from before it
  bit fabric_reloaded = 1'b0;

  always @(posedge hclk)
    if (dut.u_ahb_regs.config_load === 1'b1 && rst_n === 1'b1)
      fabric_reloaded = 1'b1;

  always @(posedge clk)
    if (dut.u_ahb_regs.config_take === 1'b1 && dut.compute_rst_n === 1'b1 && !fabric_reloaded &&
        watch_ready === 1'b1)
      stale_take = 1'b1;

  task automatic pulse(real width);
    fall_time     = $realtime;
    fall_clk      = clk_rises;
    fall_hclk     = hclk_rises;
    inflight_fall = dut.u_ahb_regs.config_request === 1'b1 || dut.u_ahb_regs.config_loaded === 1'b1;
    hold_differs  = dut.u_ahb_regs.config_hold.cand_mask !== dut.u_ahb_regs.config_registers.cand_mask;
    fabric_reloaded = 1'b0;
    stale_take    = 1'b0;
    low_violation = 1'b0;
    rst_n = 1'b0;
    source_abort = 1'b1;
    #(width);
    rst_n = 1'b1;
    rise_time   = $realtime;
    rise_clk    = clk_rises;
    rise_hclk   = hclk_rises;
    first_ready = 1'bx;
    first_valid = 1'bx;
    watch_first = 1'b1;
    ready_hclk  = -1;
    ready_time  = -1.0;
    watch_ready = 1'b1;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  localparam logic [31:0] MASK_DC       = 32'h008;
  localparam logic [31:0] MASK_PLANAR   = 32'h001;
  localparam logic [31:0] MASK_VERTICAL = 32'h002;

  int next_tag = 1;

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag % 60) + 1;
    return tag;
  endfunction

  function automatic int mask_index(logic [31:0] mask);
    for (int i = 0; i < 11; i++)
      if (mask[i])
        return i;
    return -1;
  endfunction

  // Result of one job, found by tag; 'seen' counts results with that tag
  function automatic void find_result(int tag, output int seen, output result_t found);
    seen = 0;
    found = '{rise: -1, data: 'x};
    foreach (results[i])
      if (int'(results[i].data[5:0]) == tag) begin
        seen++;
        found = results[i];
      end
  endfunction

  task automatic wait_ready_or_timeout(int cycles);
    for (int i = 0; i < cycles && !(rst_n === 1'b1 && job_ready === 1'b1); i++)
      @(posedge clk);
  endtask

  // Counters and STATUS after the trial's last job
  task automatic check_counters(int headers, int results_count);
    logic [31:0] value;
    repeat (24) @(posedge hclk);
    read_word(ADDR_JOB_COUNT, value);
    if (value !== {16'(results_count), 16'(headers)})
      flag($sformatf("job_count_%08h", value));
    read_word(ADDR_STATUS, value);
    if (value !== 32'd0)
      flag($sformatf("status_%08h", value));
  endtask

  // Job after the pulse: header offered from the first falling clk edge
  // after the rise, result checked for tag, mask and latency
  task automatic job_after_pulse(logic [31:0] mask_expected, logic bank_expected, output int index_seen);
    int      tag;
    int      seen;
    result_t found;
    tag = take_tag();
    wait (source_busy == 1'b0);
    source_abort = 1'b0;
    header_bank_taken = 1'bx;
    send_job(tag);
    repeat (130) @(posedge clk);
    find_result(tag, seen, found);
    index_seen = -1;
    if (seen != 1)
      flag($sformatf("results_for_new_job_%0d", seen));
    else begin
      index_seen = int'(found.data[9:6]);
      if (index_seen != mask_index(mask_expected))
        flag($sformatf("mask_candidate_%0d_not_%0d", index_seen, mask_index(mask_expected)));
      if (found.rise - last_luma_rise != longint'(result_latency(4)))
        flag($sformatf("latency_%0d", found.rise - last_luma_rise));
    end
    if (header_bank_taken !== bank_expected)
      flag($sformatf("bank_%b", header_bank_taken));
  endtask

  function automatic void common_port_checks();
    if (low_violation)
      flag("outputs_high_while_rst_n_low");
    if (first_ready !== 1'b0)
      flag("job_ready_high_at_first_edge");
    if (first_valid !== 1'b0)
      flag("res_valid_high_at_first_edge");
    if (ready_hclk >= 0 && ready_hclk < 3)
      flag($sformatf("job_ready_before_third_hclk_edge_%0d", ready_hclk));
  endfunction

  function automatic void report(string kind, real width, real offset, int delay, int index_seen);
    trials++;
    if (reasons != "")
      trial_fails++;
    $display("TRIAL kind=%s phase=%0.3f w=%0.3f d=%0.3f k=%0d clk_in=%0d hclk_in=%0d inflight=%0d hold_differs=%0d first_ready=%b ready_hclk=%0d ready_ns=%0.3f stale_take=%0d index=%0d verdict=%s %s",
             kind, clk_phase, width, offset, delay, rise_clk - fall_clk, rise_hclk - fall_hclk,
             inflight_fall, hold_differs, first_ready, ready_hclk, ready_time, stale_take, index_seen,
             reasons == "" ? "PASS" : "FAIL", reasons);
  endfunction

  // Case 1: a job inside the block, pulse placed against the clk grid
  task automatic trial_job(real width, real offset, bit loading);
    int      tag;
    int      seen;
    int      index_seen;
    result_t found;
    logic [31:0] mask;

    reasons = "";
    mask = (trials % 2) ? MASK_DC : MASK_PLANAR;
    write_word(ADDR_CAND_MASK, mask);
    wait_config_idle();
    wait_ready_or_timeout(200);
    results.delete();

    tag = take_tag();
    source_abort   = 1'b0;
    beats_accepted = 0;
    fork
      send_job(tag);
    join_none
    if (loading)
      wait (beats_accepted >= 12);
    else begin
      wait (source_busy == 1'b0);
      repeat (40) @(posedge clk);
    end

    @(posedge clk);
    #(offset);
    pulse(width);

    job_after_pulse(mask, 1'b0, index_seen);
    find_result(tag, seen, found);
    if (seen != 0)
      flag("dropped_job_gave_result");
    common_port_checks();
    check_counters(1, 1);
    report(loading ? "job_loading" : "job_pending", width, offset, -1, index_seen);
  endtask

  // Case 2: a copy in flight. 'pair' writes a second mask right behind the
  // first, so the holding register carries the first while the registers
  // hold the second.
  task automatic trial_copy(real width, real offset, int delay, bit pair);
    int index_seen;
    logic [31:0] mask_first;
    logic [31:0] mask_last;

    reasons = "";
    write_word(ADDR_CAND_MASK, MASK_DC);
    wait_config_idle();
    wait_ready_or_timeout(200);
    results.delete();
    mask_first = MASK_PLANAR;
    mask_last  = pair ? MASK_VERTICAL : MASK_PLANAR;

    if (pair)
      write_pair(ADDR_CAND_MASK, mask_first, mask_last);
    else
      write_word(ADDR_CAND_MASK, mask_first);
    repeat (delay) @(posedge hclk);
    #(offset);
    pulse(width);

    job_after_pulse(mask_last, 1'b0, index_seen);
    common_port_checks();
    check_counters(1, 1);
    wait_config_idle();

    // Once the copy has settled, the next job must see the last write
    begin
      logic [31:0] value;
      int          later_index;
      read_word(ADDR_CAND_MASK, value);
      if (value !== mask_last)
        flag($sformatf("cand_mask_reads_%03h", value));
      job_after_pulse(mask_last, 1'b1, later_index);
    end
    report(pair ? "copy_pair" : "copy_single", width, offset, delay, index_seen);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam int WIDTHS = 10;
  real widths [WIDTHS] = '{0.05, 0.1, 0.2, 0.3, 0.4, 0.45, 0.5, 0.6, 0.8, 1.0};

  initial begin : main
    string mode;
    int    first_width;
    int    last_width;
    int    last_delay;
    int    offsets;
    mode        = "all";
    first_width = 0;
    last_width  = WIDTHS - 1;
    last_delay  = 7;
    offsets     = 50;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("first_width=%d", first_width));
    void'($value$plusargs("last_width=%d", last_width));
    void'($value$plusargs("last_delay=%d", last_delay));
    void'($value$plusargs("offsets=%d", offsets));

    #20.13 hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    #10.21 rst_n = 1'b1;
    wait_config_idle();
    wait_ready_or_timeout(200);
    $display("NOTE start at %0.3f ns, clk phase %0.3f ns", $realtime, clk_phase);

    if (mode == "all" || mode == "job") begin
      for (int w = first_width; w <= last_width; w++)
        for (int i = 0; i < 20; i++) begin
          trial_job(widths[w], 0.013 + 0.05 * i, 1'b0);
          trial_job(widths[w], 0.013 + 0.05 * i, 1'b1);
        end
    end

    if (mode == "all" || mode == "copy") begin
      for (int w = first_width; w <= last_width; w++)
        for (int k = 0; k <= last_delay; k++)
          for (int i = 0; i < offsets; i++) begin
            trial_copy(widths[w], 0.013 + 0.05 * i, k, 1'b1);
            trial_copy(widths[w], 0.013 + 0.05 * i, k, 1'b0);
          end
    end

    $display("SUMMARY trials %0d failing %0d bench_errors %0d", trials, trial_fails, bench_errors);
    $finish;
  end

endmodule
