// ============================================================================
// tumut_cmd.sv : chroma intra mode decision block
// ============================================================================

module tumut_cmd
  import tumut_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Job stream
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [127:0] job_data,

  // Result stream
  output logic         res_valid,
  output logic [95:0]  res_data,

  // AHB-Lite request, south pins
  input  logic [11:0]  ahb_in_haddr,
  input  logic [1:0]   ahb_in_htrans,
  input  logic         ahb_in_hwrite,
  input  logic [2:0]   ahb_in_hsize,
  input  logic [31:0]  ahb_in_hwdata,
  input  logic         ahb_in_hready,
  input  logic [3:0]   ahb_in_sel,

  // AHB-Lite request, north pins
  output logic [11:0]  ahb_out_haddr,
  output logic [1:0]   ahb_out_htrans,
  output logic         ahb_out_hwrite,
  output logic [2:0]   ahb_out_hsize,
  output logic [31:0]  ahb_out_hwdata,
  output logic         ahb_out_hready,
  output logic [3:0]   ahb_out_sel,

  // AHB-Lite response
  output logic [31:0]  ahb_rsp_hrdata,
  output logic         ahb_rsp_hreadyout,
  output logic         ahb_rsp_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in the layout
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // AHB-Lite feedthrough
  // ==========================================================================

  assign ahb_out_haddr  = ahb_in_haddr;
  assign ahb_out_htrans = ahb_in_htrans;
  assign ahb_out_hwrite = ahb_in_hwrite;
  assign ahb_out_hsize  = ahb_in_hsize;
  assign ahb_out_hwdata = ahb_in_hwdata;
  assign ahb_out_hready = ahb_in_hready;
  assign ahb_out_sel    = {ahb_in_sel[0], ahb_in_sel[3:1]};

  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic compute_rst_n;
  logic fabric_rst_n;
  logic fabric_rst_n_in_clk;
  logic compute_rst_n_in_hclk;

  reset_sync u_compute_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (compute_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .rst_n_out   (fabric_rst_n)
  );

  reset_sync u_fabric_reset_clk (
    .clk         (clk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .rst_n_out   (fabric_rst_n_in_clk)
  );

  reset_sync u_compute_reset_hclk (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (compute_rst_n_in_hclk)
  );

  // ==========================================================================
  // Register slave
  // ==========================================================================

  config_t     config_copy;
  logic        config_valid;
  logic [15:0] headers_accepted;
  logic [15:0] results_sent;

  ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .hresetn_sync          (fabric_rst_n),
    .compute_reset_in_hclk (~compute_rst_n_in_hclk),
    .clk                   (clk),
    .rst_n_sync            (compute_rst_n),
    .fabric_reset_in_clk   (~fabric_rst_n_in_clk),
    .ahb_in_haddr          (ahb_in_haddr),
    .ahb_in_htrans         (ahb_in_htrans),
    .ahb_in_hwrite         (ahb_in_hwrite),
    .ahb_in_hsize          (ahb_in_hsize),
    .ahb_in_hwdata         (ahb_in_hwdata),
    .ahb_in_hready         (ahb_in_hready),
    .ahb_in_hsel           (ahb_in_sel[0]),
    .ahb_rsp_hrdata        (ahb_rsp_hrdata),
    .ahb_rsp_hreadyout     (ahb_rsp_hreadyout),
    .ahb_rsp_hresp         (ahb_rsp_hresp),
    .config_copy           (config_copy),
    .config_valid          (config_valid),
    .headers_accepted      (headers_accepted),
    .results_sent          (results_sent)
  );

  // ==========================================================================
  // Job input
  // ==========================================================================

  logic              header_allow;
  logic              luma_allow;
  logic              header_accept;
  job_context_t      header_context;
  logic              header_bank;
  logic              neighbours_done;
  logic              luma_first;
  logic              luma_last;

  logic [1:0]        orig_write_enable;
  logic [1:0][7:0]   orig_write_address;
  logic [127:0]      orig_write_data;
  logic [1:0]        dsy_write_enable;
  logic [1:0][7:0]   dsy_write_address;
  logic [63:0]       dsy_write_data;
  logic [1:0]        line_write_enable;
  logic [1:0]        column_read_enable;
  logic [1:0][6:0]   line_input_address;
  logic [63:0]       line_write_data;
  logic [1:0][63:0]  line_read_data;
  logic [1:0]        cclm_write_enable;
  logic [1:0][6:0]   cclm_write_address;
  logic [63:0]       cclm_write_data;

  job_input u_job_input (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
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
    .orig_address          (orig_write_address),
    .orig_write_data       (orig_write_data),
    .dsy_write_enable      (dsy_write_enable),
    .dsy_address           (dsy_write_address),
    .dsy_write_data        (dsy_write_data),
    .nbr_line_write_enable (line_write_enable),
    .nbr_line_read_enable  (column_read_enable),
    .nbr_line_address      (line_input_address),
    .nbr_line_write_data   (line_write_data),
    .nbr_line_read_data    (line_read_data),
    .nbr_cclm_write_enable (cclm_write_enable),
    .nbr_cclm_address      (cclm_write_address),
    .nbr_cclm_write_data   (cclm_write_data)
  );

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic [1:0]   ref_read_enable;
  logic [6:0]   ref_address;
  logic         ref_load_start;
  logic [1:0]   ref_size;
  logic         ref_write_valid;
  logic [6:0]   ref_write_address;
  logic         ref_write_bank;
  logic         cclm_start;
  logic         cclm_bank;
  logic         cclm_slot;
  logic [1:0]   cclm_size;
  logic [6:0]   cclm_avail_top;
  logic [6:0]   cclm_avail_left;
  logic         cclm_done;
  row_control_t row;
  logic [1:0]   orig_read_enable;
  logic [1:0]   dsy_read_enable;
  logic [7:0]   row_address;

  // Job input raises luma_first and luma_last one cycle after the pin
  // accepts the beat. The linear-model rows then lead D(N) by two cycles,
  // which puts res_valid exactly L(N) edges after the last luma beat.
  engine_control #(
    .DIRECT_DELAY (1),
    .LINEAR_LEAD  (2)
  ) u_engine (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .header_accept     (header_accept),
    .header_context    (header_context),
    .header_bank       (header_bank),
    .neighbours_done   (neighbours_done),
    .luma_first        (luma_first),
    .luma_last         (luma_last),
    .header_allow      (header_allow),
    .luma_allow        (luma_allow),
    .ref_read_enable   (ref_read_enable),
    .ref_address       (ref_address),
    .ref_load_start    (ref_load_start),
    .ref_size          (ref_size),
    .ref_write_valid   (ref_write_valid),
    .ref_write_address (ref_write_address),
    .ref_write_bank    (ref_write_bank),
    .cclm_start        (cclm_start),
    .cclm_bank         (cclm_bank),
    .cclm_slot         (cclm_slot),
    .cclm_size         (cclm_size),
    .cclm_avail_top    (cclm_avail_top),
    .cclm_avail_left   (cclm_avail_left),
    .cclm_done         (cclm_done),
    .row               (row),
    .orig_read_enable  (orig_read_enable),
    .dsy_read_enable   (dsy_read_enable),
    .row_address       (row_address),
    .result_valid      (res_valid),
    .headers_accepted  (headers_accepted),
    .results_sent      (results_sent)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [1:0][127:0] orig_read_data;
  logic [1:0][63:0]  dsy_read_data;
  logic              cclm_read_enable [2];
  logic [6:0]        cclm_read_address;
  logic [63:0]       cclm_read_data [2];
  logic [1:0][7:0]   orig_address;
  logic [1:0][7:0]   dsy_address;
  logic [1:0][6:0]   line_address;
  logic [1:0][6:0]   cclm_address;
  logic [1:0]        line_read_enable;

  // Read clients take the address while they read
  for (genvar q = 0; q < 2; q++) begin : g_bank
    assign orig_address[q] = orig_read_enable[q] ? row_address : orig_write_address[q];
    assign dsy_address[q] = dsy_read_enable[q] ? row_address : dsy_write_address[q];
    assign line_address[q] = ref_read_enable[q] ? ref_address : line_input_address[q];
    assign line_read_enable[q] = ref_read_enable[q] | column_read_enable[q];
    assign cclm_address[q] = cclm_read_enable[q] ? cclm_read_address : cclm_write_address[q];
  end

  sram_256x128 u_orig_ram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (orig_read_enable[0]),
    .write_enable (orig_write_enable[0]),
    .address      (orig_address[0]),
    .write_data   (orig_write_data),
    .read_data    (orig_read_data[0])
  );

  sram_256x128 u_orig_ram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (orig_read_enable[1]),
    .write_enable (orig_write_enable[1]),
    .address      (orig_address[1]),
    .write_data   (orig_write_data),
    .read_data    (orig_read_data[1])
  );

  sram_256x64 u_dsy_ram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (dsy_read_enable[0]),
    .write_enable (dsy_write_enable[0]),
    .address      (dsy_address[0]),
    .write_data   (dsy_write_data),
    .read_data    (dsy_read_data[0])
  );

  sram_256x64 u_dsy_ram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (dsy_read_enable[1]),
    .write_enable (dsy_write_enable[1]),
    .address      (dsy_address[1]),
    .write_data   (dsy_write_data),
    .read_data    (dsy_read_data[1])
  );

  sram_128x64 u_nbr_line_ram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (line_read_enable[0]),
    .write_enable (line_write_enable[0]),
    .address      (line_address[0]),
    .write_data   (line_write_data),
    .read_data    (line_read_data[0])
  );

  sram_128x64 u_nbr_line_ram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (line_read_enable[1]),
    .write_enable (line_write_enable[1]),
    .address      (line_address[1]),
    .write_data   (line_write_data),
    .read_data    (line_read_data[1])
  );

  sram_128x64 u_nbr_cclm_ram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (cclm_read_enable[0]),
    .write_enable (cclm_write_enable[0]),
    .address      (cclm_address[0]),
    .write_data   (cclm_write_data),
    .read_data    (cclm_read_data[0])
  );

  sram_128x64 u_nbr_cclm_ram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (cclm_read_enable[1]),
    .write_enable (cclm_write_enable[1]),
    .address      (cclm_address[1]),
    .write_data   (cclm_write_data),
    .read_data    (cclm_read_data[1])
  );

  // ==========================================================================
  // Model parameters
  // ==========================================================================

  model_set_t model_sets [2][6];

  cclm_params u_cclm (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .scan_en              (scan_en),
    .start                (cclm_start),
    .bank                 (cclm_bank),
    .slot                 (cclm_slot),
    .size                 (cclm_size),
    .avail_top            (cclm_avail_top),
    .avail_left           (cclm_avail_left),
    .nbr_cclm_read_enable (cclm_read_enable),
    .nbr_cclm_address     (cclm_read_address),
    .nbr_cclm_read_data   (cclm_read_data),
    .done                 (cclm_done),
    .model_sets           (model_sets)
  );

  // ==========================================================================
  // Prediction
  // ==========================================================================

  logic            read_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  // Samples travel in 16-bit containers whose upper six bits are zero
  logic [127:0]    orig_word;
  logic [63:0]     dsy_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][9:0] dsy_row;
  logic [3:0][9:0] orig_cb_read;
  logic [3:0][9:0] orig_cr_read;
  logic [3:0][9:0] orig_cb;
  logic [3:0][9:0] orig_cr;
  logic            pred_valid;
  logic [3:0][9:0] pred_cb;
  logic [3:0][9:0] pred_cr;
  row_control_t    pred_row;

  // Bank of the read data, two cycles after the row
  pipe_delay #(.WIDTH(1), .DEPTH(2)) u_read_slot (
    .clk      (clk),
    .rst_n    (compute_rst_n),
    .in_data  (row.slot),
    .out_data (read_slot)
  );

  assign orig_word = read_slot ? orig_read_data[1] : orig_read_data[0];
  assign dsy_word = read_slot ? dsy_read_data[1] : dsy_read_data[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign dsy_row[lane] = dsy_word[16*lane +: SAMPLE_BITS];
    assign orig_cb_read[lane] = orig_word[16*lane +: SAMPLE_BITS];
    assign orig_cr_read[lane] = orig_word[64 + 16*lane +: SAMPLE_BITS];
  end

  intra_predictor u_predictor (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .scan_en           (scan_en),
    .ref_load_start    (ref_load_start),
    .ref_size          (ref_size),
    .ref_write_valid   (ref_write_valid),
    .ref_write_address (ref_write_address),
    .ref_write_data    (line_read_data[ref_write_bank]),
    .row               (row),
    .dsy_row           (dsy_row),
    .model_sets        (model_sets),
    .pred_valid        (pred_valid),
    .pred_cb           (pred_cb),
    .pred_cr           (pred_cr),
    .pred_row          (pred_row)
  );

  // Originals meet the prediction three cycles after the read data
  pipe_delay #(.WIDTH(80), .DEPTH(3)) u_orig_delay (
    .clk      (clk),
    .rst_n    (compute_rst_n),
    .in_data  ({orig_cb_read, orig_cr_read}),
    .out_data ({orig_cb, orig_cr})
  );

  // ==========================================================================
  // Cost, ranking and result
  // ==========================================================================

  logic            cost_valid;
  candidate_cost_t cost;
  logic            result_valid;
  logic [95:0]     result_data;
  logic            result_leaving;

  cost_unit u_cost (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .row        (pred_row),
    .pred_cb    (pred_cb),
    .pred_cr    (pred_cr),
    .orig_cb    (orig_cb),
    .orig_cr    (orig_cr),
    .cost_valid (cost_valid),
    .cost       (cost)
  );

  rank_best3 u_rank (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .cost_valid   (cost_valid),
    .cost         (cost),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  result_output u_result (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .res_valid    (result_leaving),
    .res_data     (res_data)
  );

  // The synchronized reset asserts without a clock, so res_valid drops in
  // the cycle rst_n falls. The register alone would show a dropped job's
  // result at the next edge.
  assign res_valid = result_leaving & compute_rst_n;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each memory sees one client a cycle
  for (genvar q = 0; q < 2; q++) begin : g_client_check
    assert property (@(posedge clk) disable iff (!compute_rst_n)
      !(ref_read_enable[q] && column_read_enable[q]));

    assert property (@(posedge clk) disable iff (!compute_rst_n)
      !(line_read_enable[q] && line_write_enable[q]));

    assert property (@(posedge clk) disable iff (!compute_rst_n)
      !(orig_read_enable[q] && orig_write_enable[q]));

    assert property (@(posedge clk) disable iff (!compute_rst_n)
      !(dsy_read_enable[q] && dsy_write_enable[q]));

    assert property (@(posedge clk) disable iff (!compute_rst_n)
      !(cclm_read_enable[q] && cclm_write_enable[q]));
  end

  // The prediction row and its valid flag agree
  assert property (@(posedge clk) disable iff (!compute_rst_n)
    pred_valid == pred_row.valid);

endmodule
