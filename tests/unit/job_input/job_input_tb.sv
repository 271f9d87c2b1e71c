// ============================================================================
// job_input_tb.sv : unit testbench of job_input
// ============================================================================

`timescale 1ns / 1ps

module job_input_tb;
  import tumut_pkg::*;

  localparam int MAX_ENTRIES = 65536;
  localparam int STALL_LIMIT = 5000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               rst_n = 1'b0;
  logic               job_valid = 1'b0;
  logic [127:0]       job_data = '0;
  logic               job_ready;
  logic               config_valid = 1'b0;
  config_t            config_copy = '0;
  logic               header_allow = 1'b0;
  logic               luma_allow = 1'b0;
  logic               header_accept;
  job_context_t       header_context;
  logic               header_bank;
  logic               neighbours_done;
  logic               luma_first;
  logic               luma_last;
  logic [1:0]         orig_write_enable;
  logic [1:0][7:0]    orig_address;
  logic [127:0]       orig_write_data;
  logic [1:0]         dsy_write_enable;
  logic [1:0][7:0]    dsy_address;
  logic [63:0]        dsy_write_data;
  logic [1:0]         nbr_line_write_enable;
  logic [1:0]         nbr_line_read_enable;
  logic [1:0][6:0]    nbr_line_address;
  logic [63:0]        nbr_line_write_data;
  logic [1:0][63:0]   nbr_line_read_data;
  logic [1:0]         nbr_cclm_write_enable;
  logic [1:0][6:0]    nbr_cclm_address;
  logic [63:0]        nbr_cclm_write_data;

  job_input u_job_input (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .job_valid             (job_valid),
    .job_data              (job_data),
    .job_ready             (job_ready),
    .config_valid          (config_valid),
    .config_copy           (config_copy),
    .header_allow          (header_allow),
    .luma_allow            (luma_allow),
    .header_accept         (header_accept),
    .header_context        (header_context),
    .header_bank           (header_bank),
    .neighbours_done       (neighbours_done),
    .luma_first            (luma_first),
    .luma_last             (luma_last),
    .orig_write_enable     (orig_write_enable),
    .orig_address          (orig_address),
    .orig_write_data       (orig_write_data),
    .dsy_write_enable      (dsy_write_enable),
    .dsy_address           (dsy_address),
    .dsy_write_data        (dsy_write_data),
    .nbr_line_write_enable (nbr_line_write_enable),
    .nbr_line_read_enable  (nbr_line_read_enable),
    .nbr_line_address      (nbr_line_address),
    .nbr_line_write_data   (nbr_line_write_data),
    .nbr_line_read_data    (nbr_line_read_data),
    .nbr_cclm_write_enable (nbr_cclm_write_enable),
    .nbr_cclm_address      (nbr_cclm_address),
    .nbr_cclm_write_data   (nbr_cclm_write_data)
  );

  // Reference line memories, read back for column -1
  for (genvar bank = 0; bank < 2; bank++) begin : g_line_ram
    sram_128x64 u_line_ram (
      .clk          (clk),
      .scan_en      (1'b0),
      .read_enable  (nbr_line_read_enable[bank]),
      .write_enable (nbr_line_write_enable[bank]),
      .address      (nbr_line_address[bank]),
      .write_data   (nbr_line_write_data),
      .read_data    (nbr_line_read_data[bank])
    );
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Entry kinds: 0 beat, 1 compute reset of the given length
  logic [1:0]   entry_kind  [MAX_ENTRIES];
  logic [127:0] entry_value [MAX_ENTRIES];
  int           entry_count;

  int valid_percent;
  int allow_percent;
  int luma_delay_max;
  int config_period;

  initial begin
    string path;
    int    file;
    int    status;
    string kind;
    logic [127:0] value;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    entry_count = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%s %h\n", kind, value);
      if (status == 2) begin
        entry_kind[entry_count]  = (kind == "R") ? 2'd1 : 2'd0;
        entry_value[entry_count] = value;
        entry_count++;
      end
    end
    $fclose(file);

    if (!$value$plusargs("valid_percent=%d", valid_percent)) valid_percent = 70;
    if (!$value$plusargs("allow_percent=%d", allow_percent)) allow_percent = 60;
    if (!$value$plusargs("luma_delay_max=%d", luma_delay_max)) luma_delay_max = 30;
    if (!$value$plusargs("config_period=%d", config_period)) config_period = 37;
  end

  // ==========================================================================
  // Source, engine stand-in and monitor
  // ==========================================================================

  int      log_file;
  int      edge_count = 0;
  int      entry = 0;
  int      reset_left = 8;
  int      config_wait = 3;
  int      idle_cycles = 0;
  int      luma_wait = -1;
  logic    loading = 1'b0;
  logic    layout_seen = 1'b0;
  config_t logged_config = '0;
  logic    logged_allow = 1'b0;
  int      drain = 0;
  int      errors = 0;

  initial begin
    string path;
    if (!$value$plusargs("log=%s", path)) begin
      path = "job_input.log";
    end
    log_file = $fopen(path, "w");
  end

  function automatic config_t random_config();
    logic [127:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom};
    return config_t'(bits[$bits(config_t)-1:0]);
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    // Monitor: values of the cycle that ends at this edge
    if (!layout_seen || config_copy != logged_config) begin
      $fdisplay(log_file, "C %0d %h", edge_count, config_copy);
      logged_config = config_copy;
    end
    if (!layout_seen || header_allow != logged_allow) begin
      $fdisplay(log_file, "G %0d %0d", edge_count, header_allow);
      logged_allow = header_allow;
    end
    layout_seen = 1'b1;

    if (edge_count > 0 && job_ready && (!rst_n || !config_valid)) begin
      $error("job_ready high at edge %0d while rst_n=%0d config_valid=%0d", edge_count, rst_n, config_valid);
      errors++;
    end
    if (job_valid && job_ready) begin
      $fdisplay(log_file, "A %0d %h %0d %0d", edge_count, job_data, header_allow, luma_allow);
    end
    // Outputs are logged in reset too, since a write enabled before the
    // reset edge still reaches the memory
    if (header_accept) begin
      $fdisplay(log_file, "H %0d %0d %h", edge_count, header_bank, header_context);
    end
    if (neighbours_done) $fdisplay(log_file, "P %0d neighbours_done", edge_count);
    if (luma_first) $fdisplay(log_file, "P %0d luma_first", edge_count);
    if (luma_last) $fdisplay(log_file, "P %0d luma_last", edge_count);
    for (int bank = 0; bank < 2; bank++) begin
      if (orig_write_enable[bank]) begin
        $fdisplay(log_file, "W %0d orig %0d %h %h", edge_count, bank, orig_address[bank], orig_write_data);
      end
      if (dsy_write_enable[bank]) begin
        $fdisplay(log_file, "W %0d dsy %0d %h %h", edge_count, bank, dsy_address[bank], dsy_write_data);
      end
      if (nbr_line_write_enable[bank]) begin
        $fdisplay(log_file, "W %0d line %0d %h %h", edge_count, bank, nbr_line_address[bank], nbr_line_write_data);
      end
      if (nbr_cclm_write_enable[bank]) begin
        $fdisplay(log_file, "W %0d cclm %0d %h %h", edge_count, bank, nbr_cclm_address[bank], nbr_cclm_write_data);
      end
      if (nbr_line_read_enable[bank]) begin
        $fdisplay(log_file, "Q %0d %0d %h", edge_count, bank, nbr_line_address[bank]);
      end
    end

    // Source
    if (job_valid && job_ready) begin
      entry++;
      idle_cycles = 0;
      job_valid <= 1'b0;
    end else begin
      idle_cycles++;
      if (idle_cycles > STALL_LIMIT) begin
        $fatal(1, "no beat accepted for %0d cycles at entry %0d", STALL_LIMIT, entry);
      end
    end

    // Compute reset, with the configuration copy arriving after it
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= reset_left == 0;
      if (reset_left == 0) begin
        $fdisplay(log_file, "E %0d", edge_count + 1);
        config_wait = 2 + int'($urandom % 6);
      end
    end else if (entry < entry_count && entry_kind[entry] == 2'd1) begin
      reset_left = int'(entry_value[entry]);
      $fdisplay(log_file, "R %0d", edge_count + 1);
      rst_n <= 1'b0;
      config_valid <= 1'b0;
      entry++;
    end else if (config_wait > 0) begin
      config_wait--;
      config_valid <= config_wait == 0;
    end

    if (!(job_valid && !job_ready) && entry < entry_count && entry_kind[entry] == 2'd0) begin
      if (int'($urandom % 100) < valid_percent) begin
        job_valid <= 1'b1;
        job_data <= entry_value[entry];
      end else begin
        job_valid <= 1'b0;
        job_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end else if (!(job_valid && !job_ready)) begin
      job_valid <= 1'b0;
    end

    // Configuration changes at random times
    if (int'($urandom % config_period) == 0) begin
      config_copy <= random_config();
    end

    // Engine stand-in: header slots at random, luma once the lines are loaded
    if (int'($urandom % 100) < allow_percent) begin
      header_allow <= 1'b1;
    end else if (int'($urandom % 4) == 0) begin
      header_allow <= 1'b0;
    end
    if (!rst_n) begin
      loading = 1'b0;
      luma_wait = -1;
      luma_allow <= 1'b0;
    end else begin
      if (header_accept) begin
        loading = 1'b1;
      end
      if (loading && neighbours_done) begin
        luma_wait = (luma_delay_max > 0) ? int'($urandom % (luma_delay_max + 1)) : 0;
      end
      if (luma_wait == 0) begin
        luma_allow <= 1'b1;
        luma_wait = -1;
      end else if (luma_wait > 0) begin
        luma_wait--;
      end
      if (luma_first) begin
        luma_allow <= 1'b0;
        loading = 1'b0;
      end
    end

    // End of the stream
    if (entry >= entry_count) begin
      drain++;
      if (drain == 100) begin
        $fdisplay(log_file, "D %0d", edge_count);
        $fclose(log_file);
        if (errors != 0) begin
          $fatal(1, "%0d errors", errors);
        end
        $finish;
      end
    end
  end

endmodule
