// ============================================================================
// fabric_probe_tb.sv : short hresetn pulses against copies and reads
// ============================================================================

`timescale 1ns/1ps

module fabric_probe_tb;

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

  // Each counter is kept by the one block that also samples at its edge
  longint clk_rises  = 0;
  longint hclk_rises = 0;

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

  // Outside a trial a flag is a fault of the bench itself
  function automatic void flag(string reason);
    if (!trial_open) begin
      bench_errors++;
      $display("BENCH ERROR %s at %0.3f ns", reason, $realtime);
      return;
    end
    reasons = (reasons == "") ? reason : {reasons, ",", reason};
  endfunction

  // ==========================================================================
  // Configurations and copy classes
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
  localparam int MIX_ALL_WIDE = 3;
  localparam int MIX_PLANAR   = 4;
  localparam int MIX_DC       = 5;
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

  config_t copy_config [SIGNATURES];

  initial begin
    copy_config[COPY_DEFAULT] = config_of(MASK_ALL, RESET_VALUE[3]);
    copy_config[COPY_OLD]     = config_of(MASK_DC, BITS_WIDE);
    copy_config[COPY_WRITTEN] = config_of(MASK_PLANAR, BITS_WIDE);
    copy_config[MIX_ALL_WIDE] = config_of(MASK_ALL, BITS_WIDE);
    copy_config[MIX_PLANAR]   = config_of(MASK_PLANAR, RESET_VALUE[3]);
    copy_config[MIX_DC]       = config_of(MASK_DC, RESET_VALUE[3]);
  end

  // Copy classes of the trials; the mixes appear only in calibration
  function automatic int copy_class(config_t value);
    for (int c = COPY_DEFAULT; c <= COPY_WRITTEN; c++)
      if (value === copy_config[c])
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

  function automatic string class_letter(int c);
    return (c < 0) ? "?" : COPY_LETTER.substr(c, c);
  endfunction

  // ==========================================================================
  // Pulse record
  // ==========================================================================

  bit     pulse_placed      = 1'b0;
  real    fall_time         = -1.0;
  real    rise_time         = -1.0;
  longint fall_clk;
  longint rise_clk;
  longint fall_hclk         = -1;
  longint rise_hclk         = -1;
  longint window_end        = -1;
  bit     written_in_flight = 1'b0;
  real    default_take_time = -1.0;
  real    count_back_time   = -1.0;
  bit     count_cleared     = 1'b0;

  localparam longint OPEN_WINDOW = 64'h3FFF_FFFF_FFFF_FFFF;

  // Register model of the bus side, word index
  logic [31:0] model [REGISTERS];

  initial model = RESET_VALUE;

  task automatic pulse(real width);
    fall_time         = $realtime;
    fall_clk          = clk_rises;
    fall_hclk         = hclk_rises;
    window_end        = OPEN_WINDOW;
    default_take_time = -1.0;
    count_back_time   = -1.0;
    count_cleared     = 1'b0;
    written_in_flight = (dut.u_ahb_regs.config_loaded === 1'b1 || dut.u_ahb_regs.config_request === 1'b1)
                        && copy_class(dut.u_ahb_regs.config_hold) == COPY_WRITTEN;
    pulse_placed      = 1'b1;
    model             = RESET_VALUE;
    hresetn = 1'b0;
    #(width);
    hresetn = 1'b1;
    rise_time  = $realtime;
    rise_clk   = clk_rises;
    rise_hclk  = hclk_rises;
    window_end = rise_hclk + 2;
  endtask

  // ==========================================================================
  // Job stream
  // ==========================================================================

  localparam int JOB_BEATS   = 30;
  localparam int HEADER_SKID = 2;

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
    longint      gap;
    longint      last_edge;
    longint      result_edge;
    logic [95:0] data;
    int          results;
    int          allowed;
  } job_t;

  job_t   jobs[$];
  longint headers_total = 0;
  longint results_total = 0;
  bit     stream_on     = 1'b0;
  int     beat_index    = 0;
  int     stream_tag    = 1;
  int     copy_now      = COPY_DEFAULT;
  int     stray_results = 0;
  real    header_times[$];
  real    result_times[$];

  typedef struct {
    real time_ns;
    int  copy;
  } take_t;

  take_t takes[$];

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
      job.gap         = (jobs.size() > 0) ? clk_rises - jobs[$].header_edge : -1;
      job.last_edge   = -1;
      job.result_edge = -1;
      job.data        = 'x;
      job.results     = 0;
      job.allowed     = (copy_now >= 0) ? 1 << copy_now : 0;
      jobs.push_back(job);
      headers_total++;
      header_times.push_back($realtime);
      if (header_times.size() > 64)
        void'(header_times.pop_front());
    end
    if (beat_index == JOB_BEATS - 1) begin
      jobs[$].last_edge = clk_rises;
      beat_index = 0;
      stream_tag = (stream_tag % 60) + 1;
    end else begin
      beat_index++;
    end
  endfunction

  // A result belongs to the oldest recent job with its tag and no result
  function automatic void result_taken(logic [95:0] data);
    int found;
    found = -1;
    for (int i = jobs.size() - 1; i >= 0 && i >= jobs.size() - 8; i--)
      if (jobs[i].tag == int'(data[5:0]) && jobs[i].results == 0 && jobs[i].last_edge >= 0)
        found = i;
    results_total++;
    result_times.push_back($realtime);
    if (result_times.size() > 64)
      void'(result_times.pop_front());
    if (found < 0) begin
      stray_results++;
      flag($sformatf("result_without_job_tag_%0d", int'(data[5:0])));
      return;
    end
    jobs[found].results++;
    jobs[found].result_edge = clk_rises;
    jobs[found].data        = data;
  endfunction

  // A copy taken within the header's skid may still reach that header
  function automatic void copy_taken(int copy);
    takes.push_back('{time_ns: $realtime, copy: copy});
    if (takes.size() > 64)
      void'(takes.pop_front());
    copy_now = copy;
    if (copy >= 0)
      for (int i = jobs.size() - 1; i >= 0 && jobs[i].header_edge >= clk_rises - HEADER_SKID; i--)
        jobs[i].allowed |= 1 << copy;
    if (pulse_placed && $realtime > fall_time && copy == COPY_DEFAULT && default_take_time < 0.0)
      default_take_time = $realtime;
  endfunction

  // Diagnostic only: edges from a header at the pins to its internal take
  longint header_lag_max = 0;

  always @(posedge clk) begin
    clk_rises++;
    if (job_valid === 1'b1 && job_ready === 1'b1)
      beat_taken();
    if (dut.u_job_input.header_take === 1'b1 && jobs.size() > 0 && clk_rises - jobs[$].header_edge > header_lag_max)
      header_lag_max = clk_rises - jobs[$].header_edge;
    if (res_valid === 1'b1)
      result_taken(res_data);
    if (dut.u_ahb_regs.config_take === 1'b1 && dut.compute_rst_n === 1'b1)
      copy_taken(copy_class(dut.u_ahb_regs.config_hold));
  end

  function automatic longint headers_since(real limit);
    longint later;
    later = 0;
    foreach (header_times[i])
      if (header_times[i] > limit)
        later++;
    return later;
  endfunction

  function automatic longint results_since(real limit);
    longint later;
    later = 0;
    foreach (result_times[i])
      if (result_times[i] > limit)
        later++;
    return later;
  endfunction

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  localparam int BUS_WATCHDOG = 8;

  bit          bus_busy       = 1'b0;
  int          bus_cycles     = 0;
  bit          bus_error_seen = 1'b0;
  bit          bus_write;
  bit          bus_refuse;
  logic [9:0]  bus_index;
  logic [31:0] bus_expect;
  longint      bus_edge;
  longint      bus_transfers  = 0;
  bit          count_seen     = 1'b0;
  int          first_count    = -1;
  int          first_status   = -1;
  byte         edge_marks [3] = '{"-", "-", "-"};

  function automatic bit in_reset_window(longint n);
    return pulse_placed && n > fall_hclk && n <= window_end;
  endfunction

  // Job counter snapshot: zero only after the pulse until the first
  // snapshot arrives, else between the pin counts 60 ns back and now
  function automatic void check_job_count(logic [31:0] value);
    longint headers_now;
    longint headers_then;
    longint results_now;
    longint results_then;
    bit     after_pulse;
    after_pulse = pulse_placed && bus_edge > fall_hclk;
    if (after_pulse && first_count < 0)
      first_count = (value == 32'd0) ? 0 : 1;
    if (value == 32'd0 && after_pulse && !count_seen)
      return;
    headers_now  = headers_total;
    headers_then = headers_total - headers_since($realtime - 60.0);
    results_now  = results_total;
    results_then = results_total - results_since($realtime - 60.0);
    if (!(within_count(value[15:0], headers_then, headers_now) &&
          within_count(value[31:16], results_then, results_now)))
      flag($sformatf("job_count_%08h", value));
    if (after_pulse)
      count_seen = 1'b1;
  endfunction

  function automatic bit within_count(logic [15:0] value, longint low, longint high);
    for (longint c = low; c <= high; c++)
      if (value == 16'(c))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_status(logic [31:0] value);
    bit after_pulse;
    after_pulse = pulse_placed && bus_edge > fall_hclk;
    if (value[31:2] !== '0 || (trial_open && value[STATUS_COMPUTE_RESET] !== 1'b0))
      flag($sformatf("status_%08h", value));
    if (after_pulse && first_status < 0)
      first_status = int'(value[STATUS_CFG_PENDING]);
    if (after_pulse && value[STATUS_CFG_PENDING] === 1'b0 &&
        (default_take_time < 0.0 || default_take_time > $realtime))
      flag("cfg_pending_low_before_copy");
  endfunction

  function automatic void check_read(logic [31:0] value);
    case (bus_index)
      ADDR_STATUS[11:2]:    check_status(value);
      ADDR_JOB_COUNT[11:2]: check_job_count(value);
      default:
        if (value !== bus_expect)
          flag($sformatf("read_%s_%08h_not_%08h", REGISTER_NAME[bus_index], value, bus_expect));
    endcase
  endfunction

  // A write cut by the reset in its data phase is dropped with it
  function automatic void apply_write(longint n, logic [31:0] value);
    if (pulse_placed && bus_edge <= fall_hclk && n > fall_hclk)
      return;
    if (bus_index < REGISTERS)
      model[bus_index] = value & WRITE_MASK[bus_index];
  endfunction

  function automatic void mark_edge(longint n, byte mark);
    if (pulse_placed && n > rise_hclk && n <= rise_hclk + 3 && window_end != OPEN_WINDOW)
      edge_marks[int'(n - rise_hclk - 1)] = mark;
  endfunction

  function automatic void bus_edge_check(longint n);
    logic        ready;
    logic        resp;
    logic [31:0] data;
    bit          read_done;
    ready     = ahb_rsp_hreadyout;
    resp      = ahb_rsp_hresp;
    data      = ahb_rsp_hrdata;
    read_done = 1'b0;

    // Data phase of the transfer taken earlier
    if (bus_busy) begin
      bus_cycles++;
      if (ready === 1'b0) begin
        if (resp !== 1'b1)
          flag("wait_state_without_error");
        if (bus_cycles == 1 && !bus_refuse)
          flag($sformatf("error_at_edge_%0d_after_rise", bus_edge - rise_hclk));
        if (bus_cycles > 1)
          flag("hreadyout_low_twice");
        bus_error_seen = 1'b1;
        if (bus_cycles >= BUS_WATCHDOG) begin
          flag("bus_hang");
          bus_busy = 1'b0;
        end
      end else if (resp === 1'b1) begin
        if (!bus_error_seen)
          flag("hresp_without_first_cycle");
        mark_edge(bus_edge, "E");
        bus_busy = 1'b0;
      end else if (ready === 1'b1 && resp === 1'b0) begin
        if (bus_error_seen)
          flag("error_second_cycle_okay");
        else if (bus_refuse)
          flag($sformatf("okay_at_edge_%0d_after_rise", bus_edge - rise_hclk));
        else if (bus_write)
          apply_write(n, ahb_in_hwdata);
        else begin
          read_done = 1'b1;
          check_read(data);
        end
        mark_edge(bus_edge, "O");
        bus_busy = 1'b0;
      end else begin
        flag("response_unknown");
      end
    end else if (ready !== 1'b1 || resp !== 1'b0) begin
      flag("response_without_transfer");
    end

    if (!read_done && data !== 32'd0)
      flag("hrdata_outside_read");

    // Address phase
    if (ahb_in_sel[0] === 1'b1 && ahb_rsp_hreadyout === 1'b1 && ahb_in_htrans[1] === 1'b1) begin
      if (bus_busy)
        flag("address_during_data_phase");
      bus_busy       = 1'b1;
      bus_cycles     = 0;
      bus_error_seen = 1'b0;
      bus_write      = ahb_in_hwrite;
      bus_index      = ahb_in_haddr[11:2];
      bus_refuse     = in_reset_window(n);
      bus_expect     = (bus_index < REGISTERS) ? model[bus_index] : 32'd0;
      bus_edge       = n;
      bus_transfers++;
    end
  endfunction

  always @(posedge hclk) begin
    hclk_rises++;
    bus_edge_check(hclk_rises);
  end

  // Diagnostic only: first counter snapshot back in the fabric domain
  always @(posedge hclk)
    if (pulse_placed && count_back_time < 0.0) begin
      if (dut.u_ahb_regs.job_count == 32'd0)
        count_cleared = 1'b1;
      else if (count_cleared)
        count_back_time = $realtime - HCLK_PERIOD;
    end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Drives one transfer from now. An OKAY returns at its last edge; an
  // ERROR returns inside its second cycle, so that a retry driven at once
  // is sampled at the first edge the slave can take it.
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
      flag("master_watchdog");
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

  task automatic wait_config_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      @(negedge hclk);
      access(1'b0, ADDR_STATUS, 32'd0, value);
      if (value[STATUS_CFG_PENDING] === 1'b0)
        return;
    end
    flag("cfg_pending_stuck");
  endtask

  // ==========================================================================
  // Calibration
  // ==========================================================================

  // First job whose header comes after the given time, with its result
  task automatic job_after(real limit, output int found);
    found = -1;
    for (int cycle = 0; cycle < 600 && found < 0; cycle++) begin
      @(posedge clk);
      for (int i = jobs.size() - 1; i >= 0 && jobs[i].header_time > limit; i--)
        if (jobs[i].results > 0 && (i == 0 || jobs[i - 1].header_time <= limit))
          found = i;
    end
    if (found < 0)
      flag("no_job_after_reset");
  endtask

  longint job_gaps[longint];
  real    job_period = -1.0;

  task automatic calibrate();
    logic [31:0] value;
    logic [31:0] masks [SIGNATURES] = '{MASK_ALL, MASK_DC, MASK_PLANAR, MASK_ALL, MASK_PLANAR, MASK_DC};
    logic [31:0] bits  [SIGNATURES] = '{RESET_VALUE[3], BITS_WIDE, BITS_WIDE, BITS_WIDE, RESET_VALUE[3], RESET_VALUE[3]};
    int          found;
    int          first_job;

    @(negedge hclk);
    access(1'b0, ADDR_ID, 32'd0, value);
    if (value !== ID_VALUE)
      flag($sformatf("id_reads_%08h", value));

    for (int c = 0; c < SIGNATURES; c++) begin
      write_word(ADDR_CAND_MASK, masks[c]);
      write_word(ADDR_MODE_BITS0, bits[c]);
      wait_config_idle();
      job_after($realtime, found);
      if (found >= 0) begin
        signature[c] = jobs[found].data[95:6];
        $display("NOTE signature %s index0 %0d cost0 %0d index1 %0d", class_letter(c),
                 jobs[found].data[9:6], jobs[found].data[35:12], jobs[found].data[39:36]);
      end
    end
    for (int a = 0; a < SIGNATURES; a++)
      for (int b = a + 1; b < SIGNATURES; b++)
        if (signature[a] === signature[b])
          flag($sformatf("signatures_%s_%s_equal", class_letter(a), class_letter(b)));

    // Header gaps of the free-running stream
    first_job = jobs.size();
    wait (jobs.size() >= first_job + 24);
    for (int i = first_job + 2; i < jobs.size(); i++)
      job_gaps[jobs[i].gap] = 1;
    foreach (job_gaps[gap])
      $display("NOTE header gap %0d clk cycles", gap);
    if (job_gaps.num() != 1)
      flag("header_gap_not_steady");
    else
      foreach (job_gaps[gap])
        job_period = real'(gap);

    write_word(ADDR_CAND_MASK, RESET_VALUE[1]);
    write_word(ADDR_MODE_BITS0, RESET_VALUE[3]);
    wait_config_idle();
  endtask

  // ==========================================================================
  // Trial verdict
  // ==========================================================================

  int  first_trial_job;
  int  trial_read_address;
  byte trial_response;

  function automatic string judge_jobs(int first, int last);
    string copies;
    int    rank_seen;
    int    rank_of [SIGNATURES] = '{2, 0, 1, -1, -1, -1};
    copies    = "";
    rank_seen = 0;
    for (int i = first; i <= last; i++) begin
      int c;
      if (jobs[i].results != 1) begin
        flag($sformatf("results_%0d_for_tag_%0d", jobs[i].results, jobs[i].tag));
        copies = {copies, "-"};
        continue;
      end
      if (jobs[i].result_edge - jobs[i].last_edge != longint'(result_latency(4)))
        flag($sformatf("latency_%0d", jobs[i].result_edge - jobs[i].last_edge));
      if (!job_gaps.exists(jobs[i].gap))
        flag($sformatf("header_gap_%0d", jobs[i].gap));
      c = result_class(jobs[i].data);
      copies = {copies, class_letter(c)};
      if (c < 0) begin
        flag("unknown_result");
        continue;
      end
      if (rank_of[c] < 0) begin
        flag($sformatf("mixed_copy_%s", class_letter(c)));
        continue;
      end
      if (((jobs[i].allowed >> c) & 1) == 0)
        flag($sformatf("copy_%s_not_delivered", class_letter(c)));
      if (rank_of[c] < rank_seen)
        flag($sformatf("copy_%s_after_newer", class_letter(c)));
      rank_seen = (rank_of[c] > rank_seen) ? rank_of[c] : rank_seen;
      if (c == COPY_DEFAULT && jobs[i].header_time < fall_time)
        flag("defaults_before_reset");
    end
    if (copies.len() > 0 && copies[copies.len() - 1] != "D")
      flag("defaults_not_applied");
    return copies;
  endfunction

  // Copies the clk side took from the fall on: the one in flight, then
  // the defaults, and nothing after them
  function automatic string judge_takes();
    string letters;
    bit    defaults;
    letters  = "";
    defaults = 1'b0;
    foreach (takes[i])
      if (takes[i].time_ns > fall_time) begin
        letters = {letters, class_letter(takes[i].copy)};
        if (takes[i].copy == COPY_DEFAULT)
          defaults = 1'b1;
        else if (defaults)
          flag("stale_take_after_defaults");
        else if (!(takes[i].copy == COPY_WRITTEN && written_in_flight))
          flag($sformatf("stale_take_%s", class_letter(takes[i].copy)));
      end
    if (!defaults)
      flag("defaults_never_taken");
    return letters;
  endfunction

  task automatic open_trial();
    reasons      = "";
    trial_open   = 1'b1;
    pulse_placed = 1'b0;
    fall_time    = -1.0;
    count_seen   = 1'b0;
    first_count  = -1;
    first_status = -1;
    edge_marks   = '{"-", "-", "-"};
    fall_hclk    = -1;
    rise_hclk    = -1;
    window_end   = -1;
    write_word(ADDR_CAND_MASK, MASK_DC);
    write_word(ADDR_MODE_BITS0, BITS_WIDE);
    wait_config_idle();
    first_trial_job = jobs.size();
    trial_response  = "-";
  endtask

  // Registers after the reset, then the copy, the next job and the counters
  task automatic close_trial(string kind, real width, real offset, int delay, int start, real lead);
    logic [31:0] value;
    int          found;
    string       copies;
    string       taken;
    logic [11:0] order [9] = '{ADDR_CAND_MASK, ADDR_STATUS, ADDR_JOB_COUNT, ADDR_JOINT_CTRL,
                               ADDR_MODE_BITS0, ADDR_MODE_BITS1, ADDR_MODE_BITS2,
                               ADDR_CODING_BITS, ADDR_ID};
    foreach (order[i]) begin
      @(negedge hclk);
      access(1'b0, order[i], 32'd0, value);
    end
    wait_config_idle();
    job_after($realtime, found);
    @(negedge hclk);
    access(1'b0, ADDR_JOB_COUNT, 32'd0, value);

    // The monitor checks the last read at the same edge
    @(negedge hclk);
    if (!count_seen)
      flag("job_count_not_restored");
    copies = (found >= first_trial_job) ? judge_jobs(first_trial_job, found) : "";
    taken  = judge_takes();

    trials++;
    if (reasons != "")
      trial_fails++;
    $display("TRIAL kind=%s phase=%0.3f w=%0.3f d=%0.3f k=%0d s=%0d lead=%0.1f header_ns=%0.3f reg=%0s response=%c clk_in=%0d hclk_in=%0d inflight=%0d edges=%c%c%c status0=%0d count0=%0d copy_ns=%0.3f count_ns=%0.3f copies=%s takes=%s verdict=%s %s",
             kind, clk_phase, width, offset, delay, start, lead, header_near_fall(),
             trial_read_address == ADDR_STATUS ? "STATUS" : (trial_read_address == ADDR_JOB_COUNT ? "JOB_COUNT" : "-"),
             trial_response,
             rise_clk - fall_clk, rise_hclk - fall_hclk, written_in_flight,
             edge_marks[0], edge_marks[1], edge_marks[2],
             first_status, first_count,
             default_take_time < 0.0 ? -1.0 : default_take_time - rise_time,
             count_back_time < 0.0 ? -1.0 : count_back_time - rise_time, copies, taken,
             reasons == "" ? "PASS" : "FAIL", reasons);
    trial_open = 1'b0;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  localparam int LEADS = 8;
  real header_leads [LEADS] = '{-6.0, -1.0, 4.0, 9.0, 14.0, 19.0, 24.0, 29.0};

  // Waits so that the next header of the stream comes 'lead' ns, or up to
  // one hclk period more, after a fall 'to_fall' ns after the next falling
  // hclk edge
  task automatic line_up(real lead, real to_fall);
    real start;
    start = jobs[$].header_time + job_period - lead - to_fall - HCLK_PERIOD;
    while (start < $realtime + 0.01)
      start += job_period;
    #(start - $realtime);
  endtask

  function automatic real header_near_fall();
    foreach (jobs[i])
      if (jobs[i].header_time > fall_time - 8.0)
        return jobs[i].header_time - fall_time;
    return -99.0;
  endfunction

  // Copy in flight: the pulse falls 'delay' hclk edges after the end of a
  // CAND_MASK write, 'offset' into that cycle. The first read after the
  // rise is sampled at edge 'start' after it.
  task automatic trial_copy(real width, real offset, int delay, int start, real lead);
    logic [31:0] value;
    open_trial();
    trial_read_address = -1;
    line_up(lead, 1.5 * HCLK_PERIOD + delay * HCLK_PERIOD + offset);
    @(negedge hclk);
    access(1'b1, ADDR_CAND_MASK, MASK_PLANAR, value);
    #(delay * HCLK_PERIOD + offset);
    pulse(width);
    if (start > 1) begin
      repeat (start - 1) @(posedge hclk);
      @(negedge hclk);
    end
    access(1'b0, ADDR_CAND_MASK, 32'd0, value);
    close_trial("copy", width, offset, delay, start, lead);
  endtask

  // Transfer in flight: the address is driven at a falling hclk edge and
  // the pulse falls 'offset' later, in the address phase or the data phase
  task automatic trial_transfer(real width, real offset, bit write, logic [11:0] address, real lead);
    logic [31:0] value;
    bit          error;
    open_trial();
    trial_read_address = write ? -1 : address;
    line_up(lead, offset);
    @(negedge hclk);
    fork
      transfer(write, address, MASK_PLANAR, value, error);
      begin
        #(offset);
        pulse(width);
      end
    join
    trial_response = error ? "E" : "O";
    @(negedge hclk);
    access(1'b0, ADDR_CAND_MASK, 32'd0, value);
    close_trial(write ? "write" : "read", width, offset, -1, 0, lead);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam int WIDTHS = 13;
  real widths [WIDTHS] = '{0.05, 0.1, 0.2, 0.3, 0.45, 0.5, 0.8, 1.0, 1.3, 1.6, 2.0, 2.45, 2.6};

  initial begin : main
    string mode;
    int    first_width;
    int    last_width;
    int    last_delay;
    int    offsets;
    int    offset_step;
    mode        = "all";
    first_width = 0;
    last_width  = WIDTHS - 1;
    last_delay  = 7;
    offsets     = 50;
    offset_step = 1;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("first_width=%d", first_width));
    void'($value$plusargs("last_width=%d", last_width));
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

    if (bench_errors == 0 && (mode == "all" || mode == "copy"))
      for (int w = first_width; w <= last_width; w++)
        for (int k = 0; k <= last_delay; k++)
          for (int i = 0; i < offsets; i += offset_step)
            trial_copy(widths[w], 0.013 + 0.05 * i, k, 1 + (i + k) % 3, header_leads[(i + 3 * k) % LEADS]);

    if (bench_errors == 0 && (mode == "all" || mode == "read"))
      for (int w = first_width; w <= last_width; w++)
        for (int i = 0; i < offsets * 3 / 2; i += offset_step) begin
          trial_transfer(widths[w], 0.013 + 0.05 * i, 1'b0, ADDR_STATUS, header_leads[i % LEADS]);
          trial_transfer(widths[w], 0.013 + 0.05 * i, 1'b0, ADDR_JOB_COUNT, header_leads[(i + 4) % LEADS]);
        end

    if (bench_errors == 0 && (mode == "all" || mode == "write"))
      for (int w = first_width; w <= last_width; w++)
        for (int i = 0; i < offsets * 3 / 2; i += offset_step)
          trial_transfer(widths[w], 0.013 + 0.05 * i, 1'b1, ADDR_CAND_MASK, header_leads[(i + 2) % LEADS]);

    if (header_lag_max > HEADER_SKID) begin
      bench_errors++;
      $display("BENCH ERROR header take %0d edges after the pins", header_lag_max);
    end
    $display("SUMMARY trials %0d failing %0d bench_errors %0d stray_results %0d transfers %0d header_lag %0d",
             trials, trial_fails, bench_errors, stray_results, bus_transfers, header_lag_max);
    $finish;
  end

endmodule
