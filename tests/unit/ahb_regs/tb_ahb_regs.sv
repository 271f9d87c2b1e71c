// ============================================================================
// tb_ahb_regs.sv : unit testbench of the register slave
// ============================================================================

module tb_ahb_regs;

  import tumut_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Half periods give an hclk to clk ratio of 2.506, so the phases drift
  localparam time CLK_HALF    = 500;
  localparam time HCLK_HALF   = 1253;
  localparam time DRIVE_DELAY = 300;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  logic rst_n_sync;
  logic hresetn_sync;
  logic compute_view_n;
  logic fabric_view_n;

  reset_sync u_clk_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .rst_n_out   (rst_n_sync)
  );

  reset_sync u_hclk_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (1'b0),
    .rst_n_out   (hresetn_sync)
  );

  reset_sync u_compute_view (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .rst_n_out   (compute_view_n)
  );

  reset_sync u_fabric_view (
    .clk         (clk),
    .async_rst_n (hresetn),
    .test_mode   (1'b0),
    .rst_n_out   (fabric_view_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [11:0] haddr     = '0;
  logic [1:0]  htrans    = '0;
  logic        hwrite    = 1'b0;
  logic [2:0]  hsize     = 3'd2;
  logic [31:0] hwdata    = '0;
  logic        hsel      = 1'b0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  config_t     config_copy;
  logic        config_valid;
  logic [15:0] headers_accepted;
  logic [15:0] results_sent;

  // Single slave on the bus
  logic hready;
  assign hready = hreadyout;

  ahb_regs dut (
    .hclk                  (hclk),
    .hresetn_sync          (hresetn_sync),
    .compute_reset_in_hclk (~compute_view_n),
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .fabric_reset_in_clk   (~fabric_view_n),
    .ahb_in_haddr          (haddr),
    .ahb_in_htrans         (htrans),
    .ahb_in_hwrite         (hwrite),
    .ahb_in_hsize          (hsize),
    .ahb_in_hwdata         (hwdata),
    .ahb_in_hready         (hready),
    .ahb_in_hsel           (hsel),
    .ahb_rsp_hrdata        (hrdata),
    .ahb_rsp_hreadyout     (hreadyout),
    .ahb_rsp_hresp         (hresp),
    .config_copy           (config_copy),
    .config_valid          (config_valid),
    .headers_accepted      (headers_accepted),
    .results_sent          (results_sent)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %0t ps: %s got %h, expected %h", $time, what, got, want);
    end
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  localparam int REGISTERS = 9;
  localparam int STATUS    = 7;
  localparam int JOB_COUNT = 8;

  localparam logic [31:0] FIELD_MASK [REGISTERS] = '{
    32'h0000_0000, 32'h0000_07FF, 32'h0000_0001, 32'h3F3F_3F3F, 32'h3F3F_3F3F,
    32'h003F_3F3F, 32'h3F3F_3F3F, 32'h0000_0000, 32'h0000_0000
  };

  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h544D_4344, 32'h0000_07FF, 32'h0000_0000, 32'h0303_0302, 32'h0404_0301,
    32'h0005_0504, 32'h0202_0201, 32'h0000_0000, 32'h0000_0000
  };

  logic [31:0] model [REGISTERS];

  function automatic void model_reset();
    for (int i = 0; i < REGISTERS; i++) begin
      model[i] = RESET_VALUE[i];
    end
  endfunction

  function automatic bit is_config(input int index);
    return index >= 1 && index <= 6;
  endfunction

  function automatic config_t model_config();
    config_t value;
    value.cand_mask  = model[1][10:0];
    value.joint_sign = model[2][0];
    for (int c = 0; c < 11; c++) begin
      value.mode_bits[c] = model[3 + c / 4][8 * (c % 4) +: 6];
    end
    for (int j = 0; j < 4; j++) begin
      value.coding_bits[j] = model[6][8 * j +: 6];
    end
    return value;
  endfunction

  // ==========================================================================
  // Configuration copy monitor
  // ==========================================================================

  // Every value the copy takes must be a whole register set that was held,
  // never a mix of two
  config_t allowed_copies [$];
  config_t previous_copy;
  logic    previous_valid = 1'b0;
  int      copy_updates   = 0;

  function automatic void allow_copy(input config_t value);
    allowed_copies.push_back(value);
  endfunction

  function automatic void allow_reset();
    allowed_copies = {};
    allowed_copies.push_back(previous_copy);
    allowed_copies.push_back(model_config());
  endfunction

  // Every set the registers hold is a value the copy may take
  config_t previous_registers;

  always @(posedge hclk) begin
    #1;
    if (dut.config_registers !== previous_registers) begin
      allow_copy(dut.config_registers);
    end
    previous_registers = dut.config_registers;
  end

  always @(posedge clk) begin
    #1;
    if (!rst_n_sync) begin
      expect_equal("config_valid in compute reset", 128'(config_valid), 128'(1'b0));
      expect_equal("config_copy in compute reset", 128'(config_copy), 128'(model_reset_config()));
    end else if (config_copy !== previous_copy) begin
      bit found;
      found = 1'b0;
      copy_updates++;
      foreach (allowed_copies[i]) begin
        if (allowed_copies[i] === config_copy) begin
          found = 1'b1;
        end
      end
      checks++;
      if (!found) begin
        fail($sformatf("config_copy took %h, not a register set that was held", config_copy));
      end
    end
    if (previous_valid && !config_valid && rst_n_sync) begin
      fail("config_valid fell without a compute reset");
    end
    previous_copy  = config_copy;
    previous_valid = config_valid;
  end

  function automatic config_t model_reset_config();
    logic [31:0] saved [REGISTERS];
    config_t     value;
    saved = model;
    model_reset();
    value = model_config();
    model = saved;
    return value;
  endfunction

  // ==========================================================================
  // Job counters and their history
  // ==========================================================================

  logic counting = 1'b0;

  typedef struct {
    time         start;
    logic [31:0] value;
  } snapshot_t;

  snapshot_t counter_history [$];

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      headers_accepted <= '0;
      results_sent     <= '0;
    end else if (counting) begin
      if ($urandom_range(3) == 0) begin
        headers_accepted <= headers_accepted + 16'd1;
      end
      if ($urandom_range(4) == 0) begin
        results_sent <= results_sent + 16'd1;
      end
    end
  end

  always @(negedge clk) begin
    snapshot_t entry;
    entry.start = $time;
    entry.value = {results_sent, headers_accepted};
    if (counter_history.size() == 0 || counter_history[$].value !== entry.value) begin
      counter_history.push_back(entry);
    end
    while (counter_history.size() > 2 && counter_history[1].start < $time - 2000000) begin
      void'(counter_history.pop_front());
    end
  end

  // A JOB_COUNT read must equal counter values held within the window
  localparam time SNAPSHOT_WINDOW = 45000;

  function automatic bit recent_snapshot(input logic [31:0] value, input time read_time);
    for (int i = 0; i < counter_history.size(); i++) begin
      time finish = (i + 1 < counter_history.size()) ? counter_history[i + 1].start : read_time;
      if (counter_history[i].value === value && finish >= read_time - SNAPSHOT_WINDOW) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Unknown-value check on every output
  // ==========================================================================

  logic x_check = 1'b0;

  always @(negedge hclk) begin
    if (x_check) begin
      checks++;
      if ($isunknown({hrdata, hreadyout, hresp})) begin
        fail($sformatf("unknown AHB response %h %b %b", hrdata, hreadyout, hresp));
      end
    end
  end

  always @(negedge clk) begin
    if (x_check) begin
      checks++;
      if ($isunknown({config_copy, config_valid})) begin
        fail($sformatf("unknown configuration copy %h %b", config_copy, config_valid));
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic        modify;
    logic [31:0] keep_mask;
    logic [31:0] set_mask;
    logic [31:0] read_data;
    logic        error;
    int          wait_states;
    logic        first_hresp;
    int          accept_edge;
    time         accept_time;
  } transfer_t;

  // hclk edges since hresetn rose, held at 0 while it is low
  int edges_since_rise = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      edges_since_rise <= 0;
    end else begin
      edges_since_rise <= edges_since_rise + 1;
    end
  end

  function automatic transfer_t write_of(input int index, input logic [31:0] data);
    transfer_t t = '{default: '0};
    t.select     = 1'b1;
    t.trans      = 2'b10;
    t.write      = 1'b1;
    t.address    = 12'(index * 4);
    t.size       = 3'd2;
    t.write_data = data;
    return t;
  endfunction

  function automatic transfer_t read_of(input int index);
    transfer_t t = '{default: '0};
    t.select  = 1'b1;
    t.trans   = 2'b10;
    t.address = 12'(index * 4);
    t.size    = 3'd2;
    return t;
  endfunction

  function automatic transfer_t modify_of(input int index, input logic [31:0] keep_mask,
                                          input logic [31:0] set_mask);
    transfer_t t = write_of(index, '0);
    t.modify    = 1'b1;
    t.keep_mask = keep_mask;
    t.set_mask  = set_mask;
    return t;
  endfunction

  // Runs transfers back to back, address phase overlapping the previous
  // data phase, and returns them with their responses
  task automatic run(input transfer_t list [$], output transfer_t result [$]);
    transfer_t   address_phase;
    transfer_t   data_phase;
    bit          has_address = 1'b0;
    bit          has_data    = 1'b0;
    int          next        = 0;
    logic        last_ready  = 1'b1;
    logic        last_resp   = 1'b0;
    logic [31:0] last_rdata  = '0;
    bit          accepted;
    result = {};
    forever begin
      @(posedge hclk);
      accepted = 1'b0;
      if (last_ready) begin
        if (has_data) begin
          data_phase.read_data = last_rdata;
          data_phase.error     = last_resp;
          result.push_back(data_phase);
        end
        has_data = has_address;
        if (has_address) begin
          data_phase             = address_phase;
          data_phase.wait_states = 0;
          data_phase.accept_time = $time;
          accepted               = 1'b1;
          if (data_phase.modify) begin
            data_phase.write_data = (last_rdata & data_phase.keep_mask) | data_phase.set_mask;
          end
        end
        has_address = next < list.size();
        if (has_address) begin
          address_phase = list[next];
          next++;
        end
      end else if (has_data) begin
        if (data_phase.wait_states == 0) begin
          data_phase.first_hresp = last_resp;
        end
        data_phase.wait_states++;
      end
      #DRIVE_DELAY;
      if (accepted) begin
        data_phase.accept_edge = edges_since_rise;
      end
      if (has_address) begin
        hsel   = address_phase.select;
        htrans = address_phase.trans;
        haddr  = address_phase.address;
        hwrite = address_phase.write;
        hsize  = address_phase.size;
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = 12'($urandom);
        hwrite = 1'($urandom);
        hsize  = 3'($urandom);
      end
      if (has_data && data_phase.write) begin
        hwdata = data_phase.write_data;
      end else begin
        hwdata = $urandom;
      end
      if (!has_address && !has_data) begin
        break;
      end
      #1;
      last_ready = hready;
      last_resp  = hresp;
      last_rdata = hrdata;
      if (!hreadyout && !hresp) begin
        fail("wait state without ERROR");
      end
      if (!(has_data && !data_phase.write) && hrdata !== '0) begin
        fail($sformatf("hrdata %h outside a read data phase", hrdata));
      end
    end
  endtask

  // Checks responses against the model and applies accepted writes to it
  function automatic void check(input transfer_t result [$], input bit refuse_all);
    foreach (result[i]) begin
      transfer_t t     = result[i];
      int        index = int'(t.address[11:2]);
      bit        ours  = t.select && t.trans[1];
      bit        error = ours && (refuse_all || t.size != 3'd2);
      string     name  = $sformatf("transfer %0d (%s 0x%03h size %0d)", i,
                                   t.write ? "write" : "read", t.address, t.size);
      if (error) begin
        expect_equal({name, " hresp"}, 128'(t.error), 128'(1'b1));
        expect_equal({name, " wait states"}, 128'(t.wait_states), 128'd1);
        expect_equal({name, " first hresp"}, 128'(t.first_hresp), 128'(1'b1));
      end else begin
        expect_equal({name, " hresp"}, 128'(t.error), 128'(1'b0));
        expect_equal({name, " wait states"}, 128'(t.wait_states), 128'd0);
      end
      if (!ours || error) begin
        continue;
      end
      if (t.write) begin
        if (index < REGISTERS && FIELD_MASK[index] != '0) begin
          model[index] = t.write_data & FIELD_MASK[index];
        end
      end else if (index == JOB_COUNT) begin
        checks++;
        if (!recent_snapshot(t.read_data, t.accept_time)) begin
          fail($sformatf("%s: JOB_COUNT %h is no recent snapshot", name, t.read_data));
        end
      end else if (index != STATUS) begin
        expect_equal({name, " hrdata"}, 128'(t.read_data), 128'(index < REGISTERS ? model[index] : 32'h0));
      end
    end
  endfunction

  task automatic run_and_check(input transfer_t list [$]);
    transfer_t result [$];
    run(list, result);
    check(result, 1'b0);
  endtask

  task automatic read_register(input int index, output logic [31:0] value);
    transfer_t result [$];
    run('{read_of(index)}, result);
    value = result[0].read_data;
    expect_equal($sformatf("read of %0d hresp", index), 128'(result[0].error), 128'(1'b0));
  endtask

  // Polls STATUS until cfg_pending falls, then checks the copy
  task automatic wait_copy(input string what);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1]) begin
      fail({what, ": cfg_pending stuck high"});
    end
    expect_equal({what, ": config_valid"}, 128'(config_valid), 128'(1'b1));
    expect_equal({what, ": config_copy"}, 128'(config_copy), 128'(model_config()));
  endtask

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  transfer_t   list [$];
  transfer_t   result [$];
  logic [31:0] value;

  initial begin
    model_reset();
    previous_copy = model_reset_config();
    allow_reset();
    #100;
    rst_n   = 1'b0;
    hresetn = 1'b0;

    // ------------------------------------------------------------------------
    // Both resets low: every transfer is refused
    // ------------------------------------------------------------------------

    repeat (3) @(posedge hclk);
    list = '{read_of(0), write_of(1, 32'h0), read_of(1), read_of(7)};
    list[2].size = 3'd0;
    run(list, result);
    check(result, 1'b1);

    // ------------------------------------------------------------------------
    // hresetn rises during a stream of reads
    // ------------------------------------------------------------------------

    list = {};
    repeat (12) begin
      list.push_back(read_of(0));
    end
    fork
      run(list, result);
      begin
        repeat (2) @(posedge hclk);
        #(HCLK_HALF / 3);
        hresetn = 1'b1;
      end
    join
    begin
      automatic int refused  = 0;
      automatic bit answered = 1'b0;
      foreach (result[i]) begin
        automatic bit early = result[i].accept_edge <= 2;
        expect_equal($sformatf("release transfer %0d edge %0d hresp", i, result[i].accept_edge),
                     128'(result[i].error), 128'(early));
        if (early) begin
          refused++;
          expect_equal($sformatf("release transfer %0d wait states", i),
                       128'(result[i].wait_states), 128'd1);
          if (answered) begin
            fail("ERROR after the first OKAY");
          end
        end else begin
          answered = 1'b1;
          expect_equal($sformatf("release transfer %0d hrdata", i),
                       128'(result[i].read_data), 128'(RESET_VALUE[0]));
        end
      end
      if (refused < 2 || !answered) begin
        fail($sformatf("release stream: %0d refused, answered %0d", refused, answered));
      end
    end

    // ------------------------------------------------------------------------
    // Transfers while rst_n is low
    // ------------------------------------------------------------------------

    repeat (4) @(posedge hclk);
    x_check = 1'b1;
    read_register(STATUS, value);
    expect_equal("STATUS in compute reset", 128'(value), 128'h3);
    read_register(JOB_COUNT, value);
    expect_equal("JOB_COUNT in compute reset", 128'(value), 128'h0);
    expect_equal("config_valid in compute reset", 128'(config_valid), 128'(1'b0));
    run_and_check('{write_of(1, 32'h0000_0155), read_of(1)});

    #7777;
    rst_n = 1'b1;
    wait_copy("after rst_n release");
    read_register(STATUS, value);
    expect_equal("STATUS settled", 128'(value), 128'h0);

    // ------------------------------------------------------------------------
    // Reset values, including unlisted addresses
    // ------------------------------------------------------------------------

    hresetn = 1'b0;
    #5000;
    hresetn = 1'b1;
    model_reset();
    allow_reset();
    repeat (3) @(posedge hclk);
    list = {};
    for (int i = 0; i < REGISTERS + 3; i++) begin
      list.push_back(read_of(i));
    end
    list.push_back(read_of(1023));
    list.push_back(read_of(64));
    run_and_check(list);
    wait_copy("after hresetn release");

    // ------------------------------------------------------------------------
    // Write and read every register with masking
    // ------------------------------------------------------------------------

    for (int i = 0; i < REGISTERS; i++) begin
      list = '{write_of(i, 32'hFFFF_FFFF), read_of(i), write_of(i, 32'h0), read_of(i),
               write_of(i, random_word()), read_of(i)};
      run_and_check(list);
    end
    run_and_check('{write_of(9, 32'hFFFF_FFFF), read_of(9), write_of(255, 32'h1234_5678), read_of(255)});
    for (int i = 0; i < REGISTERS; i++) begin
      list = '{write_of(i, random_word())};
      run_and_check(list);
    end
    list = {};
    for (int i = 0; i < REGISTERS; i++) begin
      list.push_back(read_of(i));
    end
    run_and_check(list);
    wait_copy("after every register");

    // ------------------------------------------------------------------------
    // Back-to-back write then read, and read-modify-write
    // ------------------------------------------------------------------------

    for (int i = 1; i <= 6; i++) begin
      run_and_check('{write_of(i, random_word()), read_of(i)});
      run_and_check('{write_of(i, random_word()), write_of(i, random_word()), read_of(i), read_of(i)});
      run_and_check('{write_of(i, random_word()), read_of(i % 6 + 1), read_of(i)});
    end
    list = {};
    for (int n = 0; n < 24; n++) begin
      automatic int index = 1 + n % 6;
      list.push_back(read_of(index));
      list.push_back(modify_of(index, 32'h0000_FF0F, random_word() & 32'h0000_0A30));
      list.push_back(read_of(index));
      list.push_back(modify_of(index, 32'hFFFF_FFF0, 32'h3));
    end
    run_and_check(list);
    wait_copy("after read-modify-write");

    // ------------------------------------------------------------------------
    // Byte, halfword and doubleword transfers are refused
    // ------------------------------------------------------------------------

    for (int i = 0; i < REGISTERS; i++) begin
      list = {};
      for (int size = 0; size < 8; size++) begin
        automatic transfer_t write = write_of(i, random_word());
        automatic transfer_t read  = read_of(i);
        if (size == 2) begin
          continue;
        end
        write.size = 3'(size);
        read.size  = 3'(size);
        list.push_back(write);
        list.push_back(read_of(i));
        list.push_back(read);
      end
      run_and_check(list);
    end

    // ------------------------------------------------------------------------
    // Idle, busy and unselected transfers change nothing
    // ------------------------------------------------------------------------

    list = {};
    for (int i = 1; i <= 6; i++) begin
      automatic transfer_t idle     = write_of(i, random_word());
      automatic transfer_t busy     = write_of(i, random_word());
      automatic transfer_t other    = write_of(i, random_word());
      idle.trans    = 2'b00;
      busy.trans    = 2'b01;
      other.select  = 1'b0;
      list.push_back(idle);
      list.push_back(busy);
      list.push_back(other);
      list.push_back(read_of(i));
    end
    run_and_check(list);

    // ------------------------------------------------------------------------
    // cfg_pending follows a write until its copy arrives
    // ------------------------------------------------------------------------

    for (int i = 1; i <= 6; i++) begin
      run(('{write_of(i, random_word()), read_of(STATUS)}), result);
      check(result, 1'b0);
      expect_equal("cfg_pending right after a write", 128'(result[1].read_data[1]), 128'(1'b1));
      wait_copy($sformatf("write of register %0d", i));
    end

    // ------------------------------------------------------------------------
    // hresetn alone after one and after two writes
    // ------------------------------------------------------------------------

    for (int writes = 1; writes <= 2; writes++) begin
      for (int delay = 0; delay < 14; delay++) begin
        list = {};
        for (int n = 0; n < writes; n++) begin
          list.push_back(write_of(1 + (delay + n) % 6, random_word()));
        end
        run_and_check(list);
        repeat (delay) @(posedge hclk);
        #(delay * 211);
        hresetn = 1'b0;
        model_reset();
        allow_copy(model_config());
        #(3000 + delay * 97);
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
        wait_copy($sformatf("hresetn after %0d writes, delay %0d", writes, delay));
        list = {};
        for (int i = 0; i < REGISTERS - 1; i++) begin
          list.push_back(read_of(i));
        end
        run_and_check(list);
        allow_reset();
      end
    end

    // ------------------------------------------------------------------------
    // rst_n alone after two writes
    // ------------------------------------------------------------------------

    for (int delay = 0; delay < 14; delay++) begin
      run_and_check('{write_of(1 + delay % 6, random_word()), write_of(1 + (delay + 3) % 6, random_word())});
      repeat (delay) @(posedge hclk);
      #(delay * 173);
      rst_n = 1'b0;
      #(2000 + delay * 313);
      read_register(STATUS, value);
      expect_equal("STATUS.compute_reset in rst_n", 128'(value[0]), 128'(1'b1));
      expect_equal("STATUS.cfg_pending in rst_n", 128'(value[1]), 128'(1'b1));
      rst_n = 1'b1;
      @(posedge config_valid);
      #1;
      expect_equal($sformatf("copy as config_valid rises, delay %0d", delay),
                   128'(config_copy), 128'(model_config()));
      wait_copy($sformatf("rst_n after two writes, delay %0d", delay));
    end

    // ------------------------------------------------------------------------
    // Reset pulses shorter than an hclk cycle
    // ------------------------------------------------------------------------

    for (int pulse = 0; pulse < 10; pulse++) begin
      run_and_check('{write_of(1 + pulse % 6, random_word())});
      #(pulse * 157);
      rst_n = 1'b0;
      #(200 + pulse * 230);
      rst_n = 1'b1;
      wait_copy($sformatf("short rst_n pulse %0d", pulse));
      run_and_check('{write_of(1 + (pulse + 2) % 6, random_word())});
      #(pulse * 101);
      hresetn = 1'b0;
      model_reset();
      allow_copy(model_config());
      #(200 + pulse * 230);
      hresetn = 1'b1;
      repeat (3) @(posedge hclk);
      wait_copy($sformatf("short hresetn pulse %0d", pulse));
      allow_reset();
    end

    // ------------------------------------------------------------------------
    // Status crossing
    // ------------------------------------------------------------------------

    counting = 1'b1;
    list = {};
    for (int n = 0; n < 60; n++) begin
      list.push_back(read_of(JOB_COUNT));
      if (n % 3 == 0) begin
        list.push_back(read_of(2));
      end
    end
    run_and_check(list);
    counting = 1'b0;
    #60000;
    read_register(JOB_COUNT, value);
    expect_equal("JOB_COUNT at rest", 128'(value), 128'({results_sent, headers_accepted}));
    if (value[15:0] < 16'd10 || value[31:16] < 16'd10) begin
      fail($sformatf("counters barely moved: %h", value));
    end

    // Counters return to 0 with rst_n, and hresetn clears the snapshot
    rst_n = 1'b0;
    #4000;
    read_register(JOB_COUNT, value);
    expect_equal("JOB_COUNT in rst_n", 128'(value), 128'h0);
    rst_n = 1'b1;
    wait_copy("rst_n with counters");
    counting = 1'b1;
    #30000;
    counting = 1'b0;
    hresetn = 1'b0;
    model_reset();
    allow_copy(model_config());
    #3000;
    hresetn = 1'b1;
    @(posedge hclk);
    read_register(JOB_COUNT, value);
    expect_equal("JOB_COUNT right after hresetn", 128'(value), 128'h0);
    #60000;
    read_register(JOB_COUNT, value);
    expect_equal("JOB_COUNT after hresetn", 128'(value), 128'({results_sent, headers_accepted}));
    wait_copy("final");

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    if (copy_updates < 20) begin
      fail($sformatf("only %0d copy updates were seen", copy_updates));
    end
    $display("%0d checks, %0d copy updates, %0d failures", checks, copy_updates, errors);
    if (errors != 0) begin
      $fatal(1, "tb_ahb_regs FAILED");
    end
    $display("tb_ahb_regs PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_ahb_regs timed out");
  end

endmodule
