// ============================================================================
// tumut_column.sv : four stacked Tumut-CMD blocks
// ============================================================================

module tumut_column (
  // AHB-Lite request, south and north edges
  input  logic [11:0]   ahb_in_haddr,
  input  logic [1:0]    ahb_in_htrans,
  input  logic          ahb_in_hwrite,
  input  logic [2:0]    ahb_in_hsize,
  input  logic [31:0]   ahb_in_hwdata,
  input  logic          ahb_in_hready,
  input  logic [3:0]    ahb_in_sel,
  output logic [11:0]   ahb_out_haddr,
  output logic [1:0]    ahb_out_htrans,
  output logic          ahb_out_hwrite,
  output logic [2:0]    ahb_out_hsize,
  output logic [31:0]   ahb_out_hwdata,
  output logic          ahb_out_hready,
  output logic [3:0]    ahb_out_sel,

  // Block 0
  input  logic          clk_0,
  input  logic          rst_n_0,
  input  logic          hclk_0,
  input  logic          hresetn_0,
  input  logic          job_valid_0,
  input  logic [127:0]  job_data_0,
  input  logic          scan_en_0,
  input  logic          test_mode_0,
  input  logic [7:0]    scan_in_0,
  output logic          job_ready_0,
  output logic [31:0]   ahb_rsp_hrdata_0,
  output logic          ahb_rsp_hreadyout_0,
  output logic          ahb_rsp_hresp_0,
  output logic [7:0]    scan_out_0,
  output logic          res_valid_0,
  output logic [95:0]   res_data_0,

  // Block 1
  input  logic          clk_1,
  input  logic          rst_n_1,
  input  logic          hclk_1,
  input  logic          hresetn_1,
  input  logic          job_valid_1,
  input  logic [127:0]  job_data_1,
  input  logic          scan_en_1,
  input  logic          test_mode_1,
  input  logic [7:0]    scan_in_1,
  output logic          job_ready_1,
  output logic [31:0]   ahb_rsp_hrdata_1,
  output logic          ahb_rsp_hreadyout_1,
  output logic          ahb_rsp_hresp_1,
  output logic [7:0]    scan_out_1,
  output logic          res_valid_1,
  output logic [95:0]   res_data_1,

  // Block 2
  input  logic          clk_2,
  input  logic          rst_n_2,
  input  logic          hclk_2,
  input  logic          hresetn_2,
  input  logic          job_valid_2,
  input  logic [127:0]  job_data_2,
  input  logic          scan_en_2,
  input  logic          test_mode_2,
  input  logic [7:0]    scan_in_2,
  output logic          job_ready_2,
  output logic [31:0]   ahb_rsp_hrdata_2,
  output logic          ahb_rsp_hreadyout_2,
  output logic          ahb_rsp_hresp_2,
  output logic [7:0]    scan_out_2,
  output logic          res_valid_2,
  output logic [95:0]   res_data_2,

  // Block 3
  input  logic          clk_3,
  input  logic          rst_n_3,
  input  logic          hclk_3,
  input  logic          hresetn_3,
  input  logic          job_valid_3,
  input  logic [127:0]  job_data_3,
  input  logic          scan_en_3,
  input  logic          test_mode_3,
  input  logic [7:0]    scan_in_3,
  output logic          job_ready_3,
  output logic [31:0]   ahb_rsp_hrdata_3,
  output logic          ahb_rsp_hreadyout_3,
  output logic          ahb_rsp_hresp_3,
  output logic [7:0]    scan_out_3,
  output logic          res_valid_3,
  output logic [95:0]   res_data_3
);

  // ==========================================================================
  // Request chain between the blocks
  // ==========================================================================

  logic [11:0]   link_1_haddr;
  logic [1:0]    link_1_htrans;
  logic          link_1_hwrite;
  logic [2:0]    link_1_hsize;
  logic [31:0]   link_1_hwdata;
  logic          link_1_hready;
  logic [3:0]    link_1_sel;

  logic [11:0]   link_2_haddr;
  logic [1:0]    link_2_htrans;
  logic          link_2_hwrite;
  logic [2:0]    link_2_hsize;
  logic [31:0]   link_2_hwdata;
  logic          link_2_hready;
  logic [3:0]    link_2_sel;

  logic [11:0]   link_3_haddr;
  logic [1:0]    link_3_htrans;
  logic          link_3_hwrite;
  logic [2:0]    link_3_hsize;
  logic [31:0]   link_3_hwdata;
  logic          link_3_hready;
  logic [3:0]    link_3_sel;

  // ==========================================================================
  // Blocks, south to north
  // ==========================================================================

  tumut_cmd u_block_0 (
    .clk               (clk_0),
    .rst_n             (rst_n_0),
    .hclk              (hclk_0),
    .hresetn           (hresetn_0),
    .job_valid         (job_valid_0),
    .job_ready         (job_ready_0),
    .job_data          (job_data_0),
    .res_valid         (res_valid_0),
    .res_data          (res_data_0),
    .ahb_in_haddr      (ahb_in_haddr),
    .ahb_in_htrans     (ahb_in_htrans),
    .ahb_in_hwrite     (ahb_in_hwrite),
    .ahb_in_hsize      (ahb_in_hsize),
    .ahb_in_hwdata     (ahb_in_hwdata),
    .ahb_in_hready     (ahb_in_hready),
    .ahb_in_sel        (ahb_in_sel),
    .ahb_out_haddr     (link_1_haddr),
    .ahb_out_htrans    (link_1_htrans),
    .ahb_out_hwrite    (link_1_hwrite),
    .ahb_out_hsize     (link_1_hsize),
    .ahb_out_hwdata    (link_1_hwdata),
    .ahb_out_hready    (link_1_hready),
    .ahb_out_sel       (link_1_sel),
    .ahb_rsp_hrdata    (ahb_rsp_hrdata_0),
    .ahb_rsp_hreadyout (ahb_rsp_hreadyout_0),
    .ahb_rsp_hresp     (ahb_rsp_hresp_0),
    .scan_en           (scan_en_0),
    .test_mode         (test_mode_0),
    .scan_in           (scan_in_0),
    .scan_out          (scan_out_0)
  );

  tumut_cmd u_block_1 (
    .clk               (clk_1),
    .rst_n             (rst_n_1),
    .hclk              (hclk_1),
    .hresetn           (hresetn_1),
    .job_valid         (job_valid_1),
    .job_ready         (job_ready_1),
    .job_data          (job_data_1),
    .res_valid         (res_valid_1),
    .res_data          (res_data_1),
    .ahb_in_haddr      (link_1_haddr),
    .ahb_in_htrans     (link_1_htrans),
    .ahb_in_hwrite     (link_1_hwrite),
    .ahb_in_hsize      (link_1_hsize),
    .ahb_in_hwdata     (link_1_hwdata),
    .ahb_in_hready     (link_1_hready),
    .ahb_in_sel        (link_1_sel),
    .ahb_out_haddr     (link_2_haddr),
    .ahb_out_htrans    (link_2_htrans),
    .ahb_out_hwrite    (link_2_hwrite),
    .ahb_out_hsize     (link_2_hsize),
    .ahb_out_hwdata    (link_2_hwdata),
    .ahb_out_hready    (link_2_hready),
    .ahb_out_sel       (link_2_sel),
    .ahb_rsp_hrdata    (ahb_rsp_hrdata_1),
    .ahb_rsp_hreadyout (ahb_rsp_hreadyout_1),
    .ahb_rsp_hresp     (ahb_rsp_hresp_1),
    .scan_en           (scan_en_1),
    .test_mode         (test_mode_1),
    .scan_in           (scan_in_1),
    .scan_out          (scan_out_1)
  );

  tumut_cmd u_block_2 (
    .clk               (clk_2),
    .rst_n             (rst_n_2),
    .hclk              (hclk_2),
    .hresetn           (hresetn_2),
    .job_valid         (job_valid_2),
    .job_ready         (job_ready_2),
    .job_data          (job_data_2),
    .res_valid         (res_valid_2),
    .res_data          (res_data_2),
    .ahb_in_haddr      (link_2_haddr),
    .ahb_in_htrans     (link_2_htrans),
    .ahb_in_hwrite     (link_2_hwrite),
    .ahb_in_hsize      (link_2_hsize),
    .ahb_in_hwdata     (link_2_hwdata),
    .ahb_in_hready     (link_2_hready),
    .ahb_in_sel        (link_2_sel),
    .ahb_out_haddr     (link_3_haddr),
    .ahb_out_htrans    (link_3_htrans),
    .ahb_out_hwrite    (link_3_hwrite),
    .ahb_out_hsize     (link_3_hsize),
    .ahb_out_hwdata    (link_3_hwdata),
    .ahb_out_hready    (link_3_hready),
    .ahb_out_sel       (link_3_sel),
    .ahb_rsp_hrdata    (ahb_rsp_hrdata_2),
    .ahb_rsp_hreadyout (ahb_rsp_hreadyout_2),
    .ahb_rsp_hresp     (ahb_rsp_hresp_2),
    .scan_en           (scan_en_2),
    .test_mode         (test_mode_2),
    .scan_in           (scan_in_2),
    .scan_out          (scan_out_2)
  );

  tumut_cmd u_block_3 (
    .clk               (clk_3),
    .rst_n             (rst_n_3),
    .hclk              (hclk_3),
    .hresetn           (hresetn_3),
    .job_valid         (job_valid_3),
    .job_ready         (job_ready_3),
    .job_data          (job_data_3),
    .res_valid         (res_valid_3),
    .res_data          (res_data_3),
    .ahb_in_haddr      (link_3_haddr),
    .ahb_in_htrans     (link_3_htrans),
    .ahb_in_hwrite     (link_3_hwrite),
    .ahb_in_hsize      (link_3_hsize),
    .ahb_in_hwdata     (link_3_hwdata),
    .ahb_in_hready     (link_3_hready),
    .ahb_in_sel        (link_3_sel),
    .ahb_out_haddr     (ahb_out_haddr),
    .ahb_out_htrans    (ahb_out_htrans),
    .ahb_out_hwrite    (ahb_out_hwrite),
    .ahb_out_hsize     (ahb_out_hsize),
    .ahb_out_hwdata    (ahb_out_hwdata),
    .ahb_out_hready    (ahb_out_hready),
    .ahb_out_sel       (ahb_out_sel),
    .ahb_rsp_hrdata    (ahb_rsp_hrdata_3),
    .ahb_rsp_hreadyout (ahb_rsp_hreadyout_3),
    .ahb_rsp_hresp     (ahb_rsp_hresp_3),
    .scan_en           (scan_en_3),
    .test_mode         (test_mode_3),
    .scan_in           (scan_in_3),
    .scan_out          (scan_out_3)
  );

endmodule
